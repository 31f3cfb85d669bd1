Run 14: speed grade 8533, clk_core at 0.9375 ns
===============================================

The 8533 grade lays out revision C's function anew for ``clk_core`` at
0.9375 ns, in release 1.1's outlines, pins, straps and feed points. This record
gives the placed timing of each level, the causes found at the divider and at
the top's memory port and their fixes, the sign-off of the three levels, and
the worst path of each class against release 1.1's, from the same kind of
report.

Placed timing
-------------

Each level was synthesized and placed at 0.9375 ns with scan, clock gates,
OCV and uncertainty in. The figures are the flow's own worst setup slack at SS
(``reports/place_timing.rpt`` and the global route stage's log), against
release 1.1's at 1.0 ns:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1, placed
     - Grade, placed
     - Release 1.1, global routes
     - Grade, global routes
   * - Lane
     - +15.5 ps
     - +27.4 ps
     - +69.7 ps
     - +67.4 ps
   * - Voxel partition
     - +32.0 ps
     - +35.1 ps
     - +23.1 ps
     - +28.4 ps
   * - Top
     - +103.6 ps
     - +84.7 ps
     - +34.0 ps
     - +0.7 ps

Every level was within 5% of the period (47 ps) after placement, so each went
on to routing.

The divider
-----------

Release 1.1's voxel partition had its worst path in ``u_divider``, from stage
5's count to stage 6's remainder: a 25-bit ripple subtract and the select of
the new remainder. At 1.0 ns it had +29.7 ps in sign-off, about -32.8 ps at
0.9375 ns. The grade's divider computes each stage's borrows with a
Han-Carlson parallel prefix network, so the borrow out that drives the select
settles in log depth. The registers and the cycle behaviour are those of
revision C (``make equiv-8533-rtl``). Timed by the router on the routed,
extracted partitions at SS, the worst path into a divider remainder went from
+23.6 ps (revision C at 1.0 ns) to +178.2 ps at 0.9375 ns, and the divider is
no longer among the partition's worst paths.

The top's memory port
---------------------

The top's worst paths are the memory port's read data into the register slice
(``mem_rdata`` to ``u_mem_slice.partition_rdata``), as in release 1.1, where
they had +48.4 ps. The port's internal share falls from 420 ps to 357.5 ps. On
these paths both ends carry the 5% OCV of the top's clock latency of about
620 ps: the input delay counts from the reference register's late arrival and
the capture register takes its early one, which costs about 60 ps at SS. The
minimum input delay of 0 then asks for hold buffers on the same paths at FF.
The first routed top missed setup by 7.3 ps in sign-off with 35 ps of hold
slack to spare at FF on the failing paths. Three causes were found in the
paths and fixed in the grade's top scripts:

- Hold repair at the clock tree stage padded the paths for clock arrivals that
  the balance on the global routes then moved. Taking those buffers out before
  the balance was tried first and left hold at -63.6 ps on the global routes,
  so it was dropped. Instead the route stage now takes out each hold buffer on
  a path that misses setup where the worst hold path through it keeps the hold
  margin at both corners, and routes its nets again.
- The route stage timed the ports against the reference register chosen when
  the constraints were first read, before the touch-ups moved the trees.
  Read again after them, the ports count from the moved mean arrival, as
  sign-off counts them.
- The enable of the W slice's clock gates comes from ``mem_wready``, and the
  gates' clocks arrive about 175 ps before their registers'. The balance now
  delays a group of registers that a clock gate drives alone ahead of its gate,
  so the gate's enable has the later clock too.

With these, the top's sign-off slack came to +1.3 ps setup and +3.3 ps hold
(``--only slack``). A hold margin of 12 ps on the extracted wires, tried to give
flat hold its margin, left setup at -10.2 ps, and 8 ps left it at -0.7 ps.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Cells
   * - ``gemlik_lane_8533``
     - SIGNOFF PASS, 29 passed
     - +74.7 ps
     - +11.3 ps
     - 22,766
   * - ``gemlik_voxel_8533``
     - SIGNOFF PASS, 29 passed
     - +34.3 ps
     - +10.0 ps
     - 39,396
   * - ``gemlik_vms_8533``
     - SIGNOFF PASS, 32 passed
     - +1.3 ps
     - +3.3 ps
     - 7,291

Worst path of each class
------------------------

Release 1.1's figures come from the sign-off reports of revision B's lane,
revision C's voxel partition and revision A's top (whose timing revisions B
and C keep within 0.1 ps), rerun in this session, and from ``make check-flat``
on revision A. The grade's come from its own runs.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 at 1.0 ns
     - Grade at 0.9375 ns
   * - Lane
     - +80.1 ps, ``u_quantizer.partial_low[1][8]`` to ``u_quantizer.above_max[1]``
     - +74.7 ps, port ``cfg_origin_y[6]`` to ``origin_y_reg[6]``
   * - Voxel partition
     - +29.7 ps, ``u_divider.g_stage[5].count[0]`` to ``u_divider.g_stage[6].remainder[2]``
     - +34.3 ps, port ``mem_rdata[106]`` to ``u_r_slice.out_data[109]``
   * - Top
     - +48.4 ps, port ``mem_rid[0]`` to ``u_mem_slice.partition_rid[0]``
     - +1.3 ps, port ``mem_rdata[123]`` to ``u_mem_slice.partition_rdata[123]``
   * - Flat, setup
     - +23.6 ps, ``u_voxel/u_divider.g_stage[6].remainder[2]``
     - -4.0 ps, port ``mem_rdata[4]`` to ``u_mem_slice.partition_rdata[4]`` (missed)
   * - Flat, hold
     - +5.7 ps, ``u_mem_slice.partition_rdata[18]`` (scan input)
     - -12.2 ps, port ``mem_rdata[147]`` to ``u_mem_slice.partition_rdata[147]`` (missed)

What failed or went unchecked
-----------------------------

The whole runs recorded the three levels' figures in ``runs/signoff.csv``;
the grade's ``--release`` runs are those of the clean run in run 16. The top's
whole run was made on a layout whose route stage was later run again from the
same database and scripts. The final DEF differs in bytes (the names of
inserted cells), and ``--only slack`` gave the same +1.322 ps and +3.313 ps on
it. Run again, the route stage gives the same bytes each time.

Three own checks of the grade miss (``make own-8533`` lists them as known
misses):

- Flat timing misses setup by 4.0 ps and hold by 12.2 ps at the memory port's
  read data. Flat timing counts the port from the mean arrival of every
  register, and the partitions' 42,000 registers outweigh the top's 2,300. The
  top's trees are balanced to the partitions' mean latency at SS only, and at
  FF the partitions' registers arrive about 16 ps earlier against the top's,
  so the flat mean at FF lies that much earlier than the top's own. With the
  port's window at 0.9375 ns (357.5 ps of internal share, 60 ps of OCV at SS
  and a hold need at FF on the same paths), no hold margin served both: 12 ps
  left the top's setup at -10.2 ps, 8 ps at -0.7 ps, and 5 ps, kept, passes
  the top with +1.3 ps and leaves flat hold at -12.2 ps. Balancing the trees
  at both corners, or a shorter top tree, is what would close it.
- The top's ``clk_core`` registers spread over 40.1 ps, 0.1 ps past the 40 ps
  target: the latest groups, not the earliest, set it. A touch-up tolerance of
  10 ps in place of 15, tried and not kept, spread them over 44.9 ps, with
  setup +12.4 ps and hold +1.4 ps in sign-off. A touch-up that also takes a
  buffer back from groups past the target is what would close it.
- The voxel partition is sized at 59.3% in release 1.1's outline, past the
  58% target and its 1-point tolerance. The outline is fixed by the drop-in,
  and the grade's netlist is 1.7% larger (the prefix networks and the repairs
  of the shorter period); even revision A's divider at 0.9375 ns gave 6,886.5
  um2, 59.0%.

Not run: a layout of the grade with revision A's ripple divider, and any
timing of the grade at the fast corner beyond sign-off's.
