Gemlik-VMS integration
======================

Gemlik-VMS (``gemlik_vms``) is the voxelization and Morton sort front end of a
point cloud encoder. It reads a frame of points from memory over a 256-bit
AXI4 manager port, sorts them by Morton code in several passes over two
scratch buffers, and sends one averaged voxel per distinct code over a 128-bit
AXI4-Stream port to the octree geometry coder. Software configures it over
AHB-Lite and is told of the frame end by ``irq``.

You receive it as one hard block in ASAP7. It holds four lane partitions
(``gemlik_lane``) and the voxel partition (``gemlik_voxel``) as hardened
macros, and the top's own logic between them. It is timed for 1.0 GHz on
``clk_core`` and 400 MHz on ``hclk`` at the slow corner (SS, 0.63 V, 100 C).
Its outline is 419.20 x 198.18 um, it routes on M1 to M7, and its supply pins
are vertical M7 straps of 0.576 um, with a VDD and a VSS strap every 2.88 um. The memory port is on the
south edge, the voxel stream on the east edge, AHB-Lite and ``irq`` on the
west edge, and the clocks, the core reset and the scan pins on the north edge.

The ports, registers and transfer rules are specified in :doc:`interface`. The
sizes, floorplan and port budgets are derived in :doc:`plan`, in its sections
Partition outlines, Floorplan and Port budgets.

Hand-off views
--------------

Make writes every layout view into the build folder of its level, and the SDCs
are the project's own files. The top's views are those you integrate. The
partition views are listed because the top's GDS and timing rest on them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Make target
   * - GDS
     - ``build/top/final.gds``, with the partitions and the kit cells merged
     - ``gds-top``
   * - Netlist
     - ``build/top/final.v``
     - ``route-top``
   * - SPEF
     - ``build/top/final.spef``
     - ``route-top``
   * - SDC, functional mode
     - ``constraints/gemlik_vms_func.sdc``
     -
   * - SDC, scan shift mode
     - ``constraints/gemlik_vms_shift.sdc``
     -
   * - Partition GDS, netlist and SPEF
     - ``build/lane/final.*``, ``build/voxel/final.*``
     - ``gds-lane``, ``gds-voxel``
   * - Partition LEF
     - ``build/lane/views/gemlik_lane.lef``, ``build/voxel/views/gemlik_voxel.lef``
     - ``views-lane``, ``views-voxel``
   * - Partition Liberty and SPEF per corner
     - ``build/<level>/views/gemlik_<level>_<corner>.lib`` and ``.spef``, for
       the corners ``ss``, ``tt`` and ``ff``
     - ``views-lane``, ``views-voxel``

The SRAM (``fakeregfile_128x64``) has no layout in the kit, so it stays an
empty cell in every GDS. Its timing comes from a typical-only Liberty view,
and every SRAM figure in the documents is an estimate. The SDCs source the
sign-off installation's helper (``/opt/signoff/sdc.tcl``) for
``at_mean_arrival``, so you need that helper, or a definition of your own, to
read them. The tools behind each step are listed in ``tools/README.rst``.

Clocks and resets
-----------------

The system must provide:

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk_core``
     - 1.0 GHz in functional mode and 100 MHz in shift mode
   * - ``hclk``
     - 400 MHz in functional mode and 100 MHz in shift mode, with no phase
       relation to ``clk_core``
   * - ``rst_core_n``
     - asserted asynchronously, active low, together with the reset of the
       memory interconnect port and of the voxel stream sink
   * - ``hresetn``
     - active low, deasserted synchronously to ``hclk``

The block releases ``rst_core_n`` through its own reset synchronizer, so you
need not align its release to ``clk_core``. Because the memory interconnect
port and the stream sink are reset with the core, no response or transfer is
left in flight across a core reset. ``hresetn`` is used directly and is not
synchronized, so it must meet the ``hclk`` budget of :doc:`plan`. The two
resets may be asserted alone or together, with the outcome specified in
:doc:`interface`. The clock uncertainties that the timing assumes are given in
the section Clocks, resets and modes of :doc:`plan`.

Supply
------

The block's static IR drop budget of 1.0% at the top level (the partitions add
their own 1.5%) holds only if the chip feeds it from above. Run M8 straps of
each rail across the block at most 10.8 um apart, and join each of them to
every M7 strap of its rail that it crosses. The sign-off of the top feeds the
block at exactly those crossings, from the file ``signoff/gemlik_vms_sources.toml``
(written by ``make power-sources``). The drop of the chip's own grid down to
M8 is not in the block's budget. The block draws its current mostly inside the
lanes, where each lane's eight SRAMs are counted at their Liberty power plus
2 mW.

Buffers for software
--------------------

Software gives three buffers in memory: the point buffer and scratch buffers 0
and 1. Their rules are:

- Every buffer starts on a 32-byte boundary, because the address registers
  hold bits 39:5.
- The point buffer holds ``N`` points of 8 bytes, read as ``ceil(N / 4)``
  beats of 32 bytes. ``N`` is from 1 to 2^24 - 1.
- Each scratch buffer holds ``Q D`` beats of 32 bytes, where ``D`` is the run
  depth in the PARAM register and ``Q = ceil(ceil(N / 4) / D)``.
- The three buffers must not overlap, because pass 0 reads the points while
  it writes scratch buffer 0, and every later pass reads one scratch buffer
  while it writes the other.
- The block splits its bursts at 4 KB boundaries itself, so the buffers need
  no further alignment.

For example, a frame of 100,000 points at a run depth of 8 gives
``Q = 3,125``, and each scratch buffer needs 800,000 bytes. Read ``D`` from
PARAM rather than assume it.

Scan
----

The block has 43 scan chains on ``scan_in[42:0]`` and ``scan_out[42:0]``, with
``scan_en`` and ``test_mode``. The top holds chains 0 and 1 on ``clk_core``
and chain 2 on ``hclk``, and each partition holds 8 chains on ``clk_core``.
The chains of each instance are listed in :doc:`interface`.

Two modes are constrained. In functional mode ``scan_en`` and ``test_mode``
are 0. In shift mode both are 1, and both clocks run at 100 MHz. ``test_mode``
forces every clock gate on and holds the output of the core reset synchronizer
inactive, so every flop on a chain shifts. The first stage of each of the
top's four clock domain synchronizers is a plain flop and is on no chain. No
capture mode is constrained.

The RTL ties every ``scan_out`` low, because the flops are swapped to scan
flops and stitched into chains in the layout. Build your test patterns from
the layout netlists. The chain lengths of each level are printed by the spare
cell check of its final layout (``build/<level>/reports/final_spares.txt``).

Status
------

The sign-off status of every level, with each open check and its figure, is
kept in the README at the top of the repository. Until it reports a passing
sign-off at every level, treat the views as preliminary. Make writes LEF
abstracts and Liberty views only for the two partitions so far, and not yet
for the top itself.
