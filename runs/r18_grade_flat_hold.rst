Run 18: the grade's flat hold closed, and its clean sign-off
============================================================

Run 17 left flat timing of the 8533 grade a listed miss of ``make own-8533``
(hold -1.1 ps at FF on the memory port's read data into the register slice),
and its top without a release run or a clean ``make signoff``. This record
gives the clean run of run 17's commit, the change that closes flat hold, the
sign-off of the new top and the clean run of the result. Flow builds ran on 4
threads; figures of the flow are the route stage's and the ECO stage's reports.

Clean run of commit 1c2fcec
---------------------------

``make signoff`` in a fresh clone of 1c2fcec, with an empty build folder, took
4,779 s. 18 of its 19 targets passed; ``release-vms-8533`` failed on the
``record`` item alone (31 items passed): the top's power came to 180.3 mW
against 169.17 mW in ``runs/signoff.csv``. Run 17 recorded the top while the
voxel partition's report folder held its Brent-Kung experiment, and the top
counts each partition's power from that partition's report, so the recorded
power was not the power of the released layout. The lane's and voxel
partition's release runs passed, the grade's DEFs and netlists came out byte
for byte as in the working build (the top's as in d0b0ae0), and
``check-released``, ``own-8533`` (flat timing and the voxel partition's sizing
as listed misses) and ``checks-8533`` passed.

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
     - Mean cores
     - Peak memory
     - Result
   * - builds of revisions A to C and of the grade (12 targets)
     - 4 to 288 s each
     - 0.5 to 1.9
     - up to 2.0 GB
     - passed
   * - ``check-released``
     - 92 s
     - 0.7
     - 0.4 GB
     - passed
   * - ``release-lane-8533``
     - 758 s
     - 5.5
     - 5.1 GB
     - passed
   * - ``own-8533``
     - 640 s
     - 1.6
     - 1.5 GB
     - passed, two listed misses
   * - ``checks-8533``
     - 854 s
     - 1.1
     - 3.2 GB
     - passed
   * - ``release-voxel-8533``
     - 1,668 s
     - 6.5
     - 7.6 GB
     - passed
   * - ``release-vms-8533``
     - 2,756 s
     - 6.6
     - 13.1 GB
     - failed: ``record`` (power 180.3 against 169.17 mW)
   * - ``ir-8533``
     - 4 s
     - 0.9
     - 0.0 GB
     - passed

Flat hold at FF: the cause
--------------------------

Read on the routed top of d0b0ae0, the five endpoints that flat timing found
short (``r_skid_data[137]``, ``[92]``, ``[138]``, ``partition_rdata[5]``,
``[15]``) had 4.7 to 5.4 ps of hold at FF in the top's own timing, that is at
the 5 ps margin of the route stage's hold repair, and 72 to 83 ps of setup at
SS. The same path, ``mem_rdata[134]`` to ``r_skid_data[137]``, arrives at
384.8 ps in the top's timing and at 379.0 ps flat, against the same required
time: flat timing counts the port from its mean clock arrival over every
register, which runs 5.8 ps ahead of the top's own at FF. The hold repair is
right at its own margin; what misses is the 5.8 ps between the references,
on paths that have setup to spare. Run 17's attempts asked the repair for more
margin, which it did not reach on these endpoints, or added cells, which the
crowded slice could not hold.

Flat hold at FF: slowing the paths in place
-------------------------------------------

The route stage now ends with one more edit on the extracted wires
(``size_port_hold_buffers`` in ``flow/top_8533/clock_balance.tcl``): every
endpoint of the ``mem_r*`` ports with less than 10 ps of hold at FF has the
cells of its own path, those whose output drives it alone, made slower where
they stand, from the endpoint back, until the endpoint reaches 10 ps; each
choice keeps 30 ps of setup at the endpoint and the worst setup slack. Three
versions were built in turn on the same global routes:

.. list-table::
   :header-rows: 1

   * - Version
     - Cells changed
     - Endpoints left under 10 ps
     - Top setup / hold (ECO)
     - Flat hold at FF
     - Kept
   * - buffers resized to larger sizes (BUFx2 to BUFx6f), legalized
     - 24
     - 17
     - +4.4 / +4.6 ps
     - -1.4 ps
     - no: larger buffers were legalized away from their wires (6.5 fF nets where
       there had been 1 fF) and took up to 25 ps of setup
   * - only sizes that fit the free sites beside each cell, and RVT for faster flavours
     - 17
     - 35
     - +11.1 / +4.7 ps
     - not run
     - no: the slice has almost no free sites
   * - the same, with the kit's hold buffers (``HB1xp67`` to ``HB4xp67``), which
       take the sites of the buffers that they replace
     - 44
     - 0
     - +11.1 / +5.1 ps
     - +4.0 ps
     - yes (commit 6c0c4c5)

The flow keeps the ``xp`` cells out of general repair as weak drivers; here a
hold buffer takes the sites of a buffer on a one-load net, and no cell moves.
The kept layout has 34 ``HB2xp67`` (the width of a ``BUFx2``) and 6
``HB1xp67`` (narrower); the other 4 changes are threshold flavours or sizes. Flat timing on the kept layout (``make own-8533``):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +12.1 ps
     - +15.4 ps
   * - func, FF
     - +186.2 ps
     - +4.0 ps
   * - shift, SS
     - +583.0 ps
     - +15.4 ps
   * - shift, FF
     - +768.9 ps
     - +4.0 ps

``make own-8533`` then passed seven checks: scan shift through every chain,
the four-state reset check, SLVT 6.1%, 1.5% and 4.8%, flat timing, clock trees
(top ``clk_core`` 27.0 ps, ``hclk`` 19.2 ps, levels within 15.8 ps), idle
power 3.5% (1.374 of 39.471 mW) and spares (top 3.73%); the voxel partition's
sizing (59.3%) failed as listed. Flat timing is no longer a listed miss.

The voxel partition's sizing: the Brent-Kung divider again
-----------------------------------------------------------

The Brent-Kung borrow network of run 17 was written again (60 kept nodes in
each step; a version that also kept the four propagate terms of whole prefixes
sized the partition at 59.0%, which fails). It came out as in run 17: the
divider's bench passed three seeds, the partition sized at 58.9% with +11.0 ps
setup and +12.6 ps hold in its ECO stage, and the top built around its views
(with the change above) missed setup by 17.6 ps at the memory port's read
data, the figure of run 17. What moves is the top's tree, not the partition's:
the partition's mean clock insertion rose by 15.6 ps (375.2 against 359.6 ps)
and its Liberty clock tree path by about 18 ps, but the top's ``clk_core`` tree
came out 74 to 94 ps deeper (latency 281.7 to 713.0 ps against 207.9 to 618.7
ps; registers at 691.5 against 595.3 ps on average). On the worst path,
``mem_rdata[184]`` to ``partition_rdata[184]``, the port counts from 743.4 ps
(late derate) and the register's clock comes at 651.9 ps (early derate), so the
5% derates on the deeper tree take about what the path misses.

Traced on the two clock tree databases (``cts.odb`` of the working top and of
the top built around the Brent-Kung views; the latter built at 4 and at 8
threads with the same result): the partitions' clock pins are reached 46 to 63 ps later (voxel
partition 160.3 against 113.8 ps, lanes 182.3 to 214.7 against 133.9 to 160.0
ps, at SS, after the tree), the lanes' pins too, although the lanes' views are
the same. The voxel partition's clock pin has the same load in both views
(1.57 fF). The path to the voxel partition's pin has one more level, of
``BUFx4`` cells where the working tree has ``BUFx12``: root, two ``BUFx12``,
then ``BUFx4`` three times to the pin (673.0 ps from the clock's edge at the
pin, against 612.7 ps through three ``BUFx12`` and one ``BUFx6f``). The top's
placement already differs (its timing-driven placement reads the partitions'
views), and the tree builder clusters the other placement into a deeper tree.
What limits the sizing is therefore the top's tree builder, not the divider's
area: a drop-in top around a smaller voxel partition needs a top tree whose
depth does not follow its placement, for instance a fixed upper tree to the
partition pins. That was not built in this run. The grade keeps the
Han-Carlson divider, and the sizing stays a listed miss.

Sign-off of the new top
-----------------------

A whole recorded run of ``gemlik_vms_8533`` on the kept top (commit 6c0c4c5,
``signoff run --record -j 8``, 2,502 s), with the lane's report of run 14 and
the voxel partition's ``--release`` report of run 17 (the Han-Carlson layout
that the top merges) beside it: SIGNOFF PASS, 32 items passed (antenna not
applicable; record written). DRC and LVS passed with the hold buffers in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 (d0b0ae0)
     - Run 18 (6c0c4c5)
   * - Setup slack at SS
     - +11.9 ps
     - +11.9 ps
   * - Hold slack at FF
     - +2.9 ps
     - +3.7 ps
   * - Cell area
     - 2,486.4 um2
     - 2,485.6 um2
   * - Wire length
     - 182,838 um
     - 182,837 um
   * - Power at TT (estimate, SRAM views)
     - 169.2 mW, counted with the experiment's voxel report
     - 180.3 mW, the figure of run 14 and of the clean run above
   * - Mutants
     - 29 of 30, 19 of 20 (21 and 94 survive)
     - 29 of 30, 19 of 20 (21 and 94 survive)

