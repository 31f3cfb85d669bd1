Run 19: five defects mended, revisions A and B and the grade laid out anew
==========================================================================

Five defects of release 1.2 and of every earlier release lay in the voxel
partition and the top: frames of 2^24 - 3 points and more read one 32-beat
burst across a 4 KB line and never ended, the memory port went on presenting
requests and strobed write beats for up to 3,000 cycles after an error
response, the first merge pass stalled at every group boundary at fan-ins of
16 or less, revisions A and B ended the last pass before its reads had
answered (erratum E1), and the bound from ``rst_core_n`` to its synchronizer
allowed 500 ps more than its written reason. This record gives the tests that
show each, the mends, and the new layouts of revision A, of revision B by its
metal-only change, and of the 8533 grade. Flow builds ran on 4 threads from
an empty build folder; figures of the flow are the ECO stage's final report.

Tests first
-----------

The bench's drain check had allowed six strobed W beats a frame after the
failing response, however late, timed from the beat's handshake. It now
times every W beat from its first offer and allows nothing from the second
cycle after the port takes the failing response (commit 6bbcdfb). New cases,
each seen failing on the RTL before the mend:

.. list-table::
   :header-rows: 1

   * - Case (run it now ends)
     - Before the mend
   * - ARREADY held 400 cycles, SLVERR on pass 1's first R beat (``pass_end``)
     - quad reads with IDs 8, 12 and 16 offered 9, 118 and 227 cycles after
   * - WREADY held 400 cycles, SLVERR on a point beat (``pass_end``)
     - three W beats with WSTRB all ones 390 to 392 cycles after
   * - WREADY held about 3,000 cycles, SLVERR on a point beat (``pass_end``)
     - 2 AWs and 18 strobed W beats 2,986 to 3,003 cycles after
   * - WREADY held, DECERR on B (``pass_end``)
     - three strobed W beats 377 to 379 cycles after
   * - POINT_COUNT 0xFFFFFD to 0xFFFFFF at 0x0E80 (``counts``)
     - first point read of 32 beats across 0x1000, no other point read
   * - pass 1 alone at 1,100, 2,000 and 9,000 points (``workload``)
     - 699, 873 and 687 entries per 1,000 cycles, goal 950
   * - ``slverr``, ``decerr`` under the restored check
     - W beats with strobes offered 2 and 4 cycles after the error

The cases first stood as six runs of their own, which made eighteen; the
sign-off's design check takes twelve at most ("bench/runs: 18 runs (at most
12)"), so they end the three runs named above, which have no memory
plusargs (commit 14710de).

Mends
-----

The read engine's beat count is 23 bits, so 2^22 point beats load whole. The
memory slice of the top stops the port from the failing response that its
pins take: no new AR or AW, WSTRB zero on every later W beat, the queued
requests dropped and answered toward the partition with the stored code, and
W beats only behind their own AW. The read engine takes an error beat at
once. Pass 1 walks its quad reads ahead of the merge; with a fan-in of 16 or
less its odd groups take leaves 4 to 7 (IDs 16 to 28), so two groups in
flight share no leaf and no ID. A version that kept one set of leaves reached
826 and 814 at fan-in 12, since each ID then carries one quad per round trip.
Every revision's last pass waits for its reads. ``make bench``: all 12 runs
pass.

.. list-table::
   :header-rows: 1

   * - Pass 1, entries per 1,000 cycles
     - 1,100 points
     - 2,000 points
     - 9,000 points
   * - before
     - 699
     - 873
     - 687
   * - after
     - 983
     - 986
     - 980

The reset bound
---------------

The bound from ``rst_core_n`` was first written as the port budget plus 300
ps plus the mean clock arrival, as a number read with the constraints. The
flow reads the constraints before the arrival settles, so the bound came out
250 ps tight in its stages: revision A's top (old RTL) missed by 35.8 ps at
the flow's end, where the old bound gave +43.9 ps. With the bound at 500 ps
counted with clock latency, from the mean clock arrival to the
synchronizer's own, the same build ended at -13.3 ps (one endpoint) and the
reset path had 155 ps of slack. The flow's slack at the top varies by tens of
ps with any change to the timing graph, since placement is timing-driven.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis cells
     - Setup (flow)
     - Hold (flow)
     - Utilization, sized
   * - voxel, revision A
     - 38,419
     - +25.6 ps
     - +11.1 ps
     - 58.7%
   * - top, revision A
     - 7,379
     - +30.6 ps
     - +4.5 ps
     -
   * - voxel, grade
     - 39,927
     - +13.2 ps
     - +10.9 ps
     - 59.7% (target 58 +- 1%)
   * - top, grade
     - 7,330
     - +10.7 ps
     - +5.4 ps
     -

Four builds did not stand as first made:

- Revision A's voxel partition, sized anew at 58%, came out at 14,262 um2,
  and its whole run failed ``goals`` (die_area_um2 14262, at most 14200): the
  outline joined the limits at RTL freeze. Its core now stays at release
  1.1's 1,633 sites by 574 rows, as the grade's does, sized at 58.7%.
- Revision A's top on that partition had hold -3.9 ps at FF on eight read
  data paths of the memory port, which hold repair left under its margin
  (RSZ-0064). Its route stage now ends with the grade's step that slows those
  paths' cells in place to 10 ps of hold at FF (104 endpoints, 121 cells; then
  82 and 90 on the final build), moved to ``flow/common/port_hold.tcl``.
