# Gemlik-VMS

Gemlik-VMS is the voxelization and Morton sort front end of a point cloud
encoder. It reads a frame of lidar points over a 256-bit AXI4 manager port,
quantizes each point to a 48-bit Morton code, sorts the codes by a multi-pass
external merge sort through 32 leaf SRAMs, and sends one averaged voxel per
distinct code, in Morton order, on a 128-bit AXI4-Stream port. It is built in
ASAP7 for 1.0 GHz at the slow corner as four lane partitions, a voxel
partition and a top. Revision B changes two functions in metal alone, and
revision C, on top of it, a third ([eco/README.rst](eco/README.rst)).

<img src="doc/images/top.png" alt="Routed top level" width="480">

**Status: release 1.2 (speed grade 8533) and release 1.1 (revision C),
signed off as stated below.** Revision C
ends the last pass only once every read of it has answered, so that an SLVERR
or DECERR in a beat behind the last voxel ends the frame with ERROR, as the
interface's Frame section asks. Revisions A and B drop such an error and end
the frame with DONE (erratum E1, [doc/interface.rst](doc/interface.rst)): they
are not signed off against that clause, and their sign-off runs are OPEN with
only the erratum rows of `signoff/pending`. One `make signoff` from a clean
checkout of commit 3a76706 (runs/r12_release_1_1.rst, 11,710 s, 25 of 25
targets passed) gave revision C SIGNOFF PASS in whole runs and with
`--release` at the voxel partition and the top, revision A's and revision B's
lanes SIGNOFF PASS, revision A's voxel partition and both earlier tops SIGNOFF
OPEN with the erratum rows (and, at the tops, `levels`) alone, and every own
check passing. Run 15 rebuilt revisions A to C from the committed flow and
judged them again with the same verdicts and figures; `make signoff` now
checks that their inputs hash as in those runs and leaves the runs themselves
to `make signoff-released`. Figures below come from the runs that each names,
and the commit of each is in runs/index.rst.

**Speed grade 8533** runs revision C's function with `clk_core` at 0.9375 ns
(1.0667 GHz) in release 1.1's outlines, pins, straps and feed points, on a new
layout below them ([doc/plan.rst](doc/plan.rst), section Speed grade 8533, and
runs/r14_speed_grade_8533.rst). Its lane and voxel partition give SIGNOFF PASS
in whole runs that recorded their figures (run 14). Its top was rebuilt in run
17, with its delay buffers sized to the mean clock arrival, which closes its
clock spread, and in run 18, whose route stage slows the memory port's read
data in place so that flat timing meets hold at FF; that top gives SIGNOFF
PASS in a whole recorded run (runs/r18_grade_flat_hold.rst). One `make
signoff` from a clean checkout of commit 672a6db gave SIGNOFF PASS with
`--release` at all three levels of the grade, with 19 of 19 targets passing in
4,569 s (run 18). The voxel
partition's utilization misses its own check (59.3% against 58 +- 1% in the
fixed outline), and the workload's merge rate falls to 945 at 107 cycles of
memory latency (run 13), as listed under Open. The grade's RTL, constraints, stage scripts and
configurations are files of their own, so revisions A to C rebuild from the
same inputs, which `make check-released` checks at every `make signoff`.

| Release | Commit | Revisions | Sign-off |
|---|---|---|---|
| 1.0 | ec7e729 | A and B | SIGNOFF PASS with `--release` at every level of both, on the bench of that commit (runs/r09_release.rst); erratum E1 was found after it |
| 1.1 | 45ebb89 (design, layouts and sign-off configurations); signed off from a clean checkout of 3a76706 | C (voxel partition and merged top), with revision B's lane | SIGNOFF PASS in whole runs and with `--release` at the voxel partition and the top, in one clean `make signoff` (runs/r12_release_1_1.rst) |
| 1.2 | 672a6db (design, layouts, sign-off configurations and records of the grade); signed off from a clean checkout of 672a6db | speed grade 8533 at all three levels, beside release 1.1 unchanged | SIGNOFF PASS with `--release` at the lane, the voxel partition and the top, in one clean `make signoff` of 4,569 s with 19 of 19 targets passing (runs/r18_grade_flat_hold.rst); the voxel partition's sizing missed its own check, as listed under Open. An earlier clean run of 0c425dc (run 16) had passed with that commit's top and three listed misses |

