Gemlik-VMS specification
========================

Gemlik-VMS is the voxelization and Morton sort front end of a point cloud
encoder. It reads a frame of lidar points from memory, quantizes each point to
a 48-bit Morton code, sorts the codes by a multi-pass external merge sort and
sends one averaged voxel per distinct code, in Morton order, to the octree
geometry coder. It is built in ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C) as three hardened levels.

This document is the specification and the implementation plan. The ports and
registers that software and the surrounding chip see are specified in
:doc:`interface`. The review of this plan is kept in :doc:`design_review`.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Routing layers
   * - Lane partition
     - ``gemlik_lane``
     - ``u_lane0`` to ``u_lane3``
     - 23,000 each
     - M1 to M6
   * - Voxel partition
     - ``gemlik_voxel``
     - ``u_voxel``
     - 20,000
     - M1 to M5
   * - Top
     - ``gemlik_vms``
     -
     - 9,000 of its own
     - M1 to M7

The locked limits of each level (``signoff/<module>.limits.toml``) state a
planned size of 46,000, 40,000 and 18,000 cells. These are twice the counts
above, so the sign-off size check is looser than this plan. The cell table of
the synthesis runs is compared with the counts above.

Lane partition units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``lane_quantizer``
     - origin subtract, scale, round, clamp and Morton interleave, 4 stages
   * - ``lane_run_former``
     - insertion sorter of ``RUN_DEPTH`` entries, two banks, one entry per cycle
   * - ``lane_leaf`` (8)
     - leaf buffer control, one SRAM, run length queue, 4-entry head FIFO
   * - ``lane_merge_node`` (7)
     - compare two heads, select, pop, 2-entry output FIFO
   * - ``lane_merge_tree``
     - three levels of nodes, output FIFO, credit counter
   * - ``sram_1r1w_128x64``
     - wrapper of the ``fakeregfile_128x64`` macro, 8 for each lane

Voxel partition units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``voxel_root_merge``
     - four lane FIFOs with prefetched heads, credit return, three 2-way nodes
   * - ``voxel_accumulate``
     - equal-code detection, reflectance sum and point count
   * - ``voxel_divider``
     - pipelined restoring divider, sum over count to a 16-bit mean
   * - ``voxel_refill``
     - pass control, run descriptors, refill requests, AR channel, R steering
   * - ``voxel_writeback``
     - pass 0 quad packing, merge output packing, AW, W and B channels

Top units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``top_ahb_regs``
     - AHB-Lite registers on ``hclk``, status and ``irq``
   * - ``top_cdc``
     - START handshake, configuration hold, status synchronizers
   * - ``top_sequencer``
     - frame plan, pass sequencing, partition clock enables and resets
   * - ``top_mem_slice``
     - register slices on the five memory port channels
   * - ``top_vox_slice``
     - register slice on the voxel stream
   * - ``top_clock_gate``, ``top_reset_sync``, ``top_sync``
     - wrappers of the clock gate, reset synchronizer and two-flop synchronizer

Every level instantiates its clock gates, synchronizers and SRAMs through
these wrappers. The constants shared by the levels are in ``gemlik_pkg``.

Data formats
------------

An entry is 64 bits, with the Morton code in bits 63:16 and the reflectance in
bits 15:0. Codes are compared as unsigned numbers. Entries with equal codes
may leave a merge in any order, because the last pass sums them.

A point on the memory port is 64 bits, with x in 15:0, y in 31:16 and z in
47:32 (signed), and the reflectance in 63:48. Point i of a 256-bit beat is in
bits 64i+63:64i, and point i of every beat goes to lane i.

The quantizer computes, for each axis, with the signed 16-bit origin ``o`` of
that axis and the unsigned scale ``s`` (8 fraction bits, shared by the three
axes)::

   q = clamp(floor(((p - o) * s + 128) / 256), 0, 65535)

The Morton code places x bit i at code bit 3i, y bit i at 3i+1 and z bit i at
3i+2.

A voxel on ``vox_tdata`` is 128 bits: the code in 47:0, the mean reflectance
in 63:48, the point count in 87:64 and the reflectance sum in 127:88. The mean
is floor(sum / count). A frame holds at most 2^24 - 1 points, so the count and
the sum never overflow.

Frame plan
----------

