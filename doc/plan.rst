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
     - 38,500
     - M1 to M5
   * - Top
     - ``gemlik_vms``
     -
     - 9,000 of its own
     - M1 to M7

The planned counts are estimates. The voxel partition was first planned at
20,000 cells, but the storage that this plan gives it (lane FIFOs, divider
stages and the refill scheduler's tables, about 12,000 flops with their write
enables) comes to more than half of that alone, so its count is now planned at
38,500, the size of its synthesized netlist (see Cells and area). The total is
then about 139,500 against the specification's estimate of about 121,000.

The locked limits of each level (``signoff/<module>.limits.toml``) are
ceilings on the cell count of 46,000, 40,000 and 18,000 cells, twice the
first planned count of each level. The sign-off size check holds every level
to them, and the voxel partition, at 38,327 cells, is close to its ceiling of
40,000. The cell table of the synthesis runs is compared with the counts above.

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

For a frame of ``N`` points and the run depth ``D`` (``RUN_DEPTH``, 8), the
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
       quad j of a group fills leaf j of every lane, ID ``4 j``, and with
       ``F`` of 16 or less quad j of an odd group fills leaf j + 4, ID
       ``4 j + 16``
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
length behind its current one.

Pass 1 reads ahead of that rule. Its quad reads walk the groups on their own,
while the current group is still being fetched, and the run lengths follow on
a second walk that keeps to two groups in the leaves. A quad's read waits only
until the previous read with its ID has delivered its last beat, so each ID
still has one read outstanding. With a fan-in of 16 or less, even groups use
leaves 0 to 3 of each lane and odd groups leaves 4 to 7, so two groups in
flight never share a leaf or an ID, and their responses can return in any
order. A group of ``F D`` entries then merges at one entry a cycle although
its reads take a round trip of about 110 cycles.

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

From the second cycle of ``rst_n`` until the first ``pass_start``, every lane
output is 0 except ``lane_idle``, which is 1, and ``out_last`` and
``out_data``, which are undefined while ``out_valid`` is 0.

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
pass emits at most one voxel a cycle. The specification's goal is 950 beats
per 1,000 cycles for pass 0 and 950 entries per 1,000 cycles for each merge
pass. The merge figure is counted for each merge pass on its own, from the
first to the last entry that it writes, and for the last pass from its first
to its last voxel, counting the points that the voxels hold. The workload run
of the testbench prints ``FIGURE pass0_beats_per_kcycle``, ``FIGURE
merge_entries_per_kcycle`` (its merge passes together, over the sum of their
spans) and ``FIGURE voxels_per_kcycle``, and each merge pass's span.

The goal covers pass 1 of every frame whose codes come in random order, since
pass 1 reads whole quads and no refills. The ``pass1_rate`` run holds it at
fan-ins of 12 and 16 (983, 986 and 980 at 1,100, 2,000 and 9,000 points), and
the workload's pass 1 (3,000 points, fan-in 20) gives 989. Later passes read
refills. With one request outstanding, a leaf gets 16 entries for each refill
round trip of about 120 cycles, about 0.13 entries a cycle, so a leaf that wins
for a long stretch slows the merge, and the goal does not cover these cases:

.. list-table::
   :header-rows: 1

   * - Slow case
     - Run
     - Entries per 1,000 cycles
   * - input already in Morton order, last pass
     - ``morton`` (3,000 points, 19 runs)
     - 282
   * - a last pass with few runs (design review R1)
     - ``workload`` (3,000 points, 19 runs)
     - 917

Other later passes were not measured on their own.

First voxel latency
~~~~~~~~~~~~~~~~~~~

A frame of one to four points with distinct codes, one point in each lane
from lane 0 on, has a single quad, and pass 1 is its last pass. Its first
voxel is taken on the stream exactly 33 cycles after the memory port takes
the R beat that carries the last lane's point, with ``vox_tready`` held high,
when that beat is taken 22 or more cycles after the quad read's AR. Both
transfers are counted at the ``clk_core`` edge that takes them. The path is
then a chain of registers with no wait:

.. list-table::
   :header-rows: 1

   * - Register on the path
     - Cycles
   * - top memory slice, R channel
     - 1
   * - voxel partition R slice
     - 1
   * - steer register
     - 1
   * - lane buffer, which drives ``in_valid``
     - 1
   * - lane input register
     - 1
   * - leaf head FIFO, through the bypass of the empty ring
     - 1
   * - lane merge tree, three node levels
     - 3
   * - lane output register
     - 1
   * - voxel partition lane input register
     - 1
   * - lane FIFO head register of the root merge
     - 1
   * - root merge, pair node and root node
     - 2
   * - accumulator register, which opens the voxel
     - 1
   * - accumulator output register, loaded as the next token closes the voxel
     - 1
   * - divider, 15 quotient stages
     - 15
   * - stream register
     - 1
   * - top voxel slice
     - 1
   * - Total
     - 33

The run former and the leaf SRAM are not on this path, because pass 1
entries go straight to the leaves and an entry for an empty leaf bypasses the
ring. With the beat taken 22 or more cycles after the AR, the run lengths
reach the leaves, and the marks of empty leaves and lanes reach the merge
nodes, before the data, so only the last lane's entry decides when the root
merge first pushes. With a faster memory the entry waits for the run lengths
of all 32 leaves, which the quad pass sends one a cycle: a beat taken t cycles
after the AR, with t below 22, gives the first voxel 33 + (22 - t) cycles after
the beat, so 54 cycles for a memory that presents the beat in the cycle after it
takes the AR. The root hands over the next token, a second entry or the end of
group mark, one cycle after the first. A
first voxel that holds several points closes later. The ``counts`` run of the
testbench holds the design to this figure.

Cells and area
--------------

The synthesis tables below are taken at a run depth of 8, with clock gates
inferred for every register enable of 16 bits or more. Areas are in um2 and
count the SRAMs at their Liberty area of 275.2 um2 each.

Lane partition:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area
   * - ``lane_leaf`` (8), with their SRAMs
     - 10,220
     - 3,088
     - 3,810.8
   * - ``lane_run_former``
     - 5,506
     - 2,119
     - 973.8
   * - ``lane_merge_tree``
     - 3,242
     - 1,002
     - 512.9
   * - ``lane_quantizer``
     - 2,526
     - 356
     - 357.4
   * - port registers, request arbiter and root clock gate
     - 1,364
     - 222
     - 155.7
   * - ``gemlik_lane``, planned 23,000 cells
     - 22,858
     - 6,787
     - 5,810.6

Voxel partition:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area
   * - ``voxel_refill``
     - 13,587
     - 5,390
     - 2,414.3
   * - ``voxel_root_merge``
     - 7,491
     - 4,875
     - 1,739.8
   * - ``voxel_divider``
     - 6,469
     - 2,450
     - 1,048.8
   * - ``voxel_writeback``
     - 2,168
     - 510
     - 320.2
   * - ``voxel_accumulate``
     - 664
     - 229
     - 113.0
   * - ``voxel_skid`` (5), register slices on the memory channels
     - 3,589
     - 1,324
     - 627.4
   * - port registers, idle logic and root clock gate
     - 4,359
     - 458
     - 551.7
   * - ``gemlik_voxel``, planned 38,500 cells
     - 38,327
     - 15,236
     - 6,815.2

Top, without the partitions:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area
   * - ``top_mem_slice``
     - 3,024
     - 1,331
     - 547.7
   * - ``top_ahb_regs``
     - 1,095
     - 247
     - 159.5
   * - ``top_sequencer``
     - 980
     - 205
     - 148.8
   * - ``top_vox_slice``
     - 543
     - 261
     - 102.3
   * - ``top_cdc``
     - 305
     - 213
     - 70.2
   * - ``top_reset_sync`` and the slice clock gate
     - 5
     - 2
     - 1.1
   * - other logic
     - 1,363
     - 0
     - 67.8
   * - ``gemlik_vms``, planned 9,000 cells
     - 7,315
     - 2,259
     - 1,097.4