- That top's ``clk_core`` registers then spread over 43.2 ps (limit 40). Its
  route stage now sizes each group's delay buffers to the mean arrival, as the
  grade's has since run 17 (``flow/common/delay_sizing.tcl``): 34.6 ps. Its
  whole run then failed ``clocks``: slew 67.7 ps at TT (at most 60) at
  ``spare_3_3_flop_clk_core_14/CLK`` and two more pins, behind a BUFx2
  touch-up buffer that the sizing had kept (108.5 ps at SS). The sizing now
  takes a size only if the group's clock slew stays within 90 ps at SS (about
  1.6 times the TT figure on these nets): worst register clock pin 89.3 ps at
  SS, and the clocks check passes. The price is three spare flops whose
  strengthened buffers arrive 16 ps before every other register, so the
  spread is 48.9 ps, a listed miss (33 ps without them). The grade's top,
  laid out again with the same rule, spreads over 27.5 ps.
- The grade's voxel partition missed setup at sign-off by 0.8 ps, from
  ``mem_awready`` to the write slice's clock gate, a path the flow read at
  +3.5 ps. Its ECO stage now gives input port buffers on paths with under
  10 ps of setup their SLVT flavour in place (one buffer; flow +13.2 ps), and
  the grade's top was laid out again on its views.

The lanes are unchanged: revision A's lane rebuilt with every one of its 48
sign-off inputs hashing as in run 15. Revision B's top change stopped on the
new top, because repair had put a slew buffer between the AND5 that decodes
a valid write and the AO32 of ``data_write`` ("net8150 is not driven by an
AND5"); the script now walks back through buffers there, and the change
takes 13 spare gates as before.

Own checks
----------

Revision A: scan shift, four-state reset, SLVT (7.3%, 2.2%, 4.6%), flat
timing (setup +25.6 ps at SS, hold +4.5 ps at FF), utilization, spares, idle
power (3.2%) and the clock trees (lane 33.6 ps, voxel 20.6 ps, top 34.6 ps
and 20.7 ps) pass. Its top's clock spread of 48.9 ps
is the listed miss above, and revision B's top, on the same tree, reads 48.0
ps; revision B's other own checks pass (flat timing +25.6 ps and +4.6 ps, idle
3.2%). The grade: scan shift, four-state reset, SLVT (6.1%, 3.5%, 4.7%), flat
timing (setup +13.2 ps at SS, hold +5.4 ps at FF), clock trees (25.8, 20.6,
27.5 and 17.6 ps, levels within 13.6 ps), idle power (3.8%) and spares pass;
its voxel partition's sizing at 59.7% is the listed miss.

Sign-off
--------

Whole recorded runs, one at a time, on the working build (``signoff run
--record``):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Note
   * - lane, revision A
     - SIGNOFF PASS, 28 items
     - +80.1 ps (estimate, SRAM views)
     - +11.6 ps
     - inputs as in run 15
   * - voxel, revision A
     - SIGNOFF PASS, 27 items
     - +33.3 ps
     - +11.5 ps
     - mutants 30/30 and 19/20 (103 survives), coverage 100%
   * - top, revision A
     - SIGNOFF PASS, 31 items
     - +31.6 ps
     - +3.3 ps
     - 172.86 mW, IR 1.02%, mutants 29/30 and 19/20 (20 and 94)
   * - lane, grade
     - SIGNOFF PASS, 29 items
     - +74.7 ps (estimate, SRAM views)
     - +11.3 ps
     - as run 14
   * - voxel, grade
     - SIGNOFF PASS, 29 items
     - +9.2 ps
     - +9.6 ps
     - frozen against revision A's DEF; mutants 27/30 (divider's 2, 14, 22, killed by its unit bench) and 19/20
   * - top, grade
     - SIGNOFF PASS, 32 items
     - +12.4 ps
     - +4.9 ps
     - 184.60 mW, IR 1.08% (summed 1.74%), mutants 29/30 and 19/20 (21 and 94)
   * - lane, revision B
     - SIGNOFF PASS, 29 items
     - +80.1 ps (estimate, SRAM views)
     - +11.7 ps
     - mutants 30/30 and 20/20
   * - top, revision B
     - SIGNOFF PASS, 31 items
     - +32.7 ps
     - +3.3 ps
     - 172.78 mW, IR 1.02% (summed 1.63%), mutants 29/30 and 19/20 (20 and 94)

Failed runs before these: revision A's voxel partition on ``goals`` (die
area 14,262 um2), revision A's top on ``clocks`` (clock slew 67.7 ps at TT),
and the grade's voxel partition on ``slack`` (-0.8 ps), each stopped or
finished and then mended as above. Sign-off excerpts:

.. code-block:: text

   SIGNOFF PASS gemlik_voxel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gemlik_vms: 31 passed; not applicable: frozen, antenna, record
   fail setup/func/SS: -0.000775 ns (at least 0), mem_awready to u_aw_slice.clockgate$_1/ENA
   fail slew/func/TT: 67.687 ps (at most 60), spare_3_3_flop_clk_core_14/CLK; 3 of 2348 pins over
   SIGNOFF PASS gemlik_voxel_8533: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS gemlik_vms_8533: 32 passed; not applicable: antenna, record
   SIGNOFF PASS gemlik_vms-revb: 31 passed; not applicable: antenna, rebuilt, record

Not run
-------

No clean ``make signoff`` of this tree was run, and ``make handoff`` (revisions
A and B) was not run; the grade's hand-off ran inside ``make checks-8533``.
The bench of the old RTL with the folded cases was not run, since the banked
pass 1 changes the quad IDs that every run checks; the six separate runs of
commit 6bbcdfb are the evidence that each case fails before the mends. No
test reaches mutant 103. The grade's rates at 107 cycles were measured, but
the bound of a clean run on a slower machine was not.

