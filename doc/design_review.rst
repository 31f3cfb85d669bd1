Design review
=============

The plan in :doc:`plan` was reviewed before design work against the
requirements alone. The reviewers worked concrete cases through it and
reported only faults that they could show. The table keeps each failing case,
its severity, the fix now in the plan (or the reason for none) and the test or
run that covers it. A second review of the plan added cases N1 to N5.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one 16-entry refill outstanding, a leaf that wins for a long
       stretch is fed at about 0.13 entries a cycle, so a last pass with few
       runs or input in Morton order merges far below one entry a cycle.
     - high
     - None beyond the plan: one outstanding request is required. The merge
       passes use one balanced fan-in, runs are spread over the lanes and
       equal codes alternate between node inputs. The slow case is specified.
     - bench runs ``workload`` and ``morton`` (``merge_entries_per_kcycle``),
       and the few-runs frame of ``counts``
   * - R2
     - Frames with duplicates cannot emit one voxel a cycle while taking one
       entry a cycle.
     - medium
     - The last pass takes one entry a cycle and emits at most one voxel a
       cycle.
     - ``voxels_per_kcycle`` in ``workload``; the distinct-point frame of
       ``counts``
   * - R3
     - Some run depths break the quad layout, and a quad of 24 entries can
       cross a 4 KB boundary.
     - medium
     - ``RUN_DEPTH`` is a multiple of 4 from 8 to 24, and every burst is split
       at 4 KB with the lane rotation counted from the quad's start.
     - the memory model fails a crossing burst; run ``boundary``
   * - R4
     - Partition registers never see their synchronous reset while their
       clocks are gated, so AXI valids can start at 1.
     - high
     - The top holds every partition clock enable on during core reset and
       for eight cycles after it. The enable and reset input registers sit
       ahead of the root gate.
     - ``make check-xstate`` (core reset alone with the partition clocks
       gated, no unknown control output after it); run ``core_reset``;
       gate-level simulation from random starts in the sign-off
   * - R5
     - A bus error or a one-sided reset leaves transfers open, so the next
       frame takes stale read data or write responses.
     - high
     - An error drains every open transfer before status and ``irq``. START
       is refused while a frame runs or drains. The core copies the
       configuration when the request is first seen and starts only if it is
       still held three cycles later.
     - runs ``slverr``, ``decerr``, ``core_reset`` and ``hclk_reset``
   * - R6
     - Registered AHB inputs give a stale first read, a wait state on IDLE, a
       lost access after reset, and no way to build the ERROR response.
     - high
     - The address phase is decoded from the pins. The response registers
       allow a two-cycle response. ``hresetn`` is used directly.
     - AHB assertions in every run; runs ``ahb`` and ``hclk_reset``
   * - R7
     - Point counts that are not a multiple of 4, empty runs and a count of
       zero hang or corrupt the frame.
     - high
     - Points past N are masked, every leaf gets its run length at the group
       start (zero allowed), and N = 0 is refused.
     - run ``counts``
   * - R8
     - Lane FIFOs sized for the merge loop starve pass 0.
     - medium
     - The FIFO depth comes from the pass 0 credit loop, and ``out_credit``
       returns up to four credits a cycle.
     - ``pass0_beats_per_kcycle`` in ``workload``
   * - R9
     - A single-cycle 4-way root has no margin at the slow corner.
     - medium
     - The root is three 2-way nodes with 2-entry output FIFOs and prefetched
       lane heads.
     - routed timing of the voxel partition, which signs off
       (``runs/r05_first_signoff.rst``)
   * - R10
     - The voxel partition's area was underestimated, so the middle column
       overflows.
     - medium
     - The estimates are about 5,000 um2 for the voxel partition and 3,800
       um2 for a lane, and the first synthesis measures both.
     - the cell table of the first synthesis (runs/)
   * - N1
     - Pass 0 had no back-pressure into the lanes, so a long WREADY stall
       lost points while the frame still completed.
     - high
     - Each lane asserts ``in_stall`` with room for eight more points. While
       any lane stalls, the voxel partition sends no point beat and holds
       RREADY low once its own buffer is full.
     - run ``stalls`` (WREADY low for over 100 cycles in pass 0)
   * - N2
     - Pass 1 stopped for a memory round trip at every group and missed the
       merge rate.
     - high
     - Groups are prefetched. Each leaf queues its next run length, and an
       end-of-group mark travels through the tree to the root. Pass 1 reads
       its quads ahead of the merge, and with a fan-in of 16 or less its odd
       groups take leaves 4 to 7, so short groups overlap their round trips.
     - ``merge_entries_per_kcycle`` in ``workload``; ``pass1_rate`` (fan-in
       12 and 16)
   * - N3
     - A configuration write just after START could reach the shadow
       registers during the copy.
     - medium
     - Configuration writes wait with HREADYOUT low from the START write
       until the copy is taken or the handshake is abandoned.
     - run ``ahb``
   * - N4
     - The frame after a bus error started with the failed frame's entries
       and credits.
     - high
     - The top resets all five partitions for eight cycles at the end of every
       frame, before their clocks stop and before status and ``irq``.
     - runs ``slverr`` and ``decerr`` (a clean frame follows each error)
   * - N5
     - A START, or a running frame, was lost without status when only the
       core domain was reset.
     - medium
     - START during core reset, and a core reset during a handshake or frame,
       end with ERROR code 4 and ``irq``.
     - run ``core_reset``