The lane is within its plan, and its eight SRAMs take 2,202 um2 of its area.
The voxel partition was first planned at 20,000 cells and came out 92% over
that count because it holds the storage that this plan requires. Its planned
count is corrected to 38,500 for that reason. The four lane FIFOs of ``LANE_FIFO_DEPTH``
entries hold 4,212 flops, the sixteen divider stages 2,450, and the refill
scheduler's fetch table, lane buffers and two-beat queue for each lane 5,390.
These 12,052 flops and their write enables alone come to more than half of the
planned count, and the count is reported as it stands. With four lanes the
design has 137,074 cells against the planned 121,000, with ``RUN_DEPTH`` at
the smallest accepted value. The tables are from the netlists of commit e0eeb3f.

Partition outlines
------------------

The floorplan of a partition sizes its core from the netlist that it reads. It
sums the area of every cell and macro, counting each flop at the area of its
scan twin because the flops are swapped to scan flops after the floorplan, and
divides the sum by the target utilization. The core takes the plan's aspect
ratio in whole rows of 0.27 um and sites of 0.054 um, and the die adds 1.08 um
on every side. A new netlist therefore gives a new outline, and the top reads
it from the partition's LEF abstract.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Voxel partition
   * - Cells and SRAMs, flops at scan flop size
     - 6,351 um2
     - 7,926 um2
   * - Target utilization
     - 52%
     - 58%
   * - Aspect ratio, width to height
     - 146 to 80
     - 70 to 123
   * - Core
     - 149.310 x 81.810 um (2,765 sites, 303 rows)
     - 88.182 x 154.980 um (1,633 sites, 574 rows)
   * - Die
     - 151.470 x 83.970 um
     - 90.342 x 157.140 um
   * - Utilization after placement
     - 53.8%
     - 61.0%
   * - Utilization after routing, with the clock tree, hold buffers and spares
     - 58.2%
     - 70.1%
   * - Range accepted by the placement check
     - 48% to 58%
     - 52% to 64%

The SRAMs count at their LEF footprint of 8.36 x 33.6 um, 2,247 um2 for the
eight of a lane. The utilization after placement is cell and macro area over
core area on the placed design, which includes the buffers of the repair step.

The outlines at RTL freeze (commit e0eeb3f) follow from these figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Die area
     - Derived from
   * - Lane
     - 151.470 x 83.970 um
     - 12,719 um2
     - 6,351 um2 of cells and SRAMs at 52%
   * - Voxel partition
     - 90.342 x 157.140 um
     - 14,196 um2
     - 7,926 um2 of cells at 58%
   * - Top
     - 419.202 x 198.180 um (2.12 to 1)
     - 83,077 um2
     - two lanes in each outer column, the voxel partition with the slice and
       control bands in the middle one, 10.8 um channels

The top is built from three columns. The west and east columns hold two lanes
each. The middle column holds a band of 48 rows (12.96 um) along the south
edge for the memory register slices, the voxel partition above it, a channel,
and at least 48 rows for the top's control logic. Columns stand 10.8 um apart
and 2.16 um from the die edge, and the two lanes of a column are 10.8 um
apart.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Sum
     - Size
   * - Lane column
     - 2 x 83.970 + 10.8
     - 178.740 um
   * - Middle column
     - 12.96 + 157.140 + 10.8 + 12.96
     - 193.860 um
   * - Die height
     - 2 x 2.16 + 193.860, on the row grid
     - 198.180 um
   * - Die width
     - 2 x 2.16 + 2 x 151.470 + 90.342 + 2 x 10.8, on the site grid
     - 419.202 um

The top's outline is 419.202 x 198.180 um, or 2.1 to 1, and every channel is
10.8 um wide, within the 12 um that the specification allows. The middle
column sets the height, and the lanes are centred in their columns.

Floorplan
---------

Lane partition
~~~~~~~~~~~~~~