The recorded rows in ``runs/signoff.csv`` replace run 17's, including its
power figure. The end of the run's output:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1150 s
           note: static, with ideal supplies: VDD at the 2755 points of power.sources; VSS at the 2627 points of power.sources
   PASS  lvs          7 of 7 items passed, 1298 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: gemlik_lane, gemlik_voxel
   PASS  drc          3 of 3 items passed, 2359 s
           note: the deck ran on 168 of the die's 840 windows; --seed draws others
           note: 75433 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 136 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gemlik_vms_8533: 32 passed; not applicable: antenna, record

The DRC deck ran on 168 of the top's 840 windows, as the command draws them;
the other windows were not checked in this run.

Clean run of commit 672a6db
---------------------------

``make signoff`` in a fresh clone of 672a6db (the kept top and its record),
with an empty build folder and no specification folder beside it, ended after
4,569 s with 19 of 19 targets passing. CI (``.ci/run`` in another fresh clone
of 672a6db, empty HOME) ran beside it for 918 s and passed (5 of 5 targets).

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
     - Mean cores
     - Peak memory
     - Result
   * - builds of revisions A to C and of the grade (12 targets)
     - 4 to 280 s each
     - 0.5 to 1.9
     - up to 2.1 GB
     - passed
   * - ``check-released``
     - 82 s
     - 0.6
     - 0.4 GB
     - passed: 474 inputs of the 7 released runs as recorded
   * - ``release-lane-8533``
     - 556 s
     - 6.2
     - 5.2 GB
     - SIGNOFF PASS, 29 passed
   * - ``own-8533``
     - 488 s
     - 1.7
     - 1.5 GB
     - passed: 7 checks, the voxel partition's sizing failed as listed
   * - ``checks-8533``
     - 650 s
     - 1.2
     - 3.2 GB
     - passed
   * - ``release-voxel-8533``
     - 1,466 s
     - 6.6
     - 8.6 GB
     - SIGNOFF PASS, 29 passed
   * - ``release-vms-8533``
     - 2,750 s
     - 6.4
     - 12.6 GB
     - SIGNOFF PASS, 32 passed, record 18 of 18
   * - ``ir-8533``
     - 4 s
     - 0.8
     - 0.0 GB
     - passed: summed 1.737% (VDD, lane and top), at most 2.5%