## Targets and results

Timing is after extraction, setup at the slow corner (SS) and hold at the fast
corner (FF), with 5% OCV. Each figure names the run that made it: the whole
`signoff run` of each level (recorded in [runs/signoff.csv](runs/signoff.csv)
and [runs/index.rst](runs/index.rst)) or an own check of `make signoff`.
Revision A's figures come from the layouts of commit 853e673 and revision B's
from commit c405982, and revision C's from the runs of
runs/r10_revision_c.rst; the clean runs of runs/r11_clean_signoff.rst
(revisions A and B) and runs/r12_release_1_1.rst (all three, commit 3a76706)
rebuilt those layouts byte for byte in DEF and reproduced the figures.
Figures that rest on the SRAM's typical-only timing and power views are
estimates.

| Target | Specification | Revision A | Revision B | Revision C | Grade 8533 | Run |
|---|---|---|---|---|---|---|
| clk_core setup at SS, 30 ps uncertainty | 1.0 GHz | lane +80.1 ps (estimate, SRAM views), voxel +29.7 ps, top +48.4 ps | lane +80.1 ps, top +48.3 ps | voxel +29.7 ps, top +48.3 ps | 0.9375 ns: lane +74.7 ps (estimate, SRAM views), voxel +34.3 ps, top +11.9 ps | sign-off slack, r07, r08, r10; grade: r14, top r18 |
| clk_core hold at FF, 8 ps uncertainty | positive | lane +11.6 ps, voxel +11.9 ps, top +4.7 ps | lane +11.7 ps, top +4.7 ps | voxel +11.9 ps, top +4.7 ps | lane +11.3 ps, voxel +10.0 ps, top +3.7 ps | sign-off slack; grade: r14, top r18 |
| Flat timing across the hierarchy | met | setup +23.6 ps, hold +5.7 ps, both modes at SS and FF | setup +23.6 ps, hold +5.7 ps | setup +23.6 ps, hold +5.7 ps | setup +12.1 ps, hold +4.0 ps, both modes at SS and FF | `make check-flat`; `make own-revb`, `make own-revc` (r12); grade: `make own-8533`, r18 |
| hclk | 400 MHz, 75 ps setup uncertainty | met | met | met | met | sign-off slack; grade: r14 |
| Modes | functional, scan shift at 100 MHz | both timed at every corner; every chain shifts | both timed; every chain shifts | both timed; every chain shifts | both timed; every chain shifts | sign-off; `make check-scan`, `make own-revb`, `make own-revc`; grade: `make own-8533` |
| Port budgets | memory 550 ps, voxels 400 ps, AHB 1,250 ps | met | met | met | met, the same budgets in ns | sign-off sdc, slack; grade: sign-off sdc, slack |
| Clock trees | 40 ps spread in a level, levels within 40 ps | lane 33.6 ps, voxel 19.8 ps, top 32.4 ps (clk_core) and 31.2 ps (hclk); levels within 19.2 ps | clock nets unchanged; top 32.7 ps and 31.5 ps, levels within 18.8 ps | as revision B | lane 25.8 ps, voxel 37.3 ps, top 27.0 ps (clk_core) and 19.2 ps (hclk); levels within 15.8 ps | `make check-clock-tree`; `make own-revb`, `make own-revc` (r12); grade: `make own-8533`, r18 |
| Outlines | lane 12,720, voxel 14,200, top 83,100 um2 at most | 12,719, 14,196, 83,077 um2 | the same | the same | release 1.1's: 12,719, 14,196, 83,077 um2, with its pins, straps and feed points | sign-off goals; grade: sign-off goals, frozen, rebuilt |
| Utilization | lanes 52%, voxel 58% | sized at 52.5% and 58.4%; 57.7% and 70.1% routed | the same | the same | sized at 52.5% and 59.3% (voxel missed, outline fixed; a Brent-Kung divider sized it at 58.9% and signed off, but the top did not close around it, r17 and r18); 57.8% and 70.9% routed | `make check-utilization`; grade: `make own-8533` |
| Layers | lane M1-M6, voxel M1-M5, top M1-M7 | as specified | as specified | as specified | as specified | sign-off routing; grade: sign-off routing |
| Static IR drop (estimate) | 1.0% in a partition, 1.5% at the top, 2.5% summed | lane 0.62%, voxel 0.09%, top 1.02% VDD and 0.94% VSS; summed 1.63% | lane 0.62%, top 1.02% VDD and 0.94% VSS; summed 1.63% | voxel 0.09%, top 1.02% VDD and 0.94% VSS; summed 1.63% | lane 0.66%, voxel 0.09%, top 1.08% VDD and 1.00% VSS; summed 1.74% | sign-off ir; `make check-ir`, `make ir-revb`, `make ir-revc`; grade: `make ir-8533` |
| SLVT share | at most 28% | lane 7.3%, voxel 2.3%, top 3.9% | the same cells | the same cells | lane 6.1%, voxel 1.5%, top 4.8% | `make check-slvt`; grade: `make own-8533` |
| Idle power | at most 15% of full load | 3.3% (1.27 mW of 38.2 mW, standard cells, TT) | 3.3% (1.273 of 38.236 mW) | 3.3% (1.273 of 38.237 mW) | 3.5% (1.374 of 39.471 mW) | `make check-idle-power`; `make own-revb`, `make own-revc` (r12); grade: `make own-8533`, r18 |
| Spare cells | 2% of cell area, every clock, 30 um reach | lane 2.83%, voxel 2.53%, top 3.81%; worst reach 10.4, 9.3, 27.1 um | 32 gates used in the lane, 13 at the top | 3 more gates in the voxel partition (101 of 104 clusters whole) | lane 2.83%, voxel 2.50%, top 3.73%; worst reach 10.5, 9.3, 26.5 um | `build/*/reports/final_spares.txt`, r08, r10; grade: `build/*_8533/reports/final_spares.txt` |
| Pass 0 rate | 950 beats per 1,000 cycles | 1000 | 1000 | 1000 | 1000; 1000 at 107 cycles of memory latency | bench workload run; grade: bench, r13 |
| Merge rate | 950 entries per 1,000 cycles | 951 on the workload (951 to 969 over 20 scan seeds); 439 on Morton-ordered input | 951 on the workload (goal 951); 662 on Morton-ordered input (goal 640) | as revision B (the same goals) | 951 on the workload and 662 on Morton-ordered input at the bench's 100 cycles; 945 and 640 at 107 cycles (missed) | bench runs, r06; grade: bench, r13 |
| ERROR on writes to read-only or unmapped words | revision B | OKAY, as revision A specifies | ERROR with one wait state on all 1,011 such words | as revision B | ERROR, as revision B; the locked bench's ahb run counts the ERROR answers but does not require them | bench ahb run; grade: bench ahb run |
| ERROR on an error in any R beat (Frame) | every revision | erratum E1: 100 of 174 pass_end cases end DONE | erratum E1, the same 100 cases | all 174 pass_end cases pass | all 174 pass_end cases pass | bench pass_end run, r10; grade: bench pass_end run |
| Cells | about 121,000 | 136,887 placed over all levels (137,042 synthesized), run-former depth 8 | the same | the same | 137,613 over all levels (4 x 22,754, 39,306, 7,291) | sign-off size, levels; grade: sign-off size |
| Mutants | 26 of 30 and 14 of 20 | not judged since erratum E1 (29/30 and 19/20 at 1.0); lane 30/30 and 20/20 with its own bench | lane 30/30 and 20/20 | voxel 29/30 and 19/20, top 29/30 and 19/20 | lane 30/30 and 20/20, voxel 27/30 and 19/20 (the three divider survivors killed by its unit bench), top 29/30 and 19/20 | sign-off mutants; grade: sign-off mutants, `make divider-8533-mutants` |
| Coverage | 90% of lines and branches | not judged since erratum E1 (passed at 1.0) | not judged since erratum E1 | voxel 100% of lines and branches; top passes | lane and voxel 100% of lines and branches, top 99.5% and 98.9% | sign-off coverage; grade: sign-off coverage |