The eight SRAMs form a band along the north edge of the lane core, with its
bottom on an M4 track so that the SRAM pins meet the routing grid. Leaves 2k
and 2k+1 feed one first-level node, and their SRAMs form a pair whose pin
edges face each other across an 18 um pin channel. The even leaf's SRAM is
mirrored about the vertical axis to face east and the odd one faces west. The
four pairs stand back to back from west to east at a pitch of 34.72 um, and
the band ends 10.4 um short of the east edge of the core. Rows keep 2 um clear
of the SRAMs. A strip of M5 blockage along each SRAM pin edge makes the router
leave every SRAM pin on M4 first, because a via dropped onto a pin gets an M4
patch that can come within spacing of the SRAM's M4 supply bars.

Every signal pin of the lane is on its east edge, the short edge that faces
the top's middle column, and the tree converges toward it. The pins alternate
between M4 and M6 and run from 2.1 um to 81.9 um in six groups with 1 um gaps.
From the south the groups are the output stream and credits, the refill
requests, the run lengths, the clock, reset and scan pins, the input entries
and stall, and the pass control and configuration beside the SRAM band.

Voxel partition
~~~~~~~~~~~~~~~

The voxel partition stands between the lane columns, with its lane interfaces
on its sides. Lanes 0 and 1 are on the west edge and lanes 2 and 3 on the east
edge, and each lane's pins run from its output stream at the bottom to its
input entries at the top. The two lanes of a side meet at 55% of the
partition's height, where the channel between the lanes of a column meets the
partition, and the voxel stream leaves the east edge there. The memory port is
on the south edge, toward the top's memory slices. The pass control, clock,
reset and scan pins are on the north edge, toward the top's control logic. The
floorplan sets no placement regions. The placer draws the lane FIFOs and the
root merge toward the side pins and the AXI logic toward the south edge.

Top
~~~

The west column holds ``u_lane0`` over ``u_lane1`` and the east column holds
``u_lane2`` over ``u_lane3``. ``u_voxel`` stands in the middle column on top
of the slice band. The east lanes are mirrored about the vertical axis, so
every lane's pin edge faces the middle column. No lane is mirrored about the
horizontal axis, because the lane's M4 and M6 pin tracks have offsets that a
flipped copy cannot meet on the top's tracks at the same time. The south lanes
therefore keep their SRAM band on their north side, along the channel between
the lanes of their column.

AHB-Lite and ``irq`` enter from the west and the voxel stream leaves to the
east, each through a stretch of 24 um centred on the channel between its
column's lanes. The memory port is on the south edge under the voxel
partition, and the clocks, the core reset and the scan pins are on the north
edge over the middle column. Rows keep 1 um clear of the partitions.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Ports
     - Pins by layer
   * - Lane
     - east
     - every signal port
     - M4 153, M6 151
   * - Voxel partition
     - west
     - lanes 0 and 1
     - M4 342
   * - Voxel partition
     - east
     - lanes 2 and 3, voxel stream
     - M4 473
   * - Voxel partition
     - south
     - memory port
     - M3 335, M5 333
   * - Voxel partition
     - north
     - pass control, clock, reset, scan
     - M3 92, M5 91
   * - Top
     - west
     - AHB-Lite, ``hclk``, ``hresetn``, ``irq``
     - M4 45, M6 44
   * - Top
     - east
     - voxel stream
     - M4 66, M6 65
   * - Top
     - south
     - memory port
     - M5 335, M7 333
   * - Top
     - north
     - ``clk_core``, ``rst_core_n``, scan
     - M5 45, M7 45

Every level has its supply pins on its top supply layer and no signal pin off
the edges listed.

Credit loop and lane FIFO depth
-------------------------------

A lane sends an entry or a mark only while it holds a credit, and it gets the
credit back once the voxel partition has popped the token from that lane's
FIFO. If a credit taken in cycle n is back in the lane's counter in cycle n +
L, a lane needs L credits, and so L FIFO entries, to send one token a cycle.

In a merge pass the root merge can pop a token in the first cycle that it is
in the FIFO. In pass 0 the write-back packs each beat from four entries of one
lane, and it takes the lanes in the order 0, 1, 2 and 3, because beat b of a
quad belongs to lane b mod 4. The four lanes send in the same cycles, since
every point beat feeds all of them. Lane 0's beat is packed as soon as its
fourth entry is in the FIFO, and lane 3's beat follows those of lanes 0, 1 and
2. The first of lane 3's four entries therefore waits for the other three to
be sent and for the three beats ahead of its own.