Surviving mutants
-----------------

On this tree's RTL the mutation check of the sign-off leaves three mutants
alive, 20 and 94 drawn at the top and 103 drawn in the voxel partition (runs
19 and 20). Each row gives the changed expression and either the reason why no run of
the top can tell the mutant from the design, or the stimulus that would.
Signal names are those of the RTL, and a cycle is a ``clk_core`` cycle, so you
can check every row against the source. Rows 28 and 107 are release 1.1's
draw, whose mutants no longer survive, and are kept for that release. A
throwaway bench, not kept in the repository, ran each of release 1.1's mutated
tops beside the unchanged top on the same input pins through the eleven
testbench runs of revision A, comparing every top output in every cycle:
mutants 94, 28 and 107 changed no top output, and mutant 20 changed only the
pins that its row names. That bench was not run on this tree. No test is
written for mutant 20, since the only pins that it changes carry a payload
that AXI leaves undefined while its valid is low, and its other effect, a
clock that runs between frames, is a power figure that ``make
check-idle-power`` measures on the design, not on mutants.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 22 48

   * - Mutant
     - Level
     - Line
     - Change
     - Argument, or the stimulus that reaches it
   * - 20
     - top
     - ``gemlik_clock_gate`` line 10, in ``u_voxel.u_clock_gate``
     - The ``SE`` pin of the gate cell is stuck at 1, so the voxel partition
       is clocked on every edge, as if its ``test_mode`` alone were 1.
     - Reachable, on payload pins alone. The mutant differs only while the
       partition's ``clock_enable`` is 0, which is from the end of the
       sequencer's wake or reset state to the next START. The partition
       enters that gap from its reset state with every transfer closed,
       because a failed pass reports done only with ``reads_open`` and
       ``writes_open`` at 0 and the drain state otherwise waits for
       ``voxel_idle``. The lanes and the top's slices are gated too, so every
       handshake input stays idle and the extra edges change no valid,
       counter or pointer. They do load data registers from held inputs,
       among them ``kind_q``, ``last_q`` and the payload registers of the
       partition's skid slices. The top's slice gate takes
       ``partition_clk_en`` directly, a cycle ahead of the partition's gate,
       so when the next frame or a core reset restarts the clocks, the top's
       memory slice copies that payload at once. For up to three cycles
       ``mem_wdata``, ``mem_wstrb`` and at times ``mem_awlen`` then differ,
       with ``mem_wvalid`` and ``mem_awvalid`` low. A run of two frames (the
       ``counts`` run has several) kills it with a check that these pins keep
       their values from the previous frame's ``irq`` for three cycles after
       the sequencer leaves its idle state. AXI leaves a payload undefined
       while its valid is low, so that check tests no requirement. A port
       check that the payloads hold from ``irq`` until their valid next
       rises was tried on the bench's twelve runs of revision A (on commit
       3a76706, not kept): the design itself fails it, since ``mem_wdata``
       and ``mem_wstrb`` change with ``mem_wvalid`` low 11 cycles after the
       START write, and the AR payload with ``mem_arvalid`` low about 40
       cycles after it, in nine of the twelve runs. The mutant
       differs only in which value those pins show while undefined. Its
       effect that the plan does state, a partition clock that runs while no
       pass runs, is inside the block: ``make check-xstate`` and
       ``make check-idle-power`` see the design's partition clocks stop, but
       the sign-off's mutation check runs only the bench, and the same bench
       also runs on the netlists, where the gate sits flattened as
       ``\u_clock_gate.u_cell`` inside the partition's module, so one
       hierarchical name cannot watch it in both. Mutant 20 stays a
       survivor.
   * - 94
     - top
     - ``voxel_refill`` line 518
     - ``!serve_read`` is stuck at 1 in ``serve_valid && !serve_read``, so
       ``serve_block`` and ``serve_rest`` reload from the leaf table in every
       cycle of ``serve_valid`` instead of the first.
     - Unobservable. Both registers are used only in the cycle of
       ``serve_take``, and the entries that the mutant reloads from,
       ``leaf_block`` and ``leaf_rest`` at ``serve_leaf``, do not change
       between the first cycle of the serve and its take. ``serve_leaf``
       changes only on ``serve_pick_now``, and a load cycle follows that in
       both designs. The entry of leaf i is written only by the take of leaf
       i or by the group walk at ``walk_leaf`` = i. A group starts only with
       ``serve_valid`` low and every ``leaf_fetching`` bit clear, and a leaf
       is picked only after a lane request that found its ``leaf_fetching``
       bit set, which the walk sets as it passes the leaf. A lane leaf holds
       one request until the ``in_last`` entry of its refill arrives, which
       is after the take. A picked leaf has therefore been walked already in
       the current group, and its entry is next written by its own take.
       After an error the walk and the take both stop, and the table holds.
   * - 103
     - voxel partition
     - ``voxel_refill`` line 430
     - ``opened`` is stuck at 0 in ``!opened``, so ``groups_open`` also counts
       down in a cycle in which a group opens and a root mark pops, and from
       then on holds one group fewer than the leaves.
     - Unobservable, by the argument below, which is not a formal proof. The
       mutant differs only in a cycle with both ``opened`` and
       ``root_mark_popped``. With ``groups_open`` at 0 no mark can pop, and at
       2 no group can open. At 1 the mark that pops is that of the one group
       in the leaves, the group opened last. Apart from ``groups_open``,
       ``send_walking``, ``walking`` and ``fetched``, every term of
       ``send_start`` and ``group_start`` holds from the first cycle of a pass
       until its last group has opened, so an open in the cycle of that pop
       needs one of three changes in the cycle before. ``groups_open`` may
       fall from 2, but ``voxel_writeback`` pops no two marks less than three
       cycles apart, because ``mark_pop`` needs ``run_loaded``, which falls
       after each mark and is set again only with a nonzero ``run_left``. The
       walk of the group in the leaves may end, but its mark needs the run
       length of leaf 31 that the walk has just sent, or in a merge pass the
       reads that it has just issued. ``fetched`` may rise, but only once the
       group's last entry has left the lane buffers, ten registers from the
       root. The last pass has a single group, and after an error ``failed``
       holds both opens low. An assertion at the end of ``voxel_refill``
       checks in every simulation that the two never meet, and all 12 bench
       runs pass with it on both RTL trees (run 20). The same assertion one
       cycle later, against a mark popped in the cycle before, fails in 11 of
       the 12 runs. A throwaway probe of run 20 over about 2,100 more frames of
       257 to 11,975 points, with reordered and slowed memory and a slowed
       stream, counted 35,841 opens and no meet. The nearest were a mark 36
       cycles after a walk's end and 10 cycles after ``fetched`` rose, and two
       marks 3 cycles apart.
   * - 28
     - voxel partition
     - ``voxel_refill`` line 680
     - ``failed`` is stuck at 0 in ``!failed``, so ``read_idle`` becomes
       ``reads_open == 0 && lanes_empty && !fetch_valid`` and stays 0 while a
       failed pass holds ``fetch_valid``.
     - Unobservable. ``read_idle`` leaves the partition only through
       ``voxel_idle``, which the sequencer reads in its settle state and, with
       ``frame_code`` at 0, in its drain state. The designs differ only when
       ``failed`` and ``fetch_valid`` are both 1. A pass that fails before it
       finishes reports SLVERR or DECERR, and the sequencer then drains with a
       nonzero ``frame_code`` and ignores ``voxel_idle``. An error taken in
       the cycle in which the pass finishes sets ``failed`` after an OKAY
       status in revisions A and B (erratum E1), but ``fetch_valid`` is 0 by
       then. A pass other than the last
       finishes only with ``fetch_valid`` at 0. The last pass finishes when
       its last voxel is taken, which needs every entry, and only the padding
       beats of a quad read carry none. When a quad read is split at 4 KB,
       its second burst enters the partition's AR slice at most a cycle after
       the first burst leaves it, long before the first burst's data can
       return. The limit of 32 open reads cannot hold it back, because a
       frame whose last pass is pass 1 has at most 8 quads. After the finish
       ``fetch_valid`` stays 0, because every load needs ``active`` or
       ``pass_start``.
   * - 107
     - voxel partition
     - ``voxel_accumulate`` line 104
     - ``rst_n`` is stuck at 1 in ``!rst_n``, so the accumulator's
       ``out_valid`` loses its reset and is cleared by ``flush`` alone.
     - Unobservable. Every reset of the partition has at least two clocked
       edges with ``reset_n`` low, eight at the end of a frame and at least
       two after a core reset, because the reset synchronizer releases on its
       second edge and the sequencer holds ``partition_clk_en`` at 1 while it
       is reset. After the first such edge ``last_q``, ``close_pending`` and
       the divider's ``spare_valid`` are 0, so ``take``, ``emit_voxel`` and
       ``emit_close`` are 0 and ``out_ready`` is 1. The second edge then
       clears ``out_valid`` through its ``out_ready`` branch. In between,
       ``out_valid`` feeds only registers held in reset and ``out_free``,
       which is 1 in both designs. Both designs leave every reset in the same
       state.

