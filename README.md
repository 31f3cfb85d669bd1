# Gemlik-VMS

Gemlik-VMS is the voxelization and Morton sort front end of a point cloud
encoder. It reads a frame of lidar points over a 256-bit AXI4 manager port,
quantizes each point to a 48-bit Morton code, sorts the codes by a multi-pass
external merge sort through 32 leaf SRAMs, and sends one averaged voxel per
distinct code, in Morton order, on a 128-bit AXI4-Stream port. It is built in
ASAP7 for 1.0 GHz at the slow corner as four lane partitions, a voxel
partition and a top.

![Routed top level](doc/images/top.png)

**Status: not signed off.** No level has a SIGNOFF PASS yet. The open items
are listed below. Figures are from the commits named in each row; the README
was last brought up to date at commit e02da01.

## Targets and results

Figures come from the commit and run named in each row. Timing is after
extraction, setup at the slow corner (SS) and hold at the fast corner (FF).
Figures that rest on the SRAM's typical-only view are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core | 1.0 GHz at SS, 30 ps setup and 8 ps hold uncertainty | lane +41.7 ps, voxel +18.9 ps, top +17.3 ps setup; hold +12.8, +12.4, +12.7 ps | routed flow, commit fea9bcb |
| hclk | 400 MHz, 75 ps setup uncertainty | top +331 ps | routed flow, commit fea9bcb |
| Top outline | about 2:1, channels at most 12 um | see doc/plan.rst | floorplan |
| Utilization | lanes 52%, voxel 58% | lane 53.6%, voxel 60.3% placed | placed check |
| Layers | lane M1-M6, voxel M1-M5, top M1-M7 | as specified | routed flow |
| Spare cells | 2% of cell area per level and clock, 30 um | lane 2.80%, voxel 2.37%, top 4.11%; worst distance 10.6, 9.5, 24.0 um | routed flow, commit fea9bcb |
| Pass 0 rate | 950 beats per 1,000 cycles | 1000 | bench run workload, commit d93d404 |
| Merge rate | 950 entries per 1,000 cycles | 951; 439 on Morton-ordered input, the specified slow case | bench run workload, commit d93d404 |
| Cells | about 121,000 placed | 137,000 synthesized (22,858 per lane, 38,240 voxel, 7,327 top) | runs/r01_sizing.rst, voxel at commit d93d404 |
| Static IR drop | 2.5% per rail | not yet measured | |
| SLVT share | at most 28% | lane 4.5%, voxel 3.2%, top 5.5% | own check on the routed netlists, commit fea9bcb layouts |
| Idle power | at most 15% of full load | not yet measured | |

## What is closed and what is open

Closed:

- Full-size RTL of every level, run-former depth 8, clock gates inferred.
- Every testbench run passes on the RTL, in the sign-off's own bench check.
- Synthesis, and equivalence of the lane and voxel netlists with the RTL.
- Placement, clock trees, routing and GDS of every level with no router
  violation. On the lane (commit fea9bcb layout, GDS of commit 537d0f6) every
  logic, timing, layout and deck check of the sign-off passes.
- Own checks: scan shift through every chain of every level, flat timing
  across the hierarchy (setup and hold positive in both modes at both
  corners, hold +1.4 ps at the fast corner), SLVT share.

Open:

- The layouts predate the last RTL change (commit d93d404, refill queues in
  the voxel partition), so the voxel partition and the top must be rebuilt,
  and the sign-off's rtl check fails on the old voxel layout.
- Mutants and coverage are not in CI yet, and have not been run.
- The whole sign-off has not run on any level, so gatesim, power at the top,
  the top's IR drop and the levels check are unmeasured.
- Own checks not yet written: the four-state simulation, idle power against
  full load, and a clock skew report. The summed IR check waits for the
  sign-off reports.
- The voxel partition is 91% over its planned 20,000 cells with the storage
  that the plan requires. The locked limits state planned sizes of 46,000,
  40,000 and 18,000 cells, twice the specification's counts.
- Revision B (metal-only ECO) is not started.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, Verilator and KLayout.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the checks of every landing (CI runs this) |
| `make bench` | every testbench run on the RTL |
| `make synth` | synthesis of every level |
| `make place` | floorplan and placement of every level |
| `make route gds` | clock trees, routing and GDS of every level |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off |

Make `build/` a link to a folder outside the checkout before your first run,
because the databases are large.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the runs are recorded in
[runs/index.rst](runs/index.rst).
