Run 17: the grade's own-check misses, worked at their causes
===========================================================

Run 14 left three own checks of the 8533 grade as listed misses: flat timing
(setup -4.0 ps, hold -12.2 ps at the memory port's read data), the top's
``clk_core`` spread (40.1 ps against 40 ps) and the voxel partition's sizing
(59.3% against 58 +- 1%). This record gives what was found and tried for each,
on the grade's levels as built from commit 2780cae and the working files named
below. Flow builds took 2.4 min for the voxel partition and 3.2 to 3.4 min for
the top on 4 threads; flat timing takes 5 to 6 s a corner. Figures of the flow
are the ECO stage's final report at SS (setup) and over both corners (hold).

Flat timing: the check's own order
----------------------------------

``scripts/check_flat_timing.py`` read the constraints before the parasitics.
The port budgets count from the register nearest the mean clock arrival, which
``at_mean_arrival`` picks while the constraints are read, so without wires the
pick fell on a register far from the routed mean: at FF the reference came 290.4
ps early-derated, where the flat mean of the routed trees is about 318 ps, and
at SS 663.0 ps late-derated, 8 ps past it. Sign-off reads the SDC after the
SPEF. With the check in the same order (commit 2780cae), the same build of run
14 reads:

.. list-table::
   :header-rows: 1

   * - Build
     - Setup, func SS
     - Hold, func FF
   * - Grade, run 14, old order
     - -4.0 ps
     - -12.2 ps
   * - Grade, run 14, sign-off's order
     - +3.2 ps
     - -0.7 ps
   * - Revision A, sign-off's order
     - +23.6 ps
     - +5.7 ps
   * - Revisions B and C, sign-off's order
     - +23.6 ps
     - +5.7 ps

The released revisions' worst slacks did not move (their worst paths are
register to register); the shift mode's setup moved by under 4 ps. Their own
checks were not run again as a whole; ``make check-flat`` was run on each of
A, B and C and passed. The check's bad input of ``make check-faults``, the core
clock cut to 700 ps, was timed again in the new order on its own and still fails
(negative setup at SS and FF); ``make check-faults`` as a whole was not run.

The same fault sat in the grade top's ECO stage, which read the SDC before the
routed SPEF: it reported -8.2 ps where sign-off found +1.3 ps. The stage now
reads the SPEF first (``flow/top_8533/eco.tcl``).

Top clock spread: sizing the delay buffers
------------------------------------------

The touch-ups put one buffer on each group of registers more than 15 ps ahead
of the latest group. Read on the routed top, such a buffer, ahead of a clock
gate, took 32 to 42 ps at SS, so the groups ended either up to 15 ps early or
15 to 40 ps late (``clk_core`` groups from 604 to 642 ps around a target of
618 ps), and the latest set the spread. Tried in turn, each on a full top build:

.. list-table::
   :header-rows: 1

   * - Change
     - Flow setup / hold
     - Flat setup / hold
     - clk_core spread
     - Kept
   * - BUFx2 ahead of a gate in place of a buffer sized for the group
     - -1.1 / +4.2 ps
     - +9.7 / -0.2 ps
     - 46.7 ps
     - yes, as part of the next
   * - and touch-up buffers taken back from groups 20 ps past the target
     - -2.4 / +4.3 ps
     - +6.8 / +0.3 ps
     - 55.1 ps
     - no: the groups fell back 14 to 16 ps early
   * - sizing each group's own delay buffers to the mean, at SS
     - +11.1 / +4.7 ps
     - +12.1 / -1.1 ps
     - 27.0 ps (hclk 19.2 ps)
     - yes
   * - the same, sized to the mean at SS and FF together
     - -3.0 / +2.3 ps
     - not run
     - not run
     - no