## What is closed and what is open

Closed:

- Full-size RTL of every level, frozen at commit e0eeb3f; revisions B and C
  change it only through the patches of `eco/`. Every testbench run passes on
  revision C's RTL and netlists from random starts.
- Revision A: every level to GDS with no router violation. Its lane gives
  SIGNOFF PASS; its voxel partition and top are OPEN with erratum E1's rows
  alone.
- The clock trees (runs/r07_clock_balance.rst): the lane's SRAMs are clocked
  at the registers' latency, the top's trees are balanced to the partitions'
  register means on global routes and touched up on the extracted wires, and
  flat timing passes.
- The routed ECO stage keeps an edit only when neither slack nor the router's
  count gets worse, and says what it kept in `reports/eco_decision.txt`.
- Own checks, all in `make signoff`: scan shift through every chain, the
  four-state reset check, flat timing, clock trees, utilization, SLVT share,
  spare cells, idle power and the summed IR drop. Each has a bad input that it
  is seen to fail on.
  Revisions B and C get scan shift, SLVT share, flat timing, clock trees and
  idle power on their own netlists, parasitics, views and RTL activity
  (`make own-revb`, `make own-revc`), and the summed IR drop from their own
  sign-off reports (`make ir-revb`, `make ir-revc`); all pass (r12).
