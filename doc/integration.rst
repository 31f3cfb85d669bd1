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
``clk_core`` and 400 MHz on ``hclk`` at the slow corner. Its outline is
419.20 x 198.18 um and it routes on M1 to M7. The memory port is on the south
edge, the voxel stream on the east edge, AHB-Lite and ``irq`` on the west
edge, and the clocks, the core reset and the scan pins on the north edge.

The ports, registers and transfer rules are specified in :doc:`interface`. The
sizes, floorplan and port budgets are derived in :doc:`plan`.

Hand-off views
--------------

``make handoff`` collects the views of every revision into
``build/handoff/<revision>/<level>/``, where the revision is ``reva`` or
``revb`` and the level is ``top``, ``lane`` or ``voxel``. The top's views are
those you integrate. The partitions' views come with them for flat timing and
for checks inside the partitions. Every level has the same set of files:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``<design>.gds``
     - the routed layout, with the kit cells and, at the top, the partitions
       merged in
   * - LEF
     - ``<design>.lef``
     - abstract with the pins, and every layer that the level uses blocked
       over its outline
   * - Liberty
     - ``<design>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the whole level in functional mode, one corner a file
   * - Netlist
     - ``<design>.v``
     - the routed netlist, the partitions as cells at the top
   * - SPEF
     - ``<design>.spef``
     - parasitics of the level's own nets, for every corner
   * - SDC
     - ``<design>_func.sdc``, ``<design>_shift.sdc``
     - the constraints of each mode as read on the routed level

The design names are ``gemlik_vms``, ``gemlik_lane`` and ``gemlik_voxel``. The
corners are those of the kit's Liberty views:

.. list-table::
   :header-rows: 1

   * - Corner
     - Voltage
     - Temperature
     - Used for
   * - SS
     - 0.63 V
     - 100 C
     - setup, the LEF abstract and the reference pins of the SDCs
   * - TT
     - 0.70 V
     - 25 C
     - power
   * - FF
     - 0.77 V
     - 0 C
     - hold

ASAP7 has a single set of extraction rules, so each level has one SPEF, and
it serves all three corners. The sign-off extracts the same way. Each Liberty
model is written in a session with its own corner alone loaded, from the
functional SDC without ``set_driving_cell``, so that no input driver is counted
into the arcs. The model leaves out path exceptions that name ``-to`` or
``-through`` points, so on the ``clk_core`` to ``hclk`` crossings and on
``rst_core_n`` it can be tighter than the SDC. Time those paths flat, with the
netlists and SPEFs of the top and of each partition instance (``u_lane0`` to
``u_lane3`` and ``u_voxel``).

The SDCs are the committed constraints read on the routed level at SS with
propagated clocks. The committed files count each port delay from the mean
clock arrival at the level's registers, through a procedure of the sign-off
installation (``/opt/signoff/sdc.tcl``). The written files keep the result as
a ``-reference_pin`` on the register clock pin nearest that mean, so you can
read them without it.

``build/handoff/MANIFEST.json`` lists every file with its size, SHA-256 and
source, the inputs of each level with their SHA-256, and the git commit of the
tree that ``make handoff`` ran in, with whether it held uncommitted changes.
Revision B leaves the voxel partition unchanged, so ``revb/voxel`` holds
revision A's views; the manifest marks it.

Building the views
~~~~~~~~~~~~~~~~~~

The hand-off reads the routed levels and never lays out a level itself. Build
them first:

.. code-block:: sh

   make gds views-lane views-voxel   # revision A
   make revb                         # revision B
   make handoff                      # both, into build/handoff

The routed folder of each level, the partition views that each top is timed
with and the levels that a revision takes unchanged from another are listed in
``flow/handoff/revisions.txt``. Give ``HANDOFF_DIR`` to write elsewhere and
``HANDOFF_REVISIONS`` to hand off fewer revisions (for example ``"reva revb"``).
A revision that takes a level from another one needs that one as well.

The run stops with a message that names the file when an input is missing. It
also stops when a partition view or database that a layout was built on has
changed since, as recorded in the flow's stamps of the top's floorplan and of
each revision's change. No stamp records the layout that a partition's views
were written from, so the run also stops when a partition's views or GDS are
older than its routed database, or a top's GDS is older than a partition's GDS.
``HANDOFF_STALE=note`` hands such a level off as it is, and the manifest then
lists it under ``stale`` with each fault. Each copy and each session is redone
only when the content of its inputs has changed, so a second run copies
nothing and starts no session. ``make handoff-fault`` shows the run stop on
missing levels, on a view that the top was not laid out on and on a lost file.

Supply
------

The block's supply pins are vertical M7 straps, 0.576 um wide, with a VDD and
a VSS strap every 2.88 um. The grid assumes that the chip runs horizontal M8
straps across the block and joins each of them, at every crossing, to each M7
strap of its own rail.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - M8 strap pitch of each rail
     - at most 10.8 um
   * - VDD straps, from the block's south edge
     - 2.7 um, then every 10.8 um
   * - VSS straps, from the block's south edge
     - 8.1 um, then every 10.8 um
   * - Feed points
     - every crossing of an M8 strap with an M7 strap of the same rail