For a frame of ``N`` points and the run depth ``D`` (``RUN_DEPTH``, 16), the
top computes the plan at START:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Points of lane L
     - ``n_L = floor((N + 3 - L) / 4)``
   * - Quads of pass 0
     - ``Q = ceil(n_0 / D)``
   * - Runs of pass 0
     - ``R0 = 4 Q``
   * - Merge passes
     - ``P``, the least number with ``32^P >= R0`` (at least 1)
   * - Fan-in
     - ``F``, the least multiple of 4 from 4 to 32 with ``F^P >= R0``
   * - Run stride of pass p >= 1
     - ``S_p = D F^p`` entries
   * - Runs of pass p >= 1
     - ``R_p = ceil(N / S_p)``, so ``R_P = 1``
   * - Groups of merge pass p
     - ``G_p = ceil(R_(p-1) / F)``

Pass 0 forms runs of ``D`` entries. Run k of lane L holds the lane's points
kD to kD+D-1, so its length is ``clamp(n_L - kD, 0, D)``. Only the runs of the
last quad can be short or empty.

Merge pass p reads the runs of pass p-1 in groups of F, and run s of its
output holds entries ``s S_p`` to ``(s+1) S_p - 1`` of the sorted order of the
frame's points taken in groups. Its length is ``clamp(N - s S_p, 0, S_p)``.
Only the last run of a pass can be short.

Within a group, run i (0 to F-1) goes to lane ``i mod 4`` and leaf
``i div 4``. Leaves with no run in a group (i >= F, or a run past the end of
the frame) get a run length of zero. The pass with a single group is the last
pass.

Buffers
~~~~~~~

Software gives the point buffer and two scratch buffers, each 32-byte
aligned. A scratch buffer must hold ``Q D`` beats of 32 bytes. Pass 0 writes
scratch buffer 0, pass 1 reads it and writes scratch buffer 1, and every later
pass reads the buffer that the previous pass wrote and writes the other one.
The last pass writes nothing.

Pass 0 writes quad k at ``scratch0 + 32 k D``. A quad is ``D`` beats. Beat b of
the quad holds entries ``4 floor(b/4)`` to ``4 floor(b/4) + 3`` of the run of
lane ``b mod 4``, entry j of the four in bits 64j+63:64j. The slots of a short
run are written with zero data and zero strobes.

Merge pass p writes run s at ``dst + 8 s S_p`` as ``ceil(len / 4)`` beats of
four entries. The last beat of a run has strobes only on its valid entries.

Memory traffic
~~~~~~~~~~~~~~

Every burst is INCR with 32-byte beats. Every burst is split where it would
cross a 4 KB boundary, and a split burst keeps its ID.

.. list-table::
   :header-rows: 1

   * - Pass
     - Reads
     - Writes
   * - 0
     - the points, ``ceil(N / 4)`` beats in bursts of up to 16 beats, ID 32
     - one burst of ``D`` beats for each quad
   * - 1
     - for each group, one burst of ``D`` beats for each of its ``F/4`` quads;
       quad j of a group fills leaf j of every lane, ID ``4 j``
     - each output run, in bursts of up to 16 beats
   * - 2 and later
     - a refill of 16 entries (4 beats) for each leaf request, ID ``4 leaf + lane``
     - as pass 1
   * - last
     - as its kind
     - none

In pass 1, beat b of a quad, counted from the quad's first beat across any
split, goes to lane ``b mod 4``. Its entries past the run length of that lane
are dropped. A refill never crosses the end of its run, so the last refill of
a run can carry fewer than 16 entries, and its burst is then
``ceil(entries / 4)`` beats.

Responses with different IDs may return in any order and interleaved, and the
R data is steered by RID. A pass starts only after every write response of
the previous pass has arrived, so reads and writes never overlap in one
buffer. Write responses are returned in order, because every write uses ID 0.

Group prefetch
~~~~~~~~~~~~~~

The voxel partition starts group g+1 of a pass when group g is completely
fetched and group g-1 has left the root. Starting a group means sending every
leaf its run length and loading the leaf's fetch address and remaining count.
So at most two groups are in the leaves, and each leaf queues its next run
length behind its current one. In pass 1 the quad reads of the next group are
issued while the current group merges, which keeps the tree busy across the
boundaries of short groups.

End of group marks
~~~~~~~~~~~~~~~~~~