- Revision B: both changes in metal alone, proved equal to the patched RTL, no
  difference below M1 in the merged top; its lane gives SIGNOFF PASS and its
  top is OPEN with erratum E1's rows alone (runs/r08_revision_b.rst).
- Revision C (runs/r10_revision_c.rst): the fix in metal alone on revision A's
  voxel partition with three spare gates, proved equal to the patched RTL, no
  difference below M1 at the partition or in the merged top, and the change
  script seen to stop on two bad databases. SIGNOFF PASS in whole runs and
  with `--release` at both changed levels, in one clean `make signoff`
  (runs/r12_release_1_1.rst).
- Erratum E1 is covered by the bench's `pass_end` run: 174 cases of SLVERR
  and DECERR at every pass end, 100 of which fail on revisions A and B and
  none on revision C. The first-voxel latency is stated in the plan (33
  cycles, register by register) and the counts run holds it exactly.
- The four surviving mutants are argued beside their changes in
  [doc/design_review.rst](doc/design_review.rst).
- Release 1.1's clean run (runs/r12_release_1_1.rst): one clean run of commit
  3a76706 went from start to end in 11,710 s with every target passing, built
  every DEF and netlist byte for byte as the incremental build did, and
  reproduced every recorded figure. A later check of release 1.1 on a machine
  2.2 to 2.5 times slower found its verdicts and figures but took 23,481 s and
  failed `check-scan` on the time-out of the top's bench build; the graph and
  the bench were changed for both (runs 16 and 18 state the result beside run 12's).
- Hand-off: `make handoff` builds GDS, LEF, Liberty at SS, TT and FF, the
  netlist, SPEF and the SDC of each mode for every level of the three
  revisions, from a table of revisions and levels, with a manifest
  ([doc/integration.rst](doc/integration.rst)).
- CI (`make test`): lock, design, bench, mutants and coverage at the top on
  revision C and at the lane, the lane through placement with its placed
  check, equivalence of the placed lane, and early checks of every level of
  release 1.1 and of the grade. `.ci/run` in a fresh clone of bec5cf9 with an
  empty HOME passed in 823 s, in a fresh clone of c841a12 in 836 s, and in a
  fresh clone of 672a6db, beside run 18's clean run, in 918 s. An earlier run of 0c425dc, beside the clean run
  of run 16, failed once on the lane's mutant bench with "Text file busy" from
  the sign-off command starting its own script; `make ci-function` run again
  there passed.

- Speed grade 8533 (runs/r14_speed_grade_8533.rst): every level laid out anew
  at 0.9375 ns in release 1.1's outlines, pins, straps and feed points, which
  the grade's sign-off checks (frozen against release 1.1's DEFs, rebuilt feed
  points). The divider's subtract borrows from a Han-Carlson prefix network
  (+178 ps into its remainders, from +23.6 ps at 1.0 ns). The top's memory port
  closed by delaying clock gates ahead of the gate, timing the ports from the
  touched-up trees and taking back spare hold buffers. The grade's RTL is
  proved equal to revision C's register for register, and its netlists to its
  RTL (`make checks-8533`, with a divider fault that each proof fails on); a
  unit bench of the divider kills the three mutants that the locked bench
  leaves. Own checks: scan shift through every chain, the four-state reset
  check, flat timing, clock trees, SLVT share, idle power, spares and the
  summed IR drop pass (runs 17 and 18); the voxel partition's sizing does not.
