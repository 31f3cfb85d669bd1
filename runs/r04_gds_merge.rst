Run 4: lane sign-off checks and the GDS merge
=============================================

The first sign-off run of the lane's logic, timing, layout and deck checks
(``--only logic,timing,layout,decks``, commit fea9bcb) passed every check but
DRC and LVS::

   FAIL  lvs   gds/cells: 194138 cells differ between the GDS and the database:
               FILLER_101_10 (FILLER_ASAP7_75t_R) is not at its place in the GDS ...
   FAIL  drc   rule/LIG.LISD.S.9A: 55792 of 'Min. vertical spacing between LIG and GATE ...

The GDS merge had read the routed DEF with the technology LEF alone, so the
masters had no size, and every cell in a flipped row was offset by its own
height. The front-end layer violations were overlapping cells. The merge now
reads every cell LEF and keeps the macros empty for the cell libraries to
fill (commit 537d0f6). On the new GDS the lane passed both:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - lvs
     - FAIL, 194,138 cells out of place
     - PASS, 7 of 7 items
   * - drc
     - FAIL, 31 rules
     - PASS, 3 of 3 items (36 of 144 windows)

In the same run the lane passed size, structure, grid, placement, equiv, rtl,
macros, parasitics, electrical, slack (setup +49.3 ps, hold +12.4 ps), crossings,
corners, routing, power (54.9 mW, an estimate, because the SRAM power is only
its stated 2 mW), exceptions, clocks, constrained, sdc and ir. The rtl check
rests on 20,000 random cycles for 111 of 21,662 compare points in the
quantizer's multipliers. The function checks (bench, coverage, mutants,
gatesim) were not run.
