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
       end-of-group mark travels through the tree to the root.
     - ``merge_entries_per_kcycle`` in ``workload``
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
