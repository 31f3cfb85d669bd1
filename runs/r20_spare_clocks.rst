Run 20: the top's spare flop clocks, mutant 103, hand-off and a clean sign-off
==============================================================================

Run 19 left revision A's top with its ``clk_core`` registers spread over 48.9
ps against 40 ps, and revision B's, on the same tree, over 48.0 ps. Three
spare flops (``spare_3_2``, ``spare_3_3`` and ``spare_4_2``, each
``flop_clk_core_14``) shared one leaf net whose pins lie up to 60 um apart.
The touch-up gave that net a ``BUFx2``, which left 108 ps of clock slew at SS,
and the delay buffer sizing, which must keep 90 ps at SS, took a ``BUFx4``
instead. The three flops then arrived 25 ps before the mean, while every
other register lay within 33 ps.

Spare flops
-----------

A spare flop has no function until a change uses it, so it needs only the
clock of the registers around it. After the delay buffer sizing, the top's
route stage now moves each flop of a group of spare flops alone that stands
more than 10 ps from the mean to the clock net of the nearest register group
within 10 ps of the mean, and removes the buffers that then drive nothing. The
moved pins and the nets that lost a load are routed again.

The first build took the nearest group at any clock depth and hung
``spare_3_3_flop_clk_core_14`` 1.0 um away on a group behind ``u_cdc``'s clock
gate. The sign-off's equivalence check then failed on that flop::

   ERROR equiv        5 of 6 items passed, 56 s
           error registers: 1 of 2290 registers' next states are undecided: spare_3_3_flop_clk_core_14

A spare flop behind a clock gate is clocked by a functional enable, which no
change would want. Target groups must now reach the clock port through
buffers alone, and all three flops go to one ungated leaf net, 1.8 to 33.5 um
away. ``signoff run --only equiv`` and ``--only clocks`` then passed on
revision A's top.

.. list-table::
   :header-rows: 1

   * - Revision A's top
     - ``clk_core`` spread
     - Setup (flow)
     - Hold (flow)
   * - run 19
     - 48.9 ps
     - +30.6 ps
     - +4.5 ps
   * - spare flops moved, first build
     - 33.2 ps
     - +30.2 ps
     - +4.7 ps
   * - ungated targets only
     - 33.3 ps
     - +30.0 ps
     - +4.8 ps

Before that, the first try of the step stopped on a buffer that it had
removed, since the routed edit unlocked its cells by handle; it now unlocks
them by name. The route stage had written its database before the failure,
and make took the newer file as built, so the build now deletes the target of
a failed recipe (``.DELETE_ON_ERROR``).

Mutant 103
----------

Mutant 103 of the voxel partition makes ``groups_open`` count down in a cycle
in which a group opens and a root mark pops. A search for a stimulus that
makes the two meet found none: a throwaway probe of ``voxel_refill`` ran the
12 bench runs and about 2,100 more frames of 257 to 11,975 points, with
reordered and slowed memory and a slowed stream, on both RTL trees, and
counted 35,841 opens, 35,811 pops and no meet. The design review's row 103
gives the argument why none can occur. It is argued, not proved, so an
assertion at the end of ``voxel_refill`` now checks in every simulation that
the two never meet. With it, all 12 runs pass in Verilator on both RTL trees
and in the simulator on revision A's. The same assertion one cycle late,
against a mark popped in the cycle before, fails 11 of the 12 runs in both
simulators, so the check is live. Synthesis gives byte-identical netlists of
the voxel partition and the top of revision A and of the grade, so no layout
changes.

Hand-off
--------

``make handoff`` and ``make handoff-fault`` ran on the layouts of commit
0db5588: views of every level of revisions A and B at SS, TT and FF in both
modes, 54 files in the manifest, and each of the three bad inputs stopped the
hand-off as it should.

Clean sign-off
--------------

A first ``make signoff`` in a fresh clone of 0db5588 started revision A's own
checks as soon as the top was built. ``check-ir`` and ``check-faults`` then
failed, because the summed IR drop reads the report of the top's sign-off
run, which had not ended::

   ir: FAIL build/signoff/gemlik_vms/report.json is missing

