# Gemlik-VMS

Gemlik-VMS is the voxelization and Morton sort front end of a point cloud
encoder. It reads a frame of lidar points over a 256-bit AXI4 manager port,
quantizes each point to a 48-bit Morton code, sorts the codes by a multi-pass
external merge sort through 32 leaf SRAMs, and sends one averaged voxel per
distinct code, in Morton order, on a 128-bit AXI4-Stream port. It is built in
ASAP7 for 1.0 GHz at the slow corner as four lane partitions, a voxel
partition and a top. Revision B changes two functions in metal alone
([eco/README.rst](eco/README.rst)), and speed grade 8533 runs revision B's
function at 0.9375 ns on a layout of its own.

<img src="doc/images/top.png" alt="Routed top level" width="480">

**Status: signed off at every level of revisions A and B and of the grade in
one clean `make signoff` of commit 484c98d (run 21, 24 of 24 targets passed),
and not released under a new number. The figures below are from that run;
runs/index.rst names every run and its commit.** This tree mends five defects
that every earlier release has (runs/r19_defects_relaid.rst): frames of 2^24 -
3 points and more never ended, the memory port went on presenting requests and
strobed write beats for up to 3,000 cycles after an error response, the first
merge pass missed the merge rate at fan-ins of 16 or less, revisions A and B
ended the last pass before its reads had answered (erratum E1), and the bound
from `rst_core_n` to its synchronizer was wider than its written reason.
Revision A's voxel partition and top, revision B's top change and the grade's
voxel partition and top are laid out anew in release 1.1's outlines, pins,
straps and feed points, and the lanes of all three are as before. In run 20
revision A's top moved three spare flops to an ungated register group's clock,
which brought its clock spread within 40 ps (runs/r20_spare_clocks.rst). Run
21 added frames with gaps between R beats to the bench's boundary run and the
grade's bench to CI, after two faults of the read scheduler had passed CI
(runs/r21_gapped_reads.rst). The RTL, constraints and flow did not change, the
routed layout pictures came out byte for byte as committed, and every figure
below repeated run 20's. The whole sign-off runs of run 21's clean run gave
SIGNOFF PASS at every level of
revision A, revision B and the grade (the grade's with `--release`), and the
own checks pass but for one listed miss, the grade's voxel sizing (59.7%
against 58 +- 1%).

| Release | Commit | Revisions | Sign-off |
|---|---|---|---|
| 1.0 | ec7e729 | A and B | SIGNOFF PASS with `--release` at every level of both, on the bench of that commit (runs/r09_release.rst); erratum E1 was found after it |
| 1.1 | 45ebb89 (design, layouts and sign-off configurations); signed off from a clean checkout of 3a76706 | C (voxel partition and merged top), with revision B's lane | SIGNOFF PASS in whole runs and with `--release` at the voxel partition and the top, in one clean `make signoff` (runs/r12_release_1_1.rst) |
| 1.2 | 672a6db | speed grade 8533 at all three levels, beside release 1.1 unchanged | SIGNOFF PASS with `--release` at the lane, the voxel partition and the top, in one clean `make signoff` of 4,569 s with 19 of 19 targets passing (runs/r18_grade_flat_hold.rst) |

Each of those releases has the five defects above, under their sign-off: the
bench of their commits did not test them. Revision C's change is in revision
A's RTL now; its rules stay in the tree and run at commit 3a76706.

## Targets and results

Timing is after extraction, setup at the slow corner (SS) and hold at the fast
corner (FF), with 5% OCV. Each figure comes from the clean `make signoff` of
commit 484c98d in run 21 (a whole `signoff run` of each level, or an own
check) unless it names another run. Its layouts of the lanes, the voxel
partitions and the grade's top are those of run 19, whose whole runs are
recorded in [runs/signoff.csv](runs/signoff.csv); revision A's and B's tops
changed in run 20, and their runs there are not recorded. Figures that rest on
the SRAM's typical-only timing and power views are estimates.