- Run 18 (runs/r18_grade_flat_hold.rst): the grade top's route stage ends by
  slowing the memory port's read data where they stand, to 10 ps of hold at
  FF: threshold flavours go to RVT and buffers take the kit's hold buffers in
  their own sites (44 cells), since flat timing counts the port from a mean
  arrival 5.8 ps earlier at FF than the top's own. Flat timing passes (hold
  +4.0 ps at FF, setup +12.1 ps) and is no longer a listed miss; the top gives
  SIGNOFF PASS in a whole recorded run (setup +11.9 ps, hold +3.7 ps).
- Run 17 (runs/r17_grade_closure.rst): the grade top's delay buffers are sized
  on the extracted wires to bring each register group to the mean clock
  arrival, so the top's clk_core registers spread over 27.0 ps (was 40.1) and
  its setup slack at sign-off rose to +11.9 ps; the clock tree check passes.
  The flat timing check and the top's ECO stage now read the parasitics before
  the constraints, as sign-off does; revisions A to C keep their flat figures.
- `make signoff` holds the builds of every revision, `check-released` and the
  grade's release runs, checks and own checks; the released revisions' runs are
  in `make signoff-released`, which their unchanged inputs do not call for.
  Run 15 ran those again in this session with the verdicts and figures of run
  12. The top's scan bench is built from the scan paths alone (75 to 104 s
  against 508 s) with a 600 s time-out derived from the slowest build.
- `make handoff-8533` writes the grade's views, and the integration guide says
  what a chip team changes (the views and the clock, nothing in the floorplan).

Open, and weaknesses found:

- The grade's voxel partition is sized at 59.3% in release 1.1's fixed outline
  against 58 +- 1% (its netlist is 1.7% larger, nearly all in the divider's
  Han-Carlson networks). A Brent-Kung borrow network sized it at 58.9% and its
  partition gave SIGNOFF PASS (+18.0/+12.7 ps), but with its views the top's
  tree came out 96 ps later and the top missed its memory port by 17.6 ps; the
  grade keeps the Han-Carlson divider (run 17). Built again in run 18, it gave
  the same figures: the partition's own clock insertion rose by only 15.6 ps,
  while the top's tree builder made the top's tree 74 to 94 ps deeper, whose
  derates take what the port misses: the top's placement follows the
  partitions' views, and the builder clustered it into one more level of
  smaller buffers to every partition pin, the unchanged lanes' too. A top
  tree whose upper levels do not follow placement (not built) is the change
  that would let a smaller partition in. One other divider structure has been
  tried, twice with the same result, so this is not yet a target missed after
  three attempts. Listed miss of `make own-8533`.
- The grade's workload merge rate is 945 at 107 cycles of memory read latency,
  below 950 (runs/r13_latency_8533.rst): refill round trips of starved leaves
  and the group boundaries of the first merge pass. Two refills in flight per
  leaf would lift it; that changes the one-request-per-leaf rule and is only
  proposed. The locked bench, at 100 cycles, reports 951.
- The grade top's hold slack at FF is +3.7 ps, and flat hold +4.0 ps. The
  top's port hold step uses the kit's hold buffers (`HB1xp67`, `HB2xp67`),
  which the flow otherwise keeps out of repair; DRC and LVS of sign-off pass
  with them in.
- The locked bench checks revision B's ERROR answers only by counting them; the
  stricter register-map run of `eco/revb_bench.patch` was not run on the grade.
- Run 12 kept no hashes of its DEFs and netlists, so `runs/released_inputs.txt`
  holds the rebuild of the committed flow of run 15, whose verdicts and
  figures match run 12's. The five-hour bound on a machine 2.2 to 2.5 times
  slower is estimated from run 18's wall time on this machine (4,569 s, so
  about 2.8 to 3.2 h there), not measured there.

