# Gemlik-VMS

Gemlik-VMS is the voxelization and Morton sort front end of a point cloud
encoder. It reads a frame of lidar points over a 256-bit AXI4 manager port,
quantizes each point to a 48-bit Morton code, sorts the codes by a multi-pass
external merge sort through 32 leaf SRAMs, and sends one averaged voxel per
distinct code, in Morton order, on a 128-bit AXI4-Stream port. It is built in
ASAP7 for 1.0 GHz at the slow corner as four lane partitions, a voxel
partition and a top.

![Routed top level](doc/images/top.png)

**Status: not signed off.** The lane and the voxel partition give SIGNOFF
PASS. The top passes every check but its static IR drop; the open items are
listed below and in [signoff/pending](signoff/pending). RTL freeze is declared at commit e0eeb3f: from there on an RTL change needs a
reason from a report, a review or a failing test.
Revision B is built and proved equal to its patched RTL, but not signed off. This README was brought up to date at commit
bcf2951, and each figure names the run that made it.

## Targets and results

Sign-off runs are the whole `signoff run` of each level on the layouts of
commit c967f0f (lane, voxel) and 201b177 (top), recorded in
[runs/signoff.csv](runs/signoff.csv). Timing is after extraction, setup at the
slow corner (SS) and hold at the fast corner (FF), with 5% OCV. Figures that
rest on the SRAM's typical-only timing and power views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core | 1.0 GHz at SS, 30 ps setup and 8 ps hold uncertainty | setup +49.3 ps lane (estimate, SRAM paths), +29.7 ps voxel, +28.5 ps top; hold +12.4, +11.9, +12.6 ps; flat across the hierarchy -2.5 ps setup (open), +3.7 ps hold | sign-off slack; `make check-flat` |
| hclk | 400 MHz, 75 ps setup uncertainty | met at the top (sign-off slack passes) | sign-off slack |
| Modes | functional, scan shift at 100 MHz | both timed at both corners at every level; every chain shifts | sign-off; `make check-scan` |
| Port budgets | memory 550 ps, voxels 400 ps, AHB 1,250 ps | met | sign-off sdc and slack |
| Top outline | about 2:1, channels at most 12 um | 419.20 x 198.18 um (2.1:1), 10.8 um channels | doc/plan.rst, Partition outlines |
| Utilization | lanes 52%, voxel 58% | sized at 52.5% and 58.4%; 58.2% and 70.1% after routing | `make check-utilization` |
| Layers | lane M1-M6, voxel M1-M5, top M1-M7 | as specified | sign-off routing |
| Static IR drop | 2.5% per rail (1.5% in a partition, 1.0% at the top) | lane 0.55%, voxel 0.09%, top 1.44% VDD, 1.34% VSS; summed 1.98% (estimate) | sign-off ir; `make check-ir` |
| SLVT share | at most 28% | lane 4.5%, voxel 2.3%, top 3.6% | `make check-slvt` |
| Idle power | at most 15% of full-load standard-cell power | 2.9% (1.07 mW idle, 37.0 mW at full load, TT) | `make check-idle-power` |
| Spare cells | 2% of cell area per level, on every clock, 30 um reach | lane 2.80%, voxel 2.53%, top 3.99%; worst distance 10.6, 9.3, 27.1 um | `build/*/reports/final_spares.txt` |
| Pass 0 rate | 950 beats per 1,000 cycles | 1000 | bench run workload |
| Merge rate | 950 entries per 1,000 cycles | 951; 439 on Morton-ordered input, the specified slow case | bench runs workload, morton |
| Cells | about 121,000 | 137,042 synthesized (22,850 a lane, 38,327 voxel, 7,315 top), run-former depth 8, the smallest accepted | sign-off size |
| Mutants | 26 of 30 and 14 of 20 caught | top 29/30 and 19/20, voxel pass, lane 28/30 and 20/20 with its own testbench | sign-off mutants |
| Coverage | 90% of lines and branches | passes at every level | sign-off coverage |

## What is closed and what is open

Closed:

- Full-size RTL of every level, frozen at commit e0eeb3f. Every testbench run
  passes on the RTL and on the netlists from random starts, and in the
  simulator's four-state run (`make bench-sim`).
- Synthesis, scan, floorplan, power grid, placement, spare cells, clock trees,
  routing, a routed ECO stage for slew and load, and GDS at every level, with
  no router violation.