| Target | Specification | Revision A | Revision B | Grade 8533 | Run |
|---|---|---|---|---|---|
| clk_core setup at SS, 30 ps uncertainty | 1.0 GHz | lane +80.1 ps (estimate, SRAM views), voxel +33.3 ps, top +31.2 ps | lane +80.1 ps, top +31.2 ps | 0.9375 ns: lane +74.7 ps (estimate, SRAM views), voxel +9.2 ps, top +12.4 ps | sign-off slack |
| clk_core hold at FF, 8 ps uncertainty | positive | lane +11.6 ps, voxel +11.5 ps, top +3.6 ps | lane +11.7 ps, top +3.6 ps | lane +11.3 ps, voxel +9.6 ps, top +4.9 ps | sign-off slack |
| Flat timing across the hierarchy | met | setup +25.6 ps, hold +4.8 ps, both modes at SS and FF | setup +25.6 ps, hold +4.8 ps | setup +13.2 ps, hold +5.4 ps, both modes at SS and FF | `make check-flat`, `make own-revb`, `make own-8533` |
| hclk | 400 MHz, 75 ps setup uncertainty | met | met | met | sign-off slack |
| Modes | functional, scan shift at 100 MHz | both timed at every corner; every chain shifts | both timed; every chain shifts | both timed; every chain shifts | sign-off; `make check-scan`, `make own-revb`, `make own-8533` |
| Port budgets | memory 550 ps, voxels 400 ps, AHB 1,250 ps; `rst_core_n` 300 ps past its budget | met | met | met, the same budgets in ns | sign-off sdc, slack |
| Clock trees | 40 ps spread in a level, levels within 40 ps | lane 33.6 ps, voxel 20.6 ps, top 33.3 ps (clk_core) and 23.1 ps (hclk); levels within 21.8 ps | clock nets unchanged; top 33.1 ps and 23.5 ps; levels within 21.9 ps | lane 25.8 ps, voxel 20.6 ps, top 27.5 ps (clk_core) and 17.6 ps (hclk); levels within 13.6 ps | `make check-clock-tree`, `make own-revb`, `make own-8533` |
| Outlines | lane 12,720, voxel 14,200, top 83,100 um2 at most | 12,719, 14,196, 83,077 um2 | the same | the same, with release 1.1's pins, straps and feed points | sign-off goals; grade: also frozen, rebuilt |
| Utilization | lanes 52%, voxel 58% | sized at 52.5% and 58.7% in release 1.1's outlines; 57.7% and 70.7% routed | the same | sized at 52.5% and 59.7% (voxel missed, outline fixed) | `make check-utilization`, `make own-8533` |
| Layers | lane M1-M6, voxel M1-M5, top M1-M7 | as specified | as specified | as specified | sign-off routing |
| Static IR drop (estimate) | 1.0% in a partition, 1.5% at the top, 2.5% summed | lane 0.62%, voxel 0.11%, top 1.02% VDD and 0.94% VSS; summed 1.63% | lane 0.62%, top 1.02% VDD and 0.94% VSS; summed 1.63% | lane 0.66%, voxel 0.12%, top 1.08% VDD and 1.00% VSS; summed 1.74% | sign-off ir; `make check-ir`, `make ir-revb`, `make ir-8533` |
| SLVT share | at most 28% | lane 7.3%, voxel 2.2%, top 4.6% | the same cells | lane 6.1%, voxel 3.5%, top 4.7% | `make check-slvt`, `make own-8533` |
| Idle power | at most 15% of full load | 3.2% (1.237 of 38.492 mW, standard cells, TT) | 3.2% (1.238 of 38.507 mW) | 3.8% (1.495 of 39.519 mW) | `make check-idle-power`, `make own-revb`, `make own-8533` |
| Spare cells | 2% of cell area, every clock, 30 um reach | as planned at every level | 32 gates used in the lane, 13 at the top | as planned at every level | `build/*/reports/final_spares.txt` |
| Pass 0 rate | 950 beats per 1,000 cycles | 1000 | 1000 | 1000 | bench workload run |
| Merge rate | 950 entries per 1,000 cycles in each merge pass | pass 1: 983, 986, 980 (1,100, 2,000, 9,000 points) and 989 (workload); later passes below it in the slow cases of the plan: workload's last pass 917, Morton 282; all merge passes of the workload together 951 | pass 1 as revision A; all merge passes 951 on the workload, 662 on Morton-ordered input | as revision B at the bench's 100 cycles | bench workload and morton runs |
| Memory port after an error | no new AR or AW, WSTRB zero (Frame) | within two cycles of the failing response, held ARREADY and WREADY included | as revision A | as revision A | bench `pass_end`, `slverr`, `decerr` |
| Point counts | 1 to 2^24 - 1 | 2^24 - 3 to 2^24 - 1 read in bursts of at most 16 beats | as revision A | as revision A | bench `counts` |
| ERROR on writes to read-only or unmapped words | revision B | OKAY, as revision A specifies | ERROR with one wait state on all 1,011 such words | ERROR, as revision B | bench ahb run, `make bench-revb` |
| ERROR on an error in any R beat (Frame) | every revision | all 174 pass_end cases pass | the same | the same | bench pass_end run |
| Cells | about 121,000 | 137,043 over all levels, buffers and ties aside (4 x 22,835, 38,329, 7,374), run-former depth 8 | the same | 138,178 over all levels (4 x 22,754, 39,837, 7,325) | sign-off size |
| Mutants | 26 of 30 and 14 of 20 | lane 30/30 and 20/20, voxel 30/30 and 19/20, top 29/30 and 19/20 | lane 30/30 and 20/20, top 29/30 and 19/20 | lane 30/30 and 20/20, voxel 27/30 and 19/20 (the three divider survivors killed by its unit bench), top 29/30 and 19/20 | sign-off mutants |
| Coverage | 90% of lines and branches | lane 100% and 100%, voxel 100% and 100%, top 99.6% and 99.0% | lane 100% and 100%, top 99.7% and 99.1% | lane and voxel 100% and 100%, top 99.7% and 99.1% | sign-off coverage |