- Erratum E1 stays on revisions A and B: a frame whose last pass is its quad
  pass (at most 256 points) and whose last quad is partly filled can end DONE
  after an SLVERR or DECERR on an entry-free beat. The `pass_end` run fails
  there and is a listed miss of `make bench` on those revisions.
- The cell count, 136,887 placed against about 121,000, stays over. The
  run-former depth is at its smallest (8), and the voxel partition holds the
  storage that the plan requires; the plan's count for it is corrected to
  38,500 with that reason. The locked cell limits are ceilings at twice the
  first planned count of each level, and the voxel partition is at 38,327 of
  its 40,000.
- The SRAMs are counted at their Liberty power (about 4.4 mW each on the
  workload) against the specification's 2 mW estimate, so power and IR drop
  are estimates on the safe side. Their timing views are typical only.
- Revisions B and C leave the workload's merge rate at 951: the refill waits
  there come at leaves that hold 10 entries or fewer, below either threshold.
  The workload is 7 cycles from a miss on the slowest of 20 scan seeds. A
  change that would lift it (two refills in flight per leaf) is an RTL and
  specification change, and is only proposed (runs/r06_throughput.rst).
- Surviving mutants: at the top 20 and 94, in the voxel partition 28 and 107.
  94, 28 and 107 change no top output (doc/design_review.rst). 20 changes
  only write payload pins while their valid is low, which AXI leaves
  undefined: a port check that the payloads hold between frames fails on the
  design itself, and the partition clock that the mutant leaves running is
  seen only by own checks, which the mutation check does not run.
- The hand-off checks each top's views and each revision's change against the
  flow's stamps, but a partition's own views are not checked against its own
  database, since the flow records no such stamp.
- The lane's `cut` run starts a pass over a busy lane, which the top never
  does; it tests the lane's own pass-start clearing.
- The top's hold slack at FF is +4.7 ps, against about +12 ps before the
  clock balance, and flat hold is +5.7 ps.
- The approvals that the specification names for the changes of revisions B
  and C are outside the project.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, Verilator and KLayout.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the checks of every landing (CI runs this) |
| `make bench` | every testbench run on the RTL in Verilator |
| `make bench-sim` | every testbench run in the simulator, in four states; `SIM_BENCH_MISSES` lists known misses (`pass_end` on revisions A and B) |
| `make synth` | synthesis of every level |
| `make place` | floorplan and placement of every level |
| `make route gds` | clock trees, routing, the routed ECO stage and GDS of every level |
| `make views-lane views-voxel` | the partitions' LEF and Liberty views, one corner a session |
| `make signoff` | every level of revisions A to C and of the 8533 grade to GDS, the check that the released revisions' sign-off inputs are those of their signed runs (`check-released`), and the grade's release runs, own checks and checks, as a graph within `SIGNOFF_CORES` (14); logs, wall times, processor times and peak memory in `build/signoff_logs` |
| `make signoff-released` | the sign-off runs, own checks and checks of revisions A, B and C, which `make signoff` leaves out while their inputs hash as in their signed runs; logs in `build/signoff_logs_released` |
| `make check-released` | hashes every input of the seven released sign-off runs (a GDS without its header dates) against `runs/released_inputs.txt` |
| `make build-lane-8533 build-voxel-8533 build-top-8533` | the 8533 grade's levels to GDS and views, in `build/*_8533` |
| `make record-8533` | whole sign-off runs of the grade's three levels that record their figures in `runs/signoff.csv` |
| `make own-8533`, `make ir-8533` | the own checks of the grade's routed levels, and its summed IR drop |
| `make latency-8533` | the grade's workload and Morton rates at 100 and 107 cycles of memory read latency (run 13) |
| `make handoff-8533` | the grade's views for chip integration, into `build/handoff_8533` |
| `make revb` | revision B: the patched sources, their synthesis and the metal-only ECO of the lane and the top |
| `make revc` | revision C: the patched sources, the metal-only ECO of the voxel partition and the top's merged GDS |
| `make handoff` | the views of every revision for chip integration, with a manifest, into `build/handoff` |

Make `build/` a link to a folder outside the checkout before your first run,
because the databases are large. Each stage redoes itself when the content of
its inputs changes.

The plan is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the integration guide is
[doc/integration.rst](doc/integration.rst), and the runs are recorded in
[runs/index.rst](runs/index.rst).