- The lane and the voxel partition sign off (SIGNOFF PASS, every check).
- The top passes every logic, timing, layout and deck check but IR.
- Own checks, all in `make signoff`: scan shift through every chain, the
  four-state reset check, utilization, SLVT share, spare cells, idle power and
  the summed IR drop pass; flat timing and the clock tree report run and list
  the misses below. Each has a bad input that it is seen to fail on
  (`make check-faults`, `check-idle-power-fault`, `check-clock-tree-fault`,
  and the four-state check's `[[fault]]` in the top's sign-off).
- CI (`make test`): lock, design, bench, mutants and coverage at the top; the
  lane through placement with its placed check; equivalence of the placed
  lane; early checks of every level.

Open:

- The top's static IR drop is 1.44% on VDD and 1.34% on VSS against its
  1.0% share (sign-off run of commit 201b177). With the lane's own 0.55% the
  drop sums to 1.98%, within the specification's 2.5% per rail, but the top
  does not sign off. Sign-off draws each lane's 54.4 mW from the middle of
  its pins, and 50.8 mW of it is the lane's eight SRAMs: the kit's Liberty
  power of each plus the 2 mW that the locked limit adds, about 6.4 mW an
  SRAM against the specification's 2 mW. The drop rests on an assumed chip
  grid: M8 straps of each rail at most 10.8 um apart over the block
  (doc/integration.rst). Listed in signoff/pending.
- Flat timing (own check, `make check-flat`): -2.5 ps of setup (TNS -4.2 ps)
  in functional mode at SS on memory read data inputs into the top's register
  slice. Flat timing counts their input delay from the mean clock arrival of
  the whole hierarchy, and the top's slice registers are clocked 126 ps before
  it; the top alone meets with +28.5 ps. Listed in signoff/pending.
- Clock tree spread (own check, `make check-clock-tree`): inside the lane the
  SRAM clock pins sit about 70 ps after the registers (spread 92.4 ps), and
  the top's clk_core registers spread by 75.4 ps, against the 40 ps that the
  trees are built to. The levels' mean arrivals lie within 30.0 ps of each
  other, inside the 40 ps port budget. Timing meets at every level and flat.
- Cells: 137,042 synthesized against about 121,000. The voxel partition is
  92% over its planned 20,000 cells with the storage that the plan requires,
  and the run-former depth is already at its smallest accepted value (8).
  The locked `cells` limits (46,000, 40,000 and 18,000) are twice the
  specification's counts, so they bind nothing.
- The partitions' design descriptions still list the top bench's earlier
  runs (without `wide`, and slverr and decerr without their memory options);
  the top's description has the current eleven. The partitions signed off
  with their lists.
- The lane's mutant bar is met with its own testbench
  (`tb/gemlik_lane_tb.sv`, an `[[extra_bench]]`). Through the top bench alone
  the lane's draw is 25 of 30, which would not meet the bar at a release;
  four of the five survivors change no port of the top.
- Revision B (eco/README.rst) is built but not signed off. Its ECO netlists
  are proved equal to the patched RTL (`make equiv-revb`), the layout XOR shows
  no difference below M1 and no cell added, moved or resized (`make
  xor-revb`), and the patched bench passes (`make bench-revb`). Sign-off has
  run on it only with `--only` (23 checks passed on each level, `frozen`
  included); no whole run of either revision B configuration has been made.
  The approvals that the specification names for both changes are not the
  project's to give.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, Verilator and KLayout.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the checks of every landing (CI runs this) |
| `make bench` | every testbench run on the RTL in Verilator |
| `make bench-sim` | every testbench run in the simulator, in four states |
| `make synth` | synthesis of every level |
| `make place` | floorplan and placement of every level |
| `make route gds` | clock trees, routing, the routed ECO stage and GDS of every level |
| `make views-lane views-voxel` | the partitions' LEF and Liberty views, one corner a session |
| `make signoff` | every level from a clean checkout to GDS, the sign-off of each level, the own checks, then revision B |
| `make revb` | revision B: the patched sources, their synthesis and the metal-only ECO of the lane and the top |

Make `build/` a link to a folder outside the checkout before your first run,
because the databases are large. Each stage redoes itself when the content of
its inputs changes.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the integration notes are in
[doc/integration.rst](doc/integration.rst), and the runs are recorded in
[runs/index.rst](runs/index.rst).
