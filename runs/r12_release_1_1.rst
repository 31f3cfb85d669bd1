Run 12: release 1.1 from a clean checkout, and the own checks of revisions B and C
==================================================================================

Own checks of revisions B and C
-------------------------------

Until this run, scan shift, SLVT share, flat timing, the clock tree report,
idle power and the summed IR drop were made on revision A's levels alone.
``mk/checks.mk`` now takes each level's folder, the design description whose
RTL gives the idle activity, and the names of the sign-off runs whose IR
reports are summed; ``make own-revb`` and ``make own-revc`` run the first five
on a revision's own netlists, parasitics and views, and ``make ir-revb`` and
``make ir-revc`` sum its reports. ``make signoff`` runs them in its graph.

Revision B reads its lane and top (``build/revb``) and revision A's voxel
partition; revision C reads revision B's lane and top database, netlist and
SPEF, and its own voxel partition (``build/revc/voxel``). Both run the RTL of
their own patched sources for the activity. Run on commit 3ffd8be with these
make files, in the incremental build, at 2 threads:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision B
     - Revision C
   * - Scan shift (``check-scan``)
     - PASS: lane 8 chains, voxel 8, top 43 (593 s)
     - PASS: lane 8 chains, voxel 8, top 43 (547 s)
   * - SLVT share
     - PASS: lane 7.3%, voxel 2.3%, top 3.9%
     - PASS: lane 7.3%, voxel 2.3%, top 3.9%
   * - Flat timing, func at SS and FF
     - PASS: setup +23.6 ps, hold +5.7 ps
     - PASS: setup +23.6 ps, hold +5.7 ps
   * - Flat timing, shift at SS and FF
     - PASS: setup +630.1 ps, hold +5.7 ps
     - PASS: setup +630.1 ps, hold +5.7 ps
   * - Clock trees (spread at SS)
     - PASS: lane 33.6 ps, voxel 19.8 ps, top 32.7 ps (clk_core) and 31.5
       ps (hclk); partitions' mean arrivals within 18.8 ps
     - PASS: the same figures
   * - Idle power (standard cells, TT)
     - PASS: 1.273 mW of 38.236 mW, 3.3%
     - PASS: 1.273 mW of 38.237 mW, 3.3%
   * - Summed IR drop (estimate)
     - PASS: lane 0.616% + top 1.015% = 1.632% VDD; voxel 1.103% VDD
     - PASS: lane 1.632% VDD; voxel 0.088% + top 1.015% = 1.103% VDD

The top's clock tree figures differ from revision A's (32.4 and 31.2 ps,
levels within 19.2 ps) by the 13 gates and rewired nets of revision B's top
change, which touch no clock net; the tree is otherwise revision A's. Flat
timing, SLVT share and idle power match revision A to the figure shown.

The wiring was seen to fail on a missing level: ``make check-flat`` with
``CHECK_VOXEL`` pointing at a folder with no netlist stopped with
``flat: FAIL build/revc/missing/final.v is missing``. Each check's own bad
inputs are those of revision A's ``check-faults`` and its companions, which
are not run again per revision.

Hand-off of three revisions
---------------------------

``make handoff HANDOFF_JOBS=1 TOOL_THREADS=1`` in the incremental build, on
commit 6c25f6d, added revision C to a hand-off folder that held revisions A
and B: every level's inputs present, each changed level's views and layouts
in agreement with the flow's stamps ("revc/voxel: views and layouts agree",
"revc/top: views and layouts agree"), revision C's top timed in sessions of
one corner each, and a manifest of 81 files (1,464.3 MB) over nine levels, in
64 s. Revisions A's and B's levels were judged unchanged by content and not
built again.

The clean run
-------------

A fresh clone of commit 3a76706, with ``build/`` a link to an empty folder and
no specification folder beside it (so the ``lock`` check is not applicable),
ran ``make signoff`` on this machine (15 cores, ``SIGNOFF_CORES`` 14),
comparing every figure with the committed ``runs/signoff.csv``. It was started
once and not touched until it ended. Wall times from
``build/signoff_logs/times.txt``, in seconds from the start, with the last
verdict line of each sign-off run and the count line of each group of checks
from its log:

.. list-table::
   :header-rows: 1

   * - Target
     - Cores
     - Start
     - End
     - Wall
     - Result
   * - revb-src
     - 1
     - 0
     - 2
     - 2
     - passed
   * - revc-src
     - 1
     - 0
     - 2
     - 2
     - passed
   * - build-lane
     - 4
     - 0
     - 76
     - 76
     - passed
   * - revb-lane
     - 4
     - 76
     - 128
     - 52
     - passed
   * - build-voxel
     - 4
     - 0
     - 138
     - 138
     - passed
   * - revc-voxel
     - 4
     - 138
     - 220
     - 82
     - passed
   * - build-top
     - 4
     - 138
     - 268
     - 130
     - passed
   * - signoff-lane
     - 6
     - 76
     - 624
     - 548
     - SIGNOFF PASS gemlik_lane: 28 passed
   * - revb-top
     - 4
     - 624
     - 696
     - 72
     - passed
   * - signoff-lane-revb
     - 6
     - 696
     - 1110
     - 414
     - SIGNOFF PASS gemlik_lane-revb: 29 passed
   * - revc-top
     - 4
     - 1110
     - 1176
     - 66
     - passed
   * - signoff-voxel
     - 6
     - 268
     - 1296
     - 1028
     - SIGNOFF OPEN gemlik_voxel (not signed off): 23 passed
   * - checks-revb
     - 4
     - 1110
     - 1410
     - 300
     - passed (6 passed, 0 failed)
   * - checks-revc
     - 4
     - 1176
     - 1500
     - 324
     - passed (7 passed, 0 failed)
   * - own-revb
     - 4
     - 1410
     - 2084
     - 674
     - passed (5 passed, 0 failed)
   * - own-revc
     - 4
     - 1500
     - 2184
     - 684
     - passed (5 passed, 0 failed)
   * - signoff-voxel-revc
     - 6
     - 1296
     - 2402
     - 1106
     - SIGNOFF PASS gemlik_voxel-revc: 29 passed
   * - release-voxel-revc
     - 6
     - 2402
     - 3675
     - 1272
     - SIGNOFF PASS gemlik_voxel-revc: 29 passed
   * - signoff-top
     - 8
     - 2184
     - 4391
     - 2206
     - SIGNOFF OPEN gemlik_vms (not signed off): 26 passed
   * - signoff-own
     - 4
     - 4391
     - 5119
     - 728
     - passed (12 passed, 0 failed)
   * - signoff-vms-revb
     - 8
     - 4391
     - 6763
     - 2372
     - SIGNOFF OPEN gemlik_vms-revb (not signed off): 26 passed
   * - ir-revb
     - 1
     - 6763
     - 6765
     - 2
     - passed
   * - signoff-vms-revc
     - 8
     - 6763
     - 9251
     - 2488
     - SIGNOFF PASS gemlik_vms-revc: 31 passed
   * - release-vms-revc
     - 8
     - 9251
     - 11708
     - 2456
     - SIGNOFF PASS gemlik_vms-revc: 31 passed
   * - ir-revc
     - 1
     - 11708
     - 11710
     - 2
     - passed

The graph ended after 11,710 s (3 h 15 min) with ``25 passed, 0 failed``: every
target exited 0. The verdicts:

- Revision C: SIGNOFF PASS in whole runs and with ``--release`` at the voxel
  partition (29 passed each; ``record`` 17 of 17) and at the top (31 passed
  each; ``record`` 18 of 18), so every recorded figure lies within the
  committed record. Its checks (7 of 7: the revision's build, the bench with
  no listed miss, the voxel synthesis, equivalence and its fault, XOR,
  change-script faults), its own
  checks (5 of 5) and its summed IR drop (1.632% at the lane's VDD, 1.103% at
  the voxel partition's) pass.
- Revision B: the lane SIGNOFF PASS (29 passed); the top SIGNOFF OPEN with
  ``bench``, ``coverage``, ``mutants``, ``gatesim`` (the erratum E1 rows) and
  ``levels`` (revision A's voxel partition is open), as the README states.
  Checks 6 of 6 (``pass_end`` a listed miss of the bench), own checks 5 of 5,
  summed IR drop passes.
- Revision A: the lane SIGNOFF PASS (28 passed); the voxel partition SIGNOFF
  OPEN with the four erratum rows alone; the top SIGNOFF OPEN with those rows
  and ``levels``. The own checks, 12 of 12, pass.

``lock`` is not applicable in every run of the clone, which has no
specification folder beside it; ``signoff lock`` in the working checkout,
which has one, gave LOCK PASS during this run (0 of 3 locked files missing or
changed).

Reproduction
------------

The final DEF of every level of the three revisions (lane, voxel partition,
top, revision B's lane and top, revision C's voxel partition) and the
synthesized netlists of the three levels have the same SHA-256 in the clean
build as in the incremental one. The GDS files have the same size and differ
only inside the date fields of their library and structure header records
(1,590 to 2,120 bytes a file), as a one-off comparison of their records, not
kept, showed. Every figure of the sign-off reports that the README quotes
came out as recorded: setup +80.1, +29.7 and +48.4 ps (revision A's lane,
voxel partition and top), +48.3 ps at revisions B's and C's top, hold +11.6,
+11.9 and +4.7 ps, IR drop 0.617%, 0.088% and 1.016% at VDD.

Wall time
---------

The run took 11,710 s against 5,593 s to the end of revision B in the graph
of run 11, which had no release runs and no own checks of revisions B and C.
Its longest path is revision A's top run (2,206 s), then revision B's (2,372
s), revision C's whole run (2,488 s) and its release run (2,456 s), one after
another. Revision A's top run started at 2,184 s, 888 s after the voxel
partition's run ended, because revision B's and C's checks and own checks had
taken the cores that it needed; commits 7c22ea5 and 0306cdb make those wait
for revision A's top run, which would start it at about 1,300 s. That graph
has not been run from a clean checkout.

CI
--

``.ci/run`` in a fresh clone of commit 0306cdb with an empty HOME passed in
9 min 53 s (``5 passed, 0 failed``: ci-design, ci-function, ci-flow, ci-equiv,
ci-early), and again on commit 3a76c63, with the pictures' make file and
the documents of this record, in 10 min 32 s.
