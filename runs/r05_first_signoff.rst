Run 5: first whole sign-off of every level
==========================================

Every level was rebuilt from commit 85299d3 (the RTL with the refill queues)
and judged by a whole ``signoff run``, one level at a time. The runs found two
faults in the RTL, one in the flow, one in the GDS merge and two in the top's
configuration. This record gives each with its fix.

Reset of the write-back counts
------------------------------

Gate-level simulation starts every register from three random states and from
all ones. The lane's and the voxel partition's runs both failed every bench
run from some of those starts::

   FAIL  gatesim  0 of 20 items passed
         fail synth/test=workload: fails from seed2, seed3: BENCH FAIL traffic:
              a memory valid is high 7 cycles after core reset

A waveform of the RTL bench from a random start (Verilator with
``--x-initial unique``) showed the voxel partition's write-back issuing a burst
seven cycles after the partition reset ended. ``issue_rest`` and
``write_rest`` count the entries left to write, start a burst when they are
not zero, and had no reset. Both now reset with the rest of the write-back
control (commit e0eeb3f). The same runs tripped the root merge's FIFO
assertion on the first clock edge, before any reset had reached it, so the
four RTL assertions now wait for the first reset. From eleven random starts
and from all ones, every bench run then passed, and the sign-off's rtl check,
which had failed on 48 registers of the same counts, passed.

Slew on the scan enable tree
----------------------------

The voxel partition then failed only electrical::

   FAIL  electrical  slew/func/SS: 10 pins over; worst rebuffer542/A 0.3288 ns (at most 0.32)

The ten pins are the loads of one INVx1 in the scan enable tree. The router's
timer gives a net that case analysis holds constant no slew, so its repair and
its reports missed them (28 ps against 336 ps in OpenSTA). A routed ECO stage
(``flow/common/eco.tcl``, commit 7f196d8) now reads each routed database with
its parasitics, lifts the case analysis on ``scan_en`` and ``test_mode``,
repairs slew and load with a 10% margin, routes the changed nets again and
extracts. It resized four cells of the voxel partition and changed nothing in
the lane or the top.

The top
-------

The top's first run failed four checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
     - Fix
   * - structure
     - ``ahb_htrans[0]`` unread
     - listed under ``[[allow]]``: the registers need only HTRANS[1]
   * - crossings
     - 202 crossings with no ``[[crossing]]`` entry
     - the handshake synchronizers, the reset synchronizer and the qualified
       configuration and status words are listed with their reasons
   * - lvs
     - ``u_lane2`` and ``u_lane3`` not at their places in the GDS
     - the GDS merge now gives the reader absolute LEF paths; it had missed
       the partition LEFs, made dummy macros and mirrored the east lanes about
       their corners (commit 6b43885)
   * - ir
     - VDD 6.59%, VSS 6.03% against 1.0%
     - wider M7 straps and a denser feed, below

The first top run fed the grid where M8 straps 43.2 um apart cross the M7
straps. Sign-off draws each partition's current from the middle of its pins,
and each lane counts at 54.4 mW, of which 50.8 mW is its SRAMs (their Liberty
power plus 2 mW each). The 0.288 um M7 straps carried that current to the
feed points. With the feed at a 21.6 um M8 pitch alone the drop fell to 4.0%.
The M7 straps are now 1.152 um wide (commit af30d64), and the integration
notes ask the chip for the 21.6 um M8 pitch.

Clock balance at the top
------------------------

The clock tree report (``make check-clock-tree``) put the lanes' mean register
arrival 37 to 41 ps ahead of the top's and the voxel partition's 17 ps
behind, 58 ps apart against the 40 ps that the port budgets allow between
levels. One BUFx4 in front of each lane's clock pin brought the spread to
24 ps (commit c967f0f).

.. list-table::
   :header-rows: 1

   * - Level
     - Mean arrival before (ps)
     - After (ps)
   * - top
     - 593.7
     - 597.3
   * - lanes
     - 552.3 to 557.0
     - 586.5 to 589.6
   * - voxel partition
     - 610.1
     - 610.9

Not mended: inside the lane, the SRAM clock pins sit about 70 ps after the
registers (spread 92.4 ps), and the top's own registers spread by 63.9 ps on
``clk_core`` and 65.9 ps on ``hclk``, against the 40 ps bound that the trees
were built to. Timing meets with these arrivals at every level and in flat
timing.

Second top run
--------------

The first whole run of the top after these fixes failed drc on the new
straps, and the levels check on the lane's report, which then still failed
its mutants::

   FAIL  drc     rule/M7.W.2: 96 of 'Max. horizontal width of M7 : 640nm'
   FAIL  ir      drop/VDD: 3.7236 % (at most 1), 26.1 mV at u_lane0

Widening the straps had taken little off the drop, because the current of a
lane enters at the middle of its pins and the two M7 straps beside that line
carried nearly all of it. The straps are now 0.576 um every 2.88 um for each
rail, within the width rule and with the same share of M7, and the feed
points stand where M8 straps 10.8 um apart cross them. The lane's own
testbench brought its mutants to the bar, and the lane then signed off.

.. list-table::
   :header-rows: 1

   * - M7 straps
     - Feed pitch
     - VDD drop at the top
   * - 0.288 um every 8.64 um
     - 43.2 um
     - 6.59%
   * - 0.288 um every 8.64 um
     - 21.6 um
     - 4.00%
   * - 1.152 um every 8.64 um (breaks M7.W.2)
     - 21.6 um
     - 3.72%
   * - 0.864 um every 4.32 um (breaks M7.W.2; partition powers entered by
       hand in a scratch copy)
     - 10.8 um
     - 2.05%
   * - 0.576 um every 2.88 um
     - 10.8 um
     - 1.44%

The last row misses the top's 1.0% share, and with the lane's own 0.55% the
drop sums to 1.98%, within the specification's 2.5% per rail. The new top
moved the clock balance: the levels' mean arrivals lie within 30.0 ps, and
the top's clk_core registers spread by 75.4 ps.