Faults found outside the draw
-----------------------------

Two one-line faults of the grade's read scheduler, found outside the
sign-off's draw, passed CI at commit 2c52f9b. The bench now catches both, and
both are ``[[fault]]`` entries of the grade's top configuration
(``tests/faults/grade_quad_wait_pair.patch`` and
``tests/faults/grade_fetching_inverted.patch``), which the faults check of
every whole run of the grade's top must see fail the bench. Line numbers are
those of the grade's ``voxel_refill``, which is the same file as revision A's.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Line
     - Change
     - Why the bench missed it, and what catches it now
   * - ``voxel_refill`` line 333
     - ``{walk_next_bank, 2'b00}`` becomes ``{walk_next_bank, 2'b01}`` in
       ``walk_next_in_group``, so the pass 1 walk judges a quad's place in
       the group by the other quad of its pair. At fan-ins of 4, 12, 20 and
       28 it then does not set ``walk_blocked`` at the last quad of a group,
       and steps into it while that quad's read for the earlier group on the
       same leaves still has beats to come.
     - The memory model gave an R beat in every cycle, so the quad reads kept
       pace with the walk: a throwaway probe of the workload and boundary runs
       saw the walk come to a leaf of an open read only in the cycle of that
       leaf's last beat or after it. All 12 runs passed with the fault on both
       RTL trees, and so did trial runs of ``workload``, ``counts`` and
       ``boundary`` on the grade's RTL with 400 cycles of read latency. The
       boundary run now ends with a frame at fan-in 12 and one at fan-in 20
       that take R beats in about half the cycles. The walk then issues a second read with the quad's ID while
       the first is open, and the bench's traffic check fails the run
       ("second read with ID 8 outstanding") on the grade and on revision A.
       In trial runs with R beats in 70% or 80% of the cycles the frame hung
       instead.
   * - ``voxel_refill`` line 548
     - ``serve_take && serve_leaf == 5'(i)`` is inverted, so in every cycle in
       which leaf i is neither walked nor taken its ``leaf_fetching`` bit
       takes the value computed for the leaf last picked for a refill.
     - Lane refill requests are dropped, and every frame with a merge pass
       after pass 1 hangs: 11 of the 12 runs fail on the grade's RTL, all but
       ``ahb``. CI ran the bench on revision A's RTL alone, so the grade's own
       files were never simulated there. CI now runs lock, design and bench
       on the grade's configuration too.