The sign-off of the top feeds the block at exactly these crossings, from
``signoff/gemlik_vms_sources.toml``, which ``make power-sources`` writes from
the routed top. Wider M8 spacing gives more drop than the sign-off assumes.

The specification allows a static IR drop of 2.5% per rail. It is shared as
1.5% in the top's grid and 1.0% inside each partition, because the drops add.
The drop of your grid down to M8 is not part of it. The SRAMs are counted at
the power of their Liberty view. The drop of each level is the ``ir`` check of
its sign-off report (``build/signoff/<design>/report.json``), and
``make check-ir`` adds each partition's drop to the top's.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Uncertainty, setup and hold
   * - ``clk_core``
     - 1.0 GHz
     - 100 MHz
     - 30 ps, 8 ps
   * - ``hclk``
     - 400 MHz, with no phase relation to ``clk_core``
     - 100 MHz
     - 75 ps, 8 ps

Every port budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. An input delay of 550 ps therefore means
that your side must present the input 550 ps after the clock edge reaches the
block's registers on average, and an output delay means that your side needs
that much of the period after the block's edge. Balance your clock tree to the
block's insertion delay, which is the network latency in the SS session log of
the hand-off (``build/handoff/work/logs/<revision>_top_ss.log``) and the
``clock_latency_ns`` and ``clock_skew_ns`` figures of the top's sign-off
report. The Liberty models carry the insertion delay of each corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode, max
     - Shift mode, max
   * - ``mem_*``
     - ``clk_core``
     - 550 ps
     - 2,000 ps
   * - ``vox_*``
     - ``clk_core``
     - 400 ps
     - 2,000 ps
   * - ``ahb_*``, ``irq``
     - ``hclk``
     - 1,250 ps
     - 2,000 ps
   * - ``rst_core_n``
     - ``clk_core``
     - 200 ps
     - 2,000 ps
   * - ``hresetn``
     - ``hclk``
     - 500 ps
     - 2,000 ps
   * - ``scan_en``, ``test_mode``, every scan chain but chain 2
     - ``clk_core``
     - 200 ps
     - 2,000 ps
   * - ``scan_in[2]``, ``scan_out[2]``
     - ``hclk``
     - 500 ps
     - 2,000 ps

Every min delay is 0. Inputs are timed as driven by a ``BUFx2_ASAP7_75t_R``
and outputs with a 4 fF load. Paths between ``clk_core`` and ``hclk`` are
bounded to 1,000 ps without clock latency and their hold is not checked,
because every crossing passes a synchronizer or a handshake. The path from
``rst_core_n`` to the reset synchronizer may take 300 ps past the port budget:
it is bounded to 500 ps in the functional mode and 2,300 ps in shift mode,
from the mean clock arrival to the synchronizer's own clock arrival, and its
removal is not checked.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Assertion
     - Release
   * - ``rst_core_n``
     - asynchronous, active low
     - at any time, through the block's two-stage synchronizer on
       ``clk_core``
   * - ``hresetn``
     - active low
     - synchronous to ``hclk``, by your reset logic, because it is used
       without a synchronizer

Keep both clocks running while the resets are asserted, because every register
except the two synchronizer stages resets synchronously. The top keeps the
partitions' clocks on while the core reset is asserted and for eight cycles
after it. The testbench asserts both resets for 20 ``clk_core`` cycles, and
that is the only length it tests. Reset the memory interconnect port and the
voxel stream sink together with ``rst_core_n``, so that no response or
transfer is left in flight. The memory port and the stream stay idle until
about 12 cycles after the release.

At power-up, start both clocks before you assert the resets. The testbench
releases ``hresetn`` first and ``rst_core_n`` at the next falling edge of
``clk_core``, and that is the only order it tests. Later, either reset may be
asserted alone or both together, with the outcome specified in
:doc:`interface`.

Scan
----

The block has 43 scan chains on ``scan_in[42:0]`` and ``scan_out[42:0]``, with
``scan_en`` and ``test_mode``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
   * - 0, 1
     - top
     - ``clk_core``
   * - 2
     - top
     - ``hclk``
   * - 3 to 10, 11 to 18, 19 to 26, 27 to 34
     - ``u_lane0`` to ``u_lane3``
     - ``clk_core``
   * - 35 to 42
     - ``u_voxel``
     - ``clk_core``

Two modes are constrained. In functional mode ``scan_en`` and ``test_mode``
are 0. In shift mode both are 1 and both clocks run at 100 MHz. ``test_mode``
forces every clock gate on and holds the output of the core reset synchronizer
inactive, so every flop on a chain shifts. The first stage of each of the
top's four synchronizers is a plain flop on no chain. No capture mode is
constrained.

