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