Speed grade 8533
----------------

The plan's section on the 8533 grade was reviewed before its work started,
against the requirements, the released design and its run records. G1 to G3
are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Rebuilding the released revisions byte for byte is stricter than the
       release build achieves, since a rebuilt GDS differs in the dates of
       its headers. Grade settings written into the released constraints, flow
       settings or repair margins would also rebuild revisions A to C from
       changed inputs.
     - medium
     - The criterion is the final DEFs and netlists unchanged by SHA-256, the
       GDS files equal outside their header dates, and the released verdicts
       unchanged. The grade's constraints, stage scripts, RTL and sign-off
       configurations are files of their own, which no released target reads.
     - ``make check-released``, which hashed every input of the seven
       released sign-off runs (a GDS without its header dates) against
       ``runs/released_inputs.txt`` in every ``make signoff`` of release 1.2,
       and the clean run of the grade's release (run 18)
   * - G2
     - A locked testbench without a pending list counts as an empty locked
       list, which would turn the erratum rows of revisions A and B into
       failures.
     - checked, no fault
     - None needed. The locked ``tb/pending`` holds the single row ``*``.
     - ``signoff lock`` in every sign-off run
   * - G3
     - The bench's memory answers in 100 core cycles. A memory with the same
       latency in ns answers in about 107 cycles at 1.0667 GHz, and the
       workload's merge rate stood 7 cycles from missing its 950 goal at 100
       cycles (slowest of 20 seeds), so the grade very likely misses 950 on a
       real memory while the locked bench reports 951.
     - high
     - The plan states the assumption. The grade's rates at 107 cycles are
       measured on a copy of the memory model, and the miss is listed in the
       README.
     - ``make latency-8533`` (run 19): merge rate 948 at 107 cycles against
       951 at 100, Morton 641 against 662

The grade's sign-off runs draw their mutants from the grade's RTL. At the top
the check leaves 21 and 94 alive, and they change the same expressions as
release 1.1's 20 and 94 (``gemlik_clock_gate`` line 10 in
``u_voxel.u_clock_gate``, and ``voxel_refill``'s ``serve_block`` at line 518
of the grade's copy, run 19), so the rows above hold for them unchanged. In the voxel
partition run 19 leaves 103, the same expression as revision A's 103, and
three mutants of the divider's borrow network, 2, 14 and 22, the same
expressions as release 1.2's 2, 13 and 20, which need at least 2^22, 897 and
225 points in one voxel, more than any frame of the locked bench holds. The
divider's own bench (``make divider-8533-mutants``) kills all three.