A leaf presents a mark as its head after it has given out the current run's
length of entries, at once for a run of length zero. A node that sees marks on
both inputs pops both and passes one mark. A node compares
``{mark, code}`` as a 49-bit unsigned number, so a mark loses against any
entry. The root of each lane therefore sends one mark for each group, after
the lane's last entry of that group. The voxel partition's root does the same
with the four lanes, and its mark closes the output run.

Run former
~~~~~~~~~~

In pass 0 each lane takes one point a cycle. The run former inserts each
quantized entry into the filling bank in sorted order. A bank is closed when
it holds ``D`` entries or when the lane has taken all ``n_L`` points. The
closed bank is then drained in ascending order, one entry a cycle, while the
other bank fills. A lane sends exactly ``Q`` runs, padding with empty runs,
and its pass 0 output carries no marks, because the voxel partition derives
every run length from ``N``.

Merge node
~~~~~~~~~~

The node's loop is head register, 49-bit compare, 64-bit select, pop and next
head. It must close in one cycle at the slow corner and is not pipelined,
because that would halve the merge rate. On equal codes the node alternates
between its inputs, so that a frame of one voxel draws on every leaf.

Leaf
~~~~

Each leaf holds a ring of 128 entries in its SRAM. The read path is address
register, SRAM (218 ps typical, derated by 10%), head FIFO. The 4-entry head
FIFO hides this latency, so a pop sees its replacement head within 4 cycles.
A leaf never reads the address that it writes in the same cycle: a refill
entry for an empty leaf is bypassed to the head FIFO.

In passes 2 and later a leaf requests a refill of 16 entries when at least 64
entries of its ring are free, no request of its own is outstanding and the
entries still to be fetched for its queued runs are more than zero. The
request is outstanding until the entry with ``in_last`` arrives. In pass 1 a
leaf never requests, because its runs arrive whole.

Errors and frame end
--------------------

An SLVERR or DECERR on R or B stops the frame. The voxel partition then
drains. It issues no new AR or AW, completes every accepted write burst with
WSTRB at zero, discards R data, and waits for every outstanding read and
write response. If the last pass had started, it closes the stream with a
voxel whose count is zero and whose ``vox_tlast`` is set. It then reports the
pass as failed.

At the end of every frame, done or failed, the top holds the partitions'
synchronous reset for eight cycles with their clocks on, and then stops their
clocks. Only then are DONE or ERROR set and ``irq`` raised. No entry, credit
or request of one frame is left in a partition for the next.

A count of zero is refused at START with an error status and ``irq``. START
is refused while a frame runs, drains or is being reset.

Partition interfaces
--------------------

Every partition port is registered on both sides. The lanes and the voxel
partition see only ``clk_core``. The ``clk_en`` and ``rst_n`` input registers
of a partition sit ahead of its root clock gate, on the free-running clock.

Lane ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``clk_en``
     - in
     - 1
     - root clock gate enable
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode (clock gate on)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains
   * - ``pass_start``
     - in
     - 1
     - one-cycle pulse, starts a pass
   * - ``pass_kind``
     - in
     - 2
     - 0 run forming, 1 quad merge (pass 1), 2 refill merge (later passes)
   * - ``cfg_origin_x``, ``cfg_origin_y``, ``cfg_origin_z``
     - in
     - 16
     - quantizer origin, signed
   * - ``cfg_scale``
     - in
     - 16
     - quantizer scale, 8 fraction bits
   * - ``cfg_points``
     - in
     - 24
     - this lane's points ``n_L``
   * - ``cfg_runs``
     - in
     - 20
     - runs to form, ``Q``
   * - ``in_valid``, ``in_leaf``, ``in_last``, ``in_data``
     - in
     - 1, 3, 1, 64
     - a point (pass 0) or an entry for a leaf
   * - ``in_stall``
     - out
     - 1
     - stop sending points
   * - ``run_valid``, ``run_leaf``, ``run_length``
     - in
     - 1, 3, 24
     - run length of a leaf for the next group
   * - ``req_valid``, ``req_leaf``
     - out
     - 1, 3
     - refill request
   * - ``out_valid``, ``out_last``, ``out_data``
     - out
     - 1, 1, 64
     - entry, or end of group mark when ``out_last`` is set
   * - ``out_credit``
     - in
     - 3
     - credits returned this cycle, 0 to 4
   * - ``lane_idle``
     - out
     - 1
     - no entry, request or run is held

