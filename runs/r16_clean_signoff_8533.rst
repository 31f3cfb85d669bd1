Run 16: make signoff from a clean checkout, with the grade
=========================================================

A fresh clone of commit 0c425dc, with an empty build folder and no
specification folder beside it, ran ``make signoff`` once from start to end on
this machine (15 cores). The graph builds revisions A to C and the 8533 grade,
checks the released revisions' sign-off inputs against
``runs/released_inputs.txt``, and signs off the grade with its release runs,
checks and own checks. CI ran beside it for part of the time.

Result
------

The graph ended after 4,885 s with 19 of 19 targets passing. Its longest path,
the grade's voxel partition built (194 s), its release run (1,768 s) and the
top's release run (2,744 s), took 4,881 s. CI, a test of the top's clock
spread in the working checkout and other work ran beside it for about an hour,
so the times are those of a shared machine.

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
     - Mean cores
     - Peak memory
     - Result
   * - ``revb-src``
     - 2 s
     - 1.0
     - 0.0 GB
     - passed
   * - ``revc-src``
     - 2 s
     - 0.9
     - 0.0 GB
     - passed
   * - ``build-lane-8533``
     - 120 s
     - 1.8
     - 1.0 GB
     - passed
   * - ``build-voxel-8533``
     - 194 s
     - 1.8
     - 1.4 GB
     - passed
   * - ``build-voxel``
     - 198 s
     - 1.8
     - 1.3 GB
     - passed
   * - ``build-lane``
     - 126 s
     - 1.7
     - 1.0 GB
     - passed
   * - ``revc-voxel``
     - 110 s
     - 1.5
     - 1.2 GB
     - passed
   * - ``revb-lane``
     - 60 s
     - 1.5
     - 0.9 GB
     - passed
   * - ``build-top-8533``
     - 184 s
     - 1.5
     - 1.8 GB
     - passed
   * - ``build-top``
     - 162 s
     - 1.4
     - 1.6 GB
     - passed
   * - ``revb-top``
     - 148 s
     - 0.7
     - 1.2 GB
     - passed
   * - ``revc-top``
     - 118 s
     - 0.7
     - 1.0 GB
     - passed
   * - ``check-released``
     - 100 s
     - 0.6
     - 0.4 GB
     - passed
   * - ``release-lane-8533``
     - 730 s
     - 5.5
     - 5.1 GB
     - passed
   * - ``own-8533``
     - 578 s
     - 1.7
     - 1.5 GB
     - passed
   * - ``checks-8533``
     - 768 s
     - 1.1
     - 3.2 GB
     - passed
   * - ``release-voxel-8533``
     - 1,768 s
     - 5.7
     - 8.1 GB
     - passed
   * - ``release-vms-8533``
     - 2,744 s
     - 6.6
     - 12.7 GB
     - passed
   * - ``ir-8533``
     - 4 s
     - 1.0
     - 0.0 GB
     - passed

``check-released`` passed: every final DEF, netlist and GDS (without its header
dates) and every other input of the seven released sign-off runs hashed as
recorded in run 15, so their verdicts there, the same as run 12's, stand for
this checkout. Their runs are left to ``make signoff-released``. The grade's
DEFs and netlists came out byte for byte as in the working build.

The grade's release runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
   * - ``gemlik_lane_8533``
     - SIGNOFF PASS, 29 passed, record 14 of 14
     - +74.7 ps
     - +11.3 ps
   * - ``gemlik_voxel_8533``
     - SIGNOFF PASS, 29 passed, record 17 of 17
     - +34.3 ps
     - +10.0 ps
   * - ``gemlik_vms_8533``
     - SIGNOFF PASS, 32 passed, levels and record 18 of 18
     - +1.3 ps
     - +3.3 ps

``own-8533`` passed with its three listed misses (flat timing -4.0 ps setup and
-12.2 ps hold, the top's clock spread of 40.1 ps, the voxel partition sized at
59.3%), and ``checks-8533`` passed: both equivalence proofs of the grade with
their fault, the divider's unit bench with its three mutants, the rates at 107
cycles and the hand-off.

Against run 12
--------------

Run 12 took 11,710 s for 25 targets, of which the released revisions' sign-off
runs and own checks were most; on a machine 2.2 to 2.5 times slower the same
graph took 23,481 s. This graph leaves those runs to ``make signoff-released``
and books the sign-off runs by their measured use. Its longest path is the
grade's voxel partition built, its release run, then the top's release run.
At 2.2 to 2.5 times these times, on a machine like the one of release 1.1's
later check, the graph would take about 10,750 to 12,200 s (3.0 to 3.4 h),
inside the five hours asked for. This is an estimate from this run, not a
measurement there. ``make signoff-released`` took 7,555 s for the sign-off
runs and checks and 1,448 s for the own checks of revisions A to C in run 15,
on 9 and 4 cores beside other work.

The builds kept 0.7 to 1.8 cores busy against the 4 that they book, so a
later graph could book them at 2; that was not changed, since it would no
longer be the graph timed here.

The top's scan bench now builds in 75 to 104 s against 508 s here before, and
its time-out is 600 s: the slowest build seen times 2.5 for a slower machine
and twice that again for checks running beside it.