.. list-table::
   :header-rows: 1

   * - Part of the loop
     - Merge pass
     - Pass 0, lane 3
   * - Sending the other three entries of the beat
     - 0
     - 3
   * - Lane output register, voxel input register, FIFO write
     - 3
     - 3
   * - Beats of lanes 0, 1 and 2
     - 0
     - 3
   * - Voxel credit register, lane credit register, credit counter
     - 3
     - 3
   * - Loop, in cycles
     - 6
     - 12

``LANE_FIFO_DEPTH`` = 16 covers the pass 0 loop of 12 cycles with 4 credits to
spare. With them a lane can go on sending for 4 cycles while the W channel
holds the packer. Lane 3's FIFO holds at most 7 entries at full rate. In a
merge pass a lane whose entries lose fills its FIFO and waits, which costs no
throughput, because the root takes one entry a cycle from the four lanes
together.

Point stall slack
-----------------

The run former counts the points in the lane's input register, its quantizer
and its skid FIFO of 16 slots, and raises its stall condition when the count
reaches 16 - 1 - ``STALL_SLACK``, which is 7. At full rate the count is 6 (the
input register, four quantizer stages and one skid slot). A lane stalls only
when both run former banks are busy.

The condition is registered onto ``in_stall``, and the voxel partition
registers ``in_stall`` again before it holds the beat in its steer register.
After ``in_stall`` rises, the lane therefore receives 2 more points, which are
the one in the voxel partition's lane output register and the one that the
steer register releases in the same cycle. The slot kept for the point already
on the port when the condition rose is the 1 in the threshold. ``STALL_SLACK``
= 8 covers the 2 points with 6 to spare, and the skid FIFO holds at most 10
entries.

Leaf read path
--------------

A leaf reads one word a cycle from its ring while its head FIFO has a free
slot, and a read in flight counts as a held slot. The word that replaces a
popped head moves as follows:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - n
     - the tree pops the head, and the next held entry moves up
   * - n + 1
     - with the head count fallen, the leaf reads the SRAM at its read
       address register
   * - n + 2
     - the SRAM drives the word, which is written into the head FIFO at the
       end of the cycle
   * - n + 3
     - the word is in the head FIFO

The replacement word is in the head FIFO 3 cycles after the pop, within the 4
cycles that the specification allows. At one pop a cycle the FIFO settles at
two held entries and one read in flight, so the tree finds a new head every
cycle while the ring holds entries.

The SRAM read takes one cycle. The SRAM drives its word 218 ps after its clock
edge in its typical view, which is 240 ps with the 10% derate that the SDCs
give the SRAM instead of 5%. The word passes the head FIFO's input select and
the slot select into a head slot flop. After the 30 ps setup uncertainty this
leaves about 730 ps for the two selects, the wire and the flop's setup. The
read address comes straight from a register, and the read enable from the ring
and head counters, against the SRAM's setup of 50 ps. These figures rest on
the SRAM's typical-only model and are estimates. The SRAM clock pins are kept
off the clock tree while it is built, and each SRAM then gets a BUFx16f of its
own beside its pins, hung on the nearest branch that drives leaf buffers. The
two clock pins load that buffer with 50 fF, and the buffer brings the SRAM's
clock to within about 5 ps of the lane's mean register arrival. No read or
write path needs an offset there: both have over 400 ps of setup slack.

Every level's tree is built to a spread of at most 40 ps between its
registers. The top balances its own registers and each partition's clock pin
to the latest of them, counting a partition at its pin's arrival plus the mean
latency of its registers, which the partition writes with its views. Groups
of early sinks are delayed by a buffer on global routes, and once more on the
extracted wires after detailed routing, because the estimates of global
routes scatter by 25 to 65 ps along the top's long delay chains. The hold that
the later clocks take is repaired on the routed layout to 5 ps.

Port budgets
------------

Every partition port is registered on both sides. A path between two levels
therefore runs from a flop in one level, through that level's port buffer and
a wire in the top's channel, to a flop in the other level. The 1,000 ps cycle
is split into the channel and two equal halves:

.. list-table::
   :header-rows: 1

   * - Share
     - Time
   * - Channel wire with repeaters
     - 160 ps
   * - Clock arrival offset between two levels
     - 40 ps
   * - Sending level
     - 400 ps
   * - Receiving level
     - 400 ps

The longest lane to voxel partition route is taken as about 250 um. Timed with
repeaters at SS, such a route takes up to 194 ps on M4 from the input of the
driving buffer to the output of the receiving one, of which the two end
buffers (about 27 ps each) belong to the levels. The channel itself takes up
to 140 ps on M4 and 110 ps on M6, rounded up to 160 ps for the 5% derate and
the slew of long routes. The remaining 40 ps cover the clock offset between
two levels, whose trees are built apart.

Each level keeps its 400 ps for its clock to output (about 60 ps for a
DFFHQNx1 at SS), its wire and its port buffer on the sending side, or for the
port buffer, wire and setup on the receiving side. Every partition port has an
input or output delay of 600 ps (max) and 0 (min). The delays are measured
from the mean clock arrival at the level's registers, to keep the level's own
insertion delay out of the budget. The min of 0 keeps the sender's clock to
output (at least 25 ps at the fast corner) as hold margin against the clock
offset. The same 600 ps apply in shift mode, because the wires do not get
slower with the clock. The voxel partition's memory port and voxel stream take
the same budget, since they meet the top's register slices.

The top's port budgets in functional mode are the specification's for the
three interfaces and 20% of the clock period for the rest, all from the mean
clock arrival:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay (max)
   * - ``mem_*``
     - 550 ps
   * - ``vox_*``
     - 400 ps
   * - ``ahb_*``, ``irq``
     - 1,250 ps
   * - ``rst_core_n``
     - 200 ps, and at most 300 ps more from the pin to the reset synchronizer,
       so 500 ps from the mean clock arrival to the synchronizer's own
   * - ``hresetn``
     - 500 ps
   * - ``scan_en``, ``test_mode`` and the scan chains on ``clk_core``
     - 200 ps
   * - ``scan_in[2]``, ``scan_out[2]``
     - 500 ps

In shift mode every port of the top has 2,000 ps, which is 20% of the 10 ns
shift clock. Every min delay is 0. Paths between ``clk_core`` and ``hclk`` are
bounded to 1,000 ps without clock latency, and their hold is not checked.

Power grid, spares and scan
---------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Supply pins
     - Signal layers
     - Clock layers
   * - Lane
     - M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch), M6 straps
       (0.288 um, 5.4 um pitch), M5 straps at 2.16 um over the SRAMs' M4 bars
     - M6 straps
     - M2 to M6
     - M4 to M6
   * - Voxel partition
     - M1 and M2 rails, M5 straps (0.12 um, 2.7 um pitch)
     - M5 straps
     - M2 to M5
     - M4 to M5
   * - Top
     - M1 and M2 rails, M5 and M6 straps as in the lane, M7 straps
       (0.576 um, 2.88 um pitch)
     - M7 straps
     - M2 to M7
     - M4 to M7

The top joins the lanes where its M7 straps cross their M6 pins, and it lays
M6 straps over the voxel partition to join its M5 pins to M7. The
specification's static IR drop of 2.5% per rail is shared between the levels,
because the drop inside a partition adds to the drop of the top's grid at the
partition's pins. Each partition may drop 1.0% and the top's grid 1.5%,
because the top's grid carries the current of all five partitions. The SRAMs
are counted at the power that their Liberty view states, about 4.4 mW each on
the workload against the specification's estimate of 2 mW, so the drop is an
estimate on the safe side. A lane then draws 38.4 mW, of which its SRAMs take
34.8 mW.

The top's grid is fed from the chip's M8 straps where they cross its M7
straps, at most 10.8 um apart for each rail (see the integration guide). The
M7 straps are 0.576 um wide at a 2.88 um pitch, within the 0.64 um width
limit of M7, because the current of each lane enters the top's grid at the
lane's M6 pins and has to spread along M7 to the feed points. The lanes'
current comes in near the middle of each lane, so the straps over the lanes
carry most of it.