The other ten own checks passed. The graph now starts ``signoff-own`` after
``signoff-top`` (commit fd15322), and the first run was stopped before its
remaining top runs had ended.

``make signoff`` in a fresh clone of fd15322, with an empty build folder,
ended after 7,766 s with 24 of 24 targets passing. Every layout came out
byte for byte as in the working build (the DEFs of every level of revision A
and of the grade compared by hash), and the layout pictures did not change.

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
     - Mean cores
     - Peak memory
     - Result
   * - builds of revisions A and B and of the grade (9 targets)
     - 4 to 348 s each
     - 0.6 to 1.9
     - up to 2.2 GB
     - passed
   * - ``signoff-lane``, ``signoff-lane-revb``, ``release-lane-8533``
     - 828 to 846 s
     - 5.1
     - 5.0 to 5.1 GB
     - SIGNOFF PASS
   * - ``signoff-voxel``, ``release-voxel-8533``
     - 1,938 and 2,193 s
     - 5.6 and 5.2
     - 7.5 and 7.1 GB
     - SIGNOFF PASS
   * - ``signoff-top``, ``signoff-vms-revb``, ``release-vms-8533``
     - 3,059, 2,931 and 2,564 s
     - 6.2, 6.0 and 6.4
     - 12.4 to 12.8 GB
     - SIGNOFF PASS
   * - ``checks-revb``, ``checks-8533``, ``signoff-own``, ``own-revb``, ``own-8533``
     - 544 to 834 s
     - 1.4 to 1.8
     - 3.2 GB
     - passed (the grade's voxel sizing a listed miss)
   * - ``ir-revb``, ``ir-8533``
     - 6 and 4 s
     - 0.6 and 0.8
     - 0.0 GB
     - passed

The longest path was revision A's voxel partition built (200 s), its run
(1,938 s) and the top's run (3,059 s). The grade's top run was ready at 3,611
s but waited for cores until 5,197 s. Over the whole graph the targets used
96,058 s of processor time, 12.4 cores on average of the 14 booked.

.. code-block:: text

   SIGNOFF PASS gemlik_vms: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS gemlik_vms-revb: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS gemlik_vms_8533: 33 passed; not applicable: antenna
   SIGNOFF PASS gemlik_voxel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   tree: top    clk_core  spread 33.3 ps (at most 40)
   flat: PASS gemlik_vms, 4 modes and corners, no negative slack

.. list-table::
   :header-rows: 1

   * - Top
     - Setup at SS
     - Hold at FF
     - Power
     - ``clk_core`` spread
     - Flat setup and hold
   * - revision A, run 19
     - +31.6 ps
     - +3.3 ps
     - 172.86 mW
     - 48.9 ps
     - +25.6 and +4.6 ps
   * - revision A, run 20
     - +31.2 ps
     - +3.6 ps
     - 172.85 mW
     - 33.3 ps
     - +25.6 and +4.8 ps
   * - revision B, run 19
     - +32.7 ps
     - +3.3 ps
     - 172.78 mW
     - 48.0 ps
     - +25.6 and +4.6 ps
   * - revision B, run 20
     - +31.2 ps
     - +3.6 ps
     - 172.78 mW
     - 33.1 ps
     - +25.6 and +4.8 ps

The lanes, voxel partitions and the grade's top gave run 19's figures again.
The tops' runs of run 20 were not recorded, so runs/signoff.csv keeps run
19's records of them; the runs' record check passed against those within its
2%. ``lock`` passed, since the clone stood beside the specification folder.
CI (``.ci/run`` in another fresh clone of fd15322, empty HOME) passed in 805 s
while the sign-off ran.

At 7,766 s here, a clean ``make signoff`` would take 4.7 to 5.4 h on a
machine 2.2 to 2.5 times slower, which is at or over the five-hour bound. The
estimate is not a measurement there.
