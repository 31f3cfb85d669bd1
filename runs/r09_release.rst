Run 9: release runs
===================

Each level of both revisions was judged by ``signoff run --release``, which
runs every check and holds the release bars, on the build made from the
committed files: revision A from commit 853e673, revision B from commit
c405982. The layouts were rebuilt stage by stage as their inputs changed, not
from a clean checkout. ``make signoff-own`` passed its 12 checks on the same
layouts. Excerpts of the reports follow.

Lane partition::

   PASS  slack        36 of 36 items passed, 90 s
   PASS  mutants      2 of 2 items passed, 224 s
   PASS  drc          3 of 3 items passed, 245 s
   PASS  ir           2 of 2 items passed, 250 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS gemlik_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Voxel partition::

   PASS  slack        30 of 30 items passed, 160 s
   PASS  drc          3 of 3 items passed, 401 s
   PASS  mutants      2 of 2 items passed, 423 s
   PASS  ir           2 of 2 items passed, 503 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gemlik_voxel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top::

   PASS  slack        42 of 42 items passed, 82 s
   PASS  mutants      2 of 2 items passed, 722 s
   PASS  ir           2 of 2 items passed, 1086 s
         1.0157 % (at most 1.5), 7.11 mV at u_lane3 (341.307, 49.569)
   PASS  drc          3 of 3 items passed, 1716 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gemlik_vms: 32 passed; not applicable: frozen, antenna

Revision B lane::

   PASS  slack        36 of 36 items passed, 89 s
   PASS  frozen       7 of 7 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 106 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS gemlik_lane-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision B top::

   PASS  slack        42 of 42 items passed, 55 s
   PASS  frozen       7 of 7 items passed, 80 s
   PASS  ir           2 of 2 items passed, 928 s
   PASS  drc          3 of 3 items passed, 1511 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gemlik_vms-revb: 32 passed; not applicable: antenna, rebuilt

Own checks (``make signoff-own``)::

   ir: lane VDD 0.617% + top 1.016% = 1.633% (at most 2.5%)
   power: PASS idle 1.273 mW is 3.3% of full load 38.206 mW, at most 15%
   flat: PASS gemlik_vms, 4 modes and corners, no negative slack
   tree: PASS 3 levels, spread and balance within their limits
   12 passed, 0 failed

Not run: a ``make signoff`` from a clean checkout, which rebuilds every level
before the runs. The own checks were run on revision A's layouts alone.