Spare cells are at least 2% of each level's standard cell area. They stand in
clusters on a grid over the core, whose step is chosen so that one set of
spares per cluster reaches 2%, at most 40 um. A cluster stands near the centre
of its tile, and with a step of 40 um a cell is at most half a tile's diagonal
(28.3 um) from that centre, within the 30 um that the specification allows.
The spare check measures the true distance. A tile that lies under macros gets
no cluster, and clusters keep clear of the SRAMs (3 um) and of the partitions
at the top (1.5 um). A cluster has a tie cell and its sets. A set holds two
each of NAND2, NOR2 and INV, one each of NAND3, NOR3, AOI22, OAI22, AO22, XOR2
and XNOR2, and scan flops, two on ``clk_core`` in a partition, and one on
``clk_core`` and one on ``hclk`` at the top. Each spare flop hangs on the leaf
net that clocks most registers of its clock and is spliced into a chain of
that clock. The routed lane has 58 clusters with 2.83% of its cell area and no
cell farther than 10.4 um from a cluster.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Length
   * - Lane
     - 8
     - ``clk_core``
     - 848 to 849 flops, 862 to 863 with the spares
   * - Voxel partition
     - 8
     - ``clk_core``
     - 1,636 to 1,637 flops before the spares
   * - Top
     - 2
     - ``clk_core``
     - balanced with each other
   * - Top
     - 1
     - ``hclk``
     - every ``hclk`` flop

Every flop is swapped to its scan twin after the floorplan, and the chains
are stitched by location after placement. The chains of one clock in a level
are balanced to within one flop. At the top the first stages of the four
synchronizers stay plain flops and are on no chain. The RTL ties every
``scan_out`` low, because the chains exist only in the layout netlists.

Speed grade 8533
----------------

The 8533 grade runs ``clk_core`` at the LPDDR5X-8533 command clock of
0.9375 ns (1.0667 GHz) at SS, 0.63 V and 100 C, with the same 30 ps setup and
8 ps hold uncertainty. Everything else stays as at 1.0 GHz: ``hclk`` at
400 MHz, scan shift at 100 MHz, the port budgets in ns, the layers, the IR
shares, SLVT at most 28%, idle power at most 15% and the spares. The function
is revision B's, and every register of revision B is kept. No pipeline stage
is added, so the first voxel still leaves 33 cycles after the first point and
every testbench run and figure holds unchanged.

The grade is a drop-in for release 1.1. The three levels keep release 1.1's
outlines, port names, pin positions, supply straps and feed points, so the
chip's floorplan does not change. The base layers are laid out anew. The
lane's core is fixed at 149.31 by 81.81 um and the voxel partition's at 88.182
by 154.98 um, the sizes that release 1.1 derived at 52% and 58%, instead of
being sized from the grade's netlists. The top is then sized from the
partitions as before.

Levels, sources and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's levels are ``gemlik_lane_8533``, ``gemlik_voxel_8533`` and
``gemlik_vms_8533``. Their module and instance names are those of release
1.1. The released revisions A, B and C are built from the same checkout, and
none of their targets reads a file of the grade:

.. list-table::
   :header-rows: 1

   * - Part
     - Files of the grade
   * - RTL
     - ``rtl/`` for unchanged units, ``rtl_8533/`` for the package, the
       register file and the read scheduler with revisions B's and C's
       changes folded in, and the divider with its faster subtract
   * - Design descriptions
     - ``designs/gemlik_*_8533.json``
   * - Constraints
     - ``constraints/gemlik_*_8533_func.sdc`` and
       ``constraints/gemlik_vms_8533_shift.sdc``. The partitions' shift
       constraints are the released ones.
   * - Stage scripts
     - ``flow/lane_8533``, ``flow/voxel_8533``, ``flow/top_8533``
   * - Build rules
     - ``mk/vms_8533.mk``, into ``build/lane_8533``, ``build/voxel_8533``
       and ``build/top_8533``
   * - Sign-off
     - ``signoff/gemlik_*_8533.toml``