## What is closed and what is open

Closed:

- Full-size RTL of every level; revision B changes it only through the
  patches of `eco/`, and the grade's own files are its package, AHB
  subordinate (revision B's), divider and read scheduler. Every testbench run
  passes on the RTL of revisions A and B and of the grade (12 runs).
- The five defects of run 19, each with a case of the project's bench that
  fails on the RTL before the mend and passes after it: the largest point
  counts (end of `counts`), the error drain with ARREADY or WREADY held around
  an SLVERR on R or a DECERR on B (end of `pass_end`, and `slverr` and
  `decerr` under the restored check), the first merge pass at fan-ins of 12
  and 16 (end of `workload`: 983, 986 and 980 entries per 1,000 cycles) and
  the end of the last pass (`pass_end`, 174 cases). The memory port stops
  within two cycles of the failing response (the interface's Frame section).
  The reset bound is the port budget plus 300 ps in both modes of both tops.
- Two faults of the read scheduler that passed CI at commit 2c52f9b
  ([doc/design_review.rst](doc/design_review.rst), Faults found outside the
  draw): a pass 1 walk that no longer waits at a group's last quad for that
  quad's earlier read, which no run reached while the memory model gave an R
  beat in every cycle, and leaf fetching bits that follow the leaf last
  picked, which hang the grade's bench but which CI never ran there. The boundary run
  now ends with a frame at fan-in 12 and one at fan-in 20 that take R beats in
  about half the cycles, CI runs the grade's bench, and both faults are
  entries of the grade's faults check, which caught both.
- The clock trees (runs/r07_clock_balance.rst, r17): the lane's SRAMs are
  clocked at the registers' latency, the tops' trees are balanced to the
  partitions' register means on global routes, touched up on the extracted
  wires and their delay buffers sized to the mean arrival. At revision A's
  top, a group of spare flops alone that stays more than 10 ps from the mean
  is hung on the nearest ungated register group (runs/r20_spare_clocks.rst).
- The routed ECO stage keeps an edit only when neither slack nor the router's
  count gets worse, and says what it kept in `reports/eco_decision.txt`. The
  tops' route stages slow the memory port's read data in place to 10 ps of
  hold at FF, and the grade's voxel partition gives port buffers of paths
  near their setup limit the SLVT flavour in place.
- Own checks, all in `make signoff`: scan shift through every chain, the
  four-state reset check, flat timing, clock trees, utilization, SLVT share,
  spare cells, idle power and the summed IR drop. Each has a bad input that it
  is seen to fail on.
- Revision B: both changes in metal alone on revision A's new layout, proved
  equal to the patched RTL, no difference below M1 in the merged top, both bad
  inputs stopping their checks (`make checks-revb`).
- CI (`make test`): lock, design, bench, mutants and coverage at the top and
  at the lane, lock, design and bench on the grade's RTL, the lane through
  placement with its placed check, equivalence of the placed lane, and early
  checks of every level of revision A and of the grade. `.ci/run` in a fresh
  clone of 484c98d with an empty HOME passed in 855 s (run 21).
- Hand-off: `make handoff` builds GDS, LEF, Liberty at SS, TT and FF, the
  netlist, SPEF and the SDC of each mode for every level of revisions A and
  B, from a table of revisions and levels, with a manifest, and `make
  handoff-8533` the grade's ([doc/integration.rst](doc/integration.rst)).
  `make handoff` and `make handoff-fault` ran on the layouts of 0db5588 (run
  20), and the grade's hand-off runs inside `make checks-8533`.

Open, and weaknesses found:

- Revisions A and B are signed off in whole runs of `make signoff`, not with
  `--release`, and their tops' runs of runs 20 and 21 are not recorded in
  runs/signoff.csv, which holds run 19's records of the earlier tops. The
  runs' record check compares their figures with those records, and passed
  within its 2%.
- The grade's voxel partition is sized at 59.7% in release 1.1's fixed outline
  against 58 +- 1% (listed miss of `make own-8533`): its netlist is 4% larger
  than revision A's, nearly all in the divider's Han-Carlson networks, and the
  mends added 0.2%. A Brent-Kung borrow network sized release 1.2's partition
  at 58.9% and signed off, but the top did not close around its views (runs
  17 and 18); a top tree whose upper levels do not follow placement is the
  change proposed for that, and is not built. One other divider structure has
  been tried, so this is not yet a target missed after three attempts.
- The merge figure is counted for each merge pass on its own
  ([doc/plan.rst](doc/plan.rst), Throughput). Pass 1 meets 950 in every frame
  measured; later passes read refills with one request outstanding per leaf,
  so the workload's last pass (19 runs) gives 917 and Morton-ordered input
  282 (design review R1). Two refills in flight per leaf would lift them; that
  changes the one-request-per-leaf rule and is only proposed. At 107 cycles of
  memory latency the grade's workload gives 948 over all its merge passes
  (least of 20 seeds; 945 before the mends) and Morton-ordered input 641
  (`make latency-8533`).
- The cell count, 137,043 over all levels (buffers and ties aside) against
  about 121,000, stays over. The run-former depth is at its smallest (8), and
  the voxel partition holds the storage that the plan requires. The grade's
  voxel partition holds 39,837 cells against 40,000 planned.
- The SRAMs are counted at their Liberty power (about 4.4 mW each on the
  workload) against the specification's 2 mW estimate, so power and IR drop
  are estimates on the safe side. Their timing views are typical only.
- Surviving mutants: at the top 20 and 94 (the grade's 21 and 94, the same
  expressions), in the voxel partition 103, and in the grade's voxel
  partition also the divider's 2, 14 and 22, which the divider's unit bench
  kills. doc/design_review.rst gives each: 20 changes only payload pins that
  AXI leaves undefined, 94 changes no top output, the divider's need more
  points in one voxel than any frame of the bench holds, and 103 acts only in
  a cycle in which a group opens as a root mark pops. The review argues that
  no such cycle occurs, which is not a formal proof; an assertion in
  `voxel_refill` checks it in every simulation, and a probe of 2,100 more
  frames found none (run 20).
- The tops' port hold steps use the kit's hold buffers (`HB1xp67`,
  `HB2xp67`), which the flow otherwise keeps out of repair; DRC and LVS of
  sign-off pass with them in.
- CI runs the bench on revision A's and the grade's RTL. Revision B's patched
  RTL runs its bench only in `make signoff` (`make bench-revb`), so a fault
  in revision B's patches would pass CI.
- The gapped frames of the boundary run are at fan-ins 12 and 20. No frame
  with gaps between R beats has a fan-in of 28, the other fan-in with more
  than one pass 1 group at which the line-333 fault of the design review
  acts.
- The locked bench checks revision B's ERROR answers only by counting them; the
  stricter register-map run of `eco/revb_bench.patch` runs on revision B
  (`make bench-revb`), not on the grade.
- The hand-off checks each top's views and each revision's change against the
  flow's stamps, but a partition's own views are not checked against its own
  database, since the flow records no such stamp.
- A clean `make signoff` took 8,056 s here (run 21; 7,766 s in run 20), so
  4.9 to 5.6 h on a machine 2.2 to 2.5 times slower, at or over the five-hour
  bound. This was estimated, not measured there. The graph kept 12.2 of its 14
  cores busy on average. In each of the three top runs the sign-off's DRC ended
  last, 2,908 to 3,068 s into runs of 3,057 to 3,257 s; the grade's top run
  now also plants the two new faults.
- The lane's `cut` run starts a pass over a busy lane, which the top never
  does; it tests the lane's own pass-start clearing.
- The approvals that the specification names for the changes of revision B
  are outside the project.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, Verilator and KLayout.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the checks of every landing (CI runs this) |
| `make bench` | every testbench run on the RTL in Verilator |
| `make bench-sim` | every testbench run in the simulator, in four states; `SIM_BENCH_MISSES` lists known misses (none) |
| `make synth` | synthesis of every level |
| `make place` | floorplan and placement of every level |
| `make route gds` | clock trees, routing, the routed ECO stage and GDS of every level |
| `make views-lane views-voxel` | the partitions' LEF and Liberty views, one corner a session |
| `make signoff` | every level of revisions A and B and of the 8533 grade to GDS, whole sign-off runs of revisions A and B, the grade's release runs, and the checks and own checks of all three, as a graph within `SIGNOFF_CORES` (14); logs, wall times, processor times and peak memory in `build/signoff_logs` |
| `make build-lane-8533 build-voxel-8533 build-top-8533` | the 8533 grade's levels to GDS and views, in `build/*_8533` |
| `make record-8533` | whole sign-off runs of the grade's three levels that record their figures in `runs/signoff.csv` |
| `make own-8533`, `make ir-8533` | the own checks of the grade's routed levels, and its summed IR drop |
| `make latency-8533` | the grade's workload and Morton rates at 100 and 107 cycles of memory read latency (run 13) |
| `make handoff-8533` | the grade's views for chip integration, into `build/handoff_8533` |
| `make revb` | revision B: the patched sources, their synthesis and the metal-only ECO of the lane and the top |
| `make handoff` | the views of every revision for chip integration, with a manifest, into `build/handoff` |

Make `build/` a link to a folder outside the checkout before your first run,
because the databases are large. Each stage redoes itself when the content of
its inputs changes.

The plan is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the integration guide is
[doc/integration.rst](doc/integration.rst), and the runs are recorded in
[runs/index.rst](runs/index.rst).