The size of a delay buffer moves its group by up to about 10 ps each way
(measured: one touch-up buffer's group from 623 to 645 ps over ten BUFx sizes),
at 10 ms a trial. Two rounds brought the groups to 1.1 and 1.5 ps from the mean
on average (largest 10.9 and 12.6 ps). This is the committed flow (d0b0ae0);
the clock tree check passes with the top at 27.0 ps.

Flat hold at FF
---------------

With the sizing, flat timing's only miss is hold at FF on the memory port's
read data into the register slice, -1.1 ps (``r_skid_data``,
``partition_rdata``). The flat mean lies about 10 ps earlier at FF than the
top's own mean, since the partitions' trees scale more between corners than
the top's. Tried on top of the sizing:

.. list-table::
   :header-rows: 1

   * - Change
     - Flow setup / hold
     - Flat hold, FF
     - Why not kept
   * - 3 ps more hold asked of the port's inputs in the flow
     - +5.3 / +2.2 ps
     - -2.0 ps
     - the hold repair stopped on the same endpoints
   * - hold margin 7 ps in place of 5
     - +11.6 / +1.4 ps
     - -4.6 ps
     - the same: ``r_skid_data[136]`` kept +1.4 ps of hold with +82 ps of setup
   * - partition pins aimed 6 ps after the top's mean
     - +12.4 / +2.4 ps
     - -2.5 ps (and -1.1 ps hold at SS)
     - worse at both corners
   * - 7 ps more hold on the port's inputs, and a buffer put ahead of each endpoint left short
     - -63.0 / +5.0 ps
     - not run
     - in the crowded slice each new buffer was legalized mid-wire and took 50 to 90 ps

Flat hold stays a listed miss of ``make own-8533`` at -1.1 ps. What limits it
is the hold repair, which leaves a few endpoints of the slice short although
their setup has room, together with the 10 ps by which the flat reference runs
ahead of the top's at FF.

Voxel sizing: a Brent-Kung borrow network
-----------------------------------------

The grade's netlist of the voxel partition is 110 um2 larger than revision C's,
nearly all of it in the divider's Han-Carlson networks (98 kept nodes in each
of 17 steps). A Brent-Kung network (60 nodes, the borrow out in six levels as
before) was written in ``rtl_8533/voxel_divider.sv`` and judged on the working
tree:

- the divider's bench passed three seeds, the divider and the partition were
  proved equal to revision C's (``make equiv-8533-rtl-divider
  equiv-8533-rtl-voxel``), and the fault patch rewritten for it failed;
- synthesis gave 6,883.0 um2 against 6,934.0 um2: sized at 58.9%, inside the
  target;
- a whole recorded sign-off run of the partition gave SIGNOFF PASS (setup
  +18.0 ps, hold +12.7 ps, mutants 28 of 30; the two survivors match run 14's
  survivors 13 and 2, and the divider's bench killed both);
- but with its views the top's tree came out 96 ps later (register mean 691.5
  ps against 595.3 ps after the tree), and the top missed setup at the memory
  port: -38.6 ps with run 14's flow, -17.6 ps with the sizing above.

The grade keeps the Han-Carlson divider, which the top closes against. The
voxel partition's sizing stays a listed miss at 59.3%: the Brent-Kung network
meets it, and a drop-in top around it is what did not close in this run. Its
record rows were not kept in ``runs/signoff.csv``.

Sign-off of the top
-------------------

A whole recorded run of ``gemlik_vms_8533`` on the committed top (d0b0ae0,
``signoff run --record -j 8``, 2,794 s) passed 31 items and failed ``levels``
alone, so its verdict is SIGNOFF FAIL: the voxel partition's report folder held
the run of the Brent-Kung experiment above, which judged another GDS than the
one that the top merges. ``signoff run --release`` of the voxel partition as
built (the Han-Carlson layout of run 14, byte for byte) and the top's ``levels``
item in a run of its own followed; their results are at the end of this record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 17
   * - Setup slack at SS
     - +1.3 ps
     - +11.9 ps
   * - Hold slack at FF
     - +3.3 ps
     - +2.9 ps
   * - Cell area
     - 2,490.9 um2
     - 2,486.4 um2
   * - Wire length
     - 187,291 um
     - 182,838 um
   * - Power at TT (estimate, SRAM views)
     - 180.3 mW
     - 169.2 mW
   * - Mutants
     - 29 of 30, 19 of 20 (21 and 94 survive)
     - 29 of 30, 19 of 20 (21 and 94 survive)

``make own-8533`` on the new top: six checks passed (scan shift, four-state
reset, SLVT 6.1/1.5/4.8%, clock trees, idle power 3.5%, spares 3.73% at the
top) and flat timing and the voxel partition's sizing failed as listed.
``.ci/run`` in a fresh clone of c841a12 with an empty HOME passed in 836 s (5 of 5 targets).

Not run in this record: a clean ``make signoff`` from a fresh checkout of the
new top, and the top's ``--release`` run. Run 16's clean run is of the top of
commit 0c425dc.

Results of the follow-up runs
-----------------------------

``signoff run --release signoff/gemlik_voxel_8533.toml`` on the Han-Carlson voxel partition as built: SIGNOFF PASS, 30 items passed. The top's ``levels`` item was not run again before the session ended.

The clean run of this record's commit (1c2fcec) and the top's next recorded
run are in run 18 (``runs/r18_grade_flat_hold.rst``): the top's power row
recorded here, 169.17 mW, was counted with the experiment's voxel report and
failed the clean run's ``record`` item against 180.3 mW; run 18 records the
top again.