The configuration inputs are stable from ``pass_start`` to the end of the
pass. ``in_leaf`` is ignored in pass 0. ``in_last`` marks the last entry of a
refill response. A refill response for a leaf arrives only after its request,
so the leaf always has room. In pass 1 the entries of a leaf's runs arrive in
run order.

``in_stall`` is only asserted in pass 0. After it is asserted the lane still
accepts ``STALL_SLACK`` (8) points, which covers the registers on both sides.
While any lane stalls, the voxel partition sends no point beat, and it holds
RREADY low once its own point buffer is full.

The lane holds ``LANE_FIFO_DEPTH`` (16) credits after reset, one for each
entry of the voxel partition's FIFO for that lane. Each entry and each mark
costs a credit, and ``out_credit`` returns up to four in a cycle.

The lane sends ``req_valid`` at most once a cycle, choosing among its
requesting leaves in round-robin order. ``run_valid`` for a leaf is sent at
most twice ahead of that leaf's current run, which is the depth of its run
length queue.

The voxel partition has one lane interface for each lane, with the lane's
names mirrored and prefixed ``l0_`` to ``l3_`` (for example ``l2_out_credit``
is an output of the voxel partition). Its other ports are the memory port
``mem_*`` and the voxel stream ``vox_*``, as at the top but without the
register slices, and these controls:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``, ``rst_n``, ``clk_en``, ``scan_en``, ``test_mode``
     - in
     - 1
     - as in the lane
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains
   * - ``pass_start``, ``pass_kind``
     - in
     - 1, 2
     - as in the lane
   * - ``pass_last``
     - in
     - 1
     - the pass is the last one: no write back, output to the voxel stream
   * - ``cfg_points``
     - in
     - 24
     - ``N``
   * - ``cfg_quads``
     - in
     - 20
     - ``Q``
   * - ``cfg_fanin``
     - in
     - 6
     - ``F``
   * - ``cfg_stride``
     - in
     - 24
     - stride of the pass's input runs, ``S_(p-1)`` entries (ignored in pass 0 and 1)
   * - ``cfg_src_addr``, ``cfg_dst_addr``
     - in
     - 40
     - buffer that the pass reads and buffer that it writes
   * - ``pass_done``
     - out
     - 1
     - one-cycle pulse: the pass is complete, every response has arrived
   * - ``pass_status``
     - out
     - 2
     - with ``pass_done``: OKAY, or the first SLVERR or DECERR seen
   * - ``voxel_idle``
     - out
     - 1
     - no transfer is open and no entry is held

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - ``clk_core``
     - ``clk_core``
     - 1.000 ns, 30 ps setup and 8 ps hold uncertainty
     - 10 ns
   * - ``hclk``
     - ``hclk``
     - 2.500 ns, 75 ps setup and 8 ps hold uncertainty, asynchronous
     - 10 ns

``rst_core_n`` is asynchronous and active low, with a reset synchronizer on
``clk_core``. All other registers reset synchronously, because ASAP7's scan
flops have no asynchronous reset. ``hresetn`` is deasserted synchronously to
``hclk`` by the system and is used directly. In ``shift`` mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. ``test_mode`` forces every
clock gate on and holds the reset synchronizer's output inactive.

Each partition has a root clock gate enabled by its ``clk_en``. The top holds
every ``clk_en`` on while the core reset is asserted and for eight cycles
after it, so that every partition register sees its synchronous reset. With no
pass running, only the top's ``clk_core`` root, the sequencer and the
``hclk`` domain toggle.

Throughput
----------

Pass 0 takes one beat a cycle, later passes one entry a cycle, and the last
pass emits at most one voxel a cycle. The workload run of the testbench prints
``FIGURE pass0_beats_per_kcycle``, ``FIGURE merge_entries_per_kcycle`` and
``FIGURE voxels_per_kcycle``, counted from the first to the last beat or entry
of the passes concerned. The specification's goal is 950 for the first two.

With one request outstanding, a leaf gets 16 entries for each refill round
trip of about 120 cycles, about 0.13 entries a cycle. A run that wins for a
long stretch therefore slows the merge. Input already in Morton order is this
slow case, and the testbench measures it.