The grade's release runs, with the figures that each compared with its record:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
   * - ``gemlik_lane_8533``
     - SIGNOFF PASS, 29 passed
     - +74.7 ps
     - +11.3 ps
   * - ``gemlik_voxel_8533``
     - SIGNOFF PASS, 29 passed
     - +34.3 ps
     - +10.0 ps
   * - ``gemlik_vms_8533``
     - SIGNOFF PASS, 32 passed
     - +11.9 ps
     - +3.7 ps

Every final DEF and netlist of the grade came out byte for byte as in the
working build. ``check-released`` found every input of the seven released
sign-off runs as recorded in run 15, whose verdicts and figures are run 12's;
their runs are left to ``make signoff-released``, which was not run here. The
end of the top's release run:

.. code-block:: text

   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 135 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gemlik_vms_8533: 32 passed; not applicable: lock, antenna

``lock`` is not applicable in a clean checkout, which has no specification
folder beside it to compare with; the working checkout's runs compare it.

The graph's longest path was the grade's voxel partition built, its release run
and the top's release run (4,565 s). At 2.2 to 2.5 times these times, on a
machine like the one of release 1.1's later check, the graph would take about
10,050 to 11,420 s (2.8 to 3.2 h), inside five hours; this is an estimate from
this run, not a measurement there. Run 12, with the released revisions' runs
in the graph, took 11,710 s.