The grade's RTL files and stage scripts are copies of the released ones with
the grade's changes, kept apart so that no released target reads them. A fix
to a released unit or stage script must therefore be made in its grade copy
too.

Budgets at 0.9375 ns
~~~~~~~~~~~~~~~~~~~~

The budgets in ps that depend on the core period are derived again. Those set
by wires, by the specification in ns or by the shift clock stay as they are.

.. list-table::
   :header-rows: 1

   * - Budget
     - 1.0 GHz
     - 8533 grade
   * - Memory port, internal share (period less 550 ps and 30 ps)
     - 420 ps
     - 357.5 ps
   * - Voxel stream, internal share (period less 400 ps and 30 ps)
     - 570 ps
     - 507.5 ps
   * - Partition ports, each level's side
     - 400 ps
     - 368.75 ps
   * - Partition ports, channel and clock offset
     - 200 ps
     - 200 ps
   * - Partition ports, input and output delay in func
     - 600 ps
     - 568.75 ps
   * - Partition ports, input and output delay in shift
     - 600 ps
     - 600 ps
   * - Crossing bound between ``clk_core`` and ``hclk``
     - 1,000 ps
     - 937.5 ps
   * - ``rst_core_n`` to the reset synchronizer, past the port budget
     - 300 ps
     - 300 ps

The channel keeps its 160 ps of repeated wire and 40 ps of clock offset,
because neither gets faster with the clock. The crossing bound stays one
``clk_core`` period, shorter than the synchronizer latency that the START
handshake counts on. The reset bound follows the port budget, not the
period.

The repair margins of the flow are absolute and stay as they are: setup 10 ps
and hold 8 ps after the clock tree, hold 15 ps on the global routes and 5 ps on
the extracted wires, slew and load 10% in the routed ECO, and each level's
setup margin on the global routes (lane 55 ps, voxel partition 5 ps, top
35 ps).

Timing budget from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's worst setup slack at SS, less the 62.5 ps that the period
loses, gives the starting point of each class of path:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - Less 62.5 ps
     - Worst path
   * - Lane
     - +80.1 ps
     - +17.6 ps
     - quantizer multiplier
   * - Voxel partition
     - +29.7 ps
     - -32.8 ps
     - divider stage 5 to 6, a 25-bit ripple subtract
   * - Top
     - +48.4 ps
     - -14.1 ps
     - memory port read data into the register slice
   * - Flat
     - +23.6 ps
     - -38.9 ps
     - the same divider stage, timed flat through the voxel partition

The divider's stage is the worst class, and flat timing's worst path runs
through it too. Its subtract is rebuilt as a Han-Carlson parallel prefix borrow
network, so the borrow that selects the remainder settles in log depth. The
other classes are met by placement, sizing and Vt, and at the top by the clock
and hold buffer changes of run 14. Run 17 sizes the top's delay buffers on the
extracted wires so that each register group comes to the mean clock arrival,
within 1.5 ps on average, which a whole touch-up buffer (20 to 40 ps) cannot.
Flat timing's reference for the memory port, the mean of every register,
lies about 6 ps earlier at FF than the top's own, since the partitions' trees
scale more between corners, so read data that the hold repair leaves at its
5 ps margin miss hold flat by about 1 ps. Run 18 ends the top's route stage by
slowing those paths' own cells where they stand (RVT flavours, and the kit's
hold buffers in the sites of the buffers they replace) to 10 ps of hold at
FF, and flat timing passes (+4.0 ps hold at FF).

Memory latency
~~~~~~~~~~~~~~

The testbench's memory answers a read in 100 core cycles, so its rates hold for
a memory that answers within 100 ns at 1.0 GHz. At 1.0667 GHz the same memory
answers in about 107 cycles. ``make latency-8533`` measures the grade's rates
at 107 cycles on a copy of the memory model (run 19). The workload's merge rate
over all its merge passes then falls from 951 to 948, below the 950 goal, and
the Morton rate from 662 to 641. The loss comes from the refill round trips of
starved leaves in the later passes. Two refills outstanding for each
leaf would lift it, but that changes the one-request-per-leaf rule and is not
made in this grade.
