Run 11: make signoff from a clean checkout, as a graph
=====================================================

``make signoff`` now runs its targets as a graph within 14 cores
(``scripts/run_checks.py --cores``): the two partitions are built and judged
side by side, the top after both, and each revision's partition run goes
beside a top run, never two top runs at once. Before, it ran every level and
revision one after another; a clean serial run of commit ec7e729 (revisions A
and B) took 4 h 36 min on 15 cores, a figure not recorded in these runs.

The run
-------

A fresh clone of commit dfd7c3a, with ``build/`` a link to an empty folder,
ran ``SIGNOFF_RECORD=1 make signoff`` on this machine (15 cores), so that each
run wrote its figures rather than compared them; the record was then compared
with the committed one. Wall times from ``build/signoff_logs/times.txt``, in
seconds from the start:

.. list-table::
   :header-rows: 1

   * - Target
     - Cores
     - Start
     - End
     - Wall
     - Result
   * - build-lane (synthesis to GDS and views)
     - 4
     - 0
     - 98
     - 98
     - passed
   * - build-voxel
     - 4
     - 0
     - 162
     - 162
     - passed
   * - build-top
     - 4
     - 162
     - 302
     - 140
     - passed
   * - revb-lane, revb-top, revc-voxel, revc-top (ECOs and GDS)
     - 4
     - 98 to 1250
     - 138 to 1338
     - 40, 86, 66, 88
     - passed
   * - signoff-lane
     - 6
     - 98
     - 636
     - 538
     - SIGNOFF PASS
   * - signoff-voxel
     - 6
     - 302
     - 1588
     - 1286
     - SIGNOFF OPEN, erratum E1 rows alone
   * - signoff-voxel-revc
     - 6
     - 1588
     - 2761
     - 1172
     - SIGNOFF PASS
   * - signoff-top
     - 8
     - 1672
     - 3665
     - 1992
     - SIGNOFF OPEN, erratum E1 rows and levels (the voxel partition is open)
   * - signoff-own (12 own checks)
     - 4
     - 3665
     - 4307
     - 642
     - passed
   * - checks-revc
     - 4
     - 1338
     - 1672
     - 334
     - passed
   * - signoff-lane-revb
     - 6
     - 722
     - 1250
     - 528
     - FAIL: size, equiv, gatesim found no ``build/revb/lane/synth.v``
   * - checks-revb
     - 4
     - 1250
     - 1594
     - 344
     - failed: ``bench-revb`` on the pass_end run
   * - signoff-vms-revb
     - 8
     - 3665
     - 5593
     - 1928
     - SIGNOFF FAIL on levels, behind the lane's failure; otherwise OPEN with
       erratum E1 rows

The run was stopped at 5,593 s, as revision C's top started, since its levels
check would read the failed lane report. Two faults of the graph showed:

- The revision B lane's sign-off started before anything had synthesized
  the patched lane; in the serial run the equivalence check had always made it
  first. ``revb-lane``, ``revb-top`` and ``revc-voxel`` now synthesize their
  patched netlists (commit c524531).
- ``bench-revb`` failed on the pass_end run, which fails on revision B by
  erratum E1. ``make bench`` now carries such runs as listed misses
  (``BENCH_MISSES``), and a listed run that passes fails it (commit 1e17e7c).

After both fixes, the clone was brought to commit c524531 and the four targets
behind them ran as a graph of their own within 16 cores (two top runs side by
side), again recording: 2,808 s.

.. list-table::
   :header-rows: 1

   * - Target
     - Wall
     - Result
   * - checks-revb
     - 108
     - passed (bench with pass_end a listed miss, equivalence, XOR, faults)
   * - signoff-lane-revb
     - 364
     - SIGNOFF PASS
   * - signoff-vms-revb
     - 2424
     - SIGNOFF OPEN, erratum E1 rows and levels
   * - signoff-vms-revc
     - 2444
     - SIGNOFF FAIL on faults alone: the revision B fault patch edits
       revision B's sources, which revision C's bench does not read (fixed in
       commit 45ebb89 with revision C's own copy)

Reproduction
------------

Every layout of the clean build is byte for byte the incremental build's: the
final DEF of the lane, the voxel partition and the top, and the synthesized
netlists, have the same SHA-256. The record that the clean runs wrote equals
the committed one in every figure of revisions A and B; it adds the revision
C top's rows, now committed.

Wall time
---------

The graph took 5,593 s to the end of the revision B top, against 4 h 36 min
(16,560 s) for the serial run of revisions A and B. Its longest path is the
voxel partition's build (162 s), the top's build (140 s), then the three top
runs, one after another at about 2,000 s each: about 1 h 45 min for all three
revisions in one run. The repairs above were run in pieces, so no single clean
run of the final commit, from start to end, is recorded here.