The RTL ties every ``scan_out`` low, because the flops are swapped to scan
flops and stitched into chains only in the layout. Build your test patterns
from the routed netlists of the hand-off. The chain lengths of each level are
printed by the spare cell check of its final layout
(``build/<level>/reports/final_spares.txt``), and ``make check-scan`` shifts
through every chain.

Revision B
----------

Revision B changes two functions in metal alone, on the spare cells of
revision A (see ``eco/README.rst``). Both changes still wait for the approvals
that the specification names:

.. list-table::
   :header-rows: 1

   * - Level
     - Change
     - Waits for
   * - Lane
     - a leaf requests its refill at 32 free entries instead of 64
     - the memory subsystem owner's approval of the closer request spacing
   * - Top
     - an AHB-Lite write to a read-only or unmapped address gets the two-cycle
       ERROR response instead of OKAY
     - the customer's firmware approval

Revision B's ports, pins, outline, supply and port budgets are those of
revision A.

Earlier releases
----------------

In releases 1.0 and 1.1, revisions A and B ended the last pass on the last
voxel without waiting for the reads behind it (erratum E1). Release 1.1's
revision C, a metal-only change of the voxel partition, and the grade's
release 1.2 mended that. The memory ports of all three releases also passed
requests and strobed write beats on for a time after an error response, their
first merge pass missed the merge rate at fan-ins of 16 or less, and they
cannot take frames of 2^24 - 3 points or more. The views of this tree replace
them at every level, with the same outlines, pins, supply straps and feed
points.

Speed grade 8533
----------------

Speed grade 8533 runs ``clk_core`` at 0.9375 ns (1.0667 GHz) at the slow
corner. Its function is revision B's, and its outline, port names, pin
positions, supply straps and feed points are those of revision B, so nothing
in your floorplan, power grid or pin assignment changes when you take the
grade instead of revision B. The design and instance names are
also unchanged. The base layers are laid out anew, so every view of the grade,
the GDS included, replaces the one of revision B.

You change these items:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision B
     - Speed grade 8533
   * - Views
     - ``build/handoff/revb/<level>/``
     - ``build/handoff_8533/<level>/``
   * - ``clk_core`` period in functional mode
     - 1.0 ns
     - 0.9375 ns
   * - Bound on the paths between ``clk_core`` and ``hclk``
     - 1,000 ps
     - 937.5 ps

The port budgets in ps, ``hclk``, the shift mode and the clock uncertainties
stay as in the clock tables above. Balance your tree to the grade's own
insertion delay, which its Liberty models and its SS session log
(``build/handoff_8533/work/logs/8533_top_ss.log``) give.

The grade's top netlist holds 5 of the kit's hold buffers (2 ``HB2xp67`` and
3 ``HB1xp67``, RVT) on the memory port's read data into the register slice,
where they give flat hold at FF its margin (run 19). The flow keeps
these weak cells out of general repair; if your flow sets such cells
``dont_use``, keep it from resizing or removing these placed instances.

The grade's views are written by their own target, into a folder of their
own:

.. code-block:: sh

   make build-lane-8533 build-voxel-8533 build-top-8533
   make handoff-8533                 # into build/handoff_8533

Each level folder (``lane``, ``voxel`` and ``top``) holds the same files as a
released revision's, and ``build/handoff_8533/MANIFEST.json`` lists them under
the revision ``8533``. The routed folders and the constraints of each mode are
listed in ``flow/handoff/grade_8533.txt``. The functional SDCs are the grade's,
and in shift mode the partitions keep the released constraints while the top
has its own. The run makes the checks of the released hand-off and also stops
when a written SDC does not give ``clk_core`` the grade's period. Give
``HANDOFF_8533_DIR`` to write elsewhere. ``make handoff-8533-fault`` shows the
run stop on a partition view that the grade's top was not laid out on, on a
view older than its layout, on a missing view, on a functional SDC at 1.0 ns
and on a lost file.

Memory read latency
~~~~~~~~~~~~~~~~~~~

The testbench's rates assume that the memory answers a read in 100 core
cycles, which is 93.75 ns in the grade. A memory that keeps the 100 ns of
release 1.1 answers in about 107 cycles, and the workload's merge rate over
all its merge passes then falls from 951 to 948 entries per 1,000 cycles, below
the specification's 950 (run 19, ``make latency-8533``). Keep the read latency at 100 core
cycles or less where your workload needs the full merge rate.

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

Status
------

The sign-off status of every level, with each open check and its figure, is
kept in the README at the top of the repository. Until it reports a passing
sign-off at every level of a revision, treat that revision's views as
preliminary. The SRAM (``fakeregfile_128x64``) has no layout in the kit, so it
stays an empty cell in every GDS, and its timing comes from a typical-only
Liberty view. Every SRAM figure is therefore an estimate.
