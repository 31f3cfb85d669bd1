Run 7: clock balance, flat timing and margins
=============================================

The first whole sign-off (:doc:`r05_first_signoff`) left two own checks
failing on the clock trees. Inside the lane the SRAM clock pins came 70 ps after
the registers, the top's registers spread over 75.4 ps on ``clk_core``, and
flat timing missed setup by 2.5 ps on memory read data into ``u_mem_slice``.
This run found the cause of each, changed the flow and rebuilt every level. The
RTL did not change. Figures are from ``make check-clock-tree`` and
``make check-flat`` on the layouts of commit 98caafa and, for the touch-up that
was kept, of commit f198821, and from the sign-off slack check.

SRAM clock pins in the lane
---------------------------

Each SRAM hangs on the register tree through a buffer of its own, placed
beside its pins. The path to ``rclk`` showed the cause::

   15   30.4   50.3   68.9  277.2 ^ clkbuf_leaf_8__1311_/Y (BUFx12_ASAP7_75t_R)
    2   50.3  199.6  135.4  412.6 ^ g_leaf[0].u_leaf.u_sram.u_macro_clock_buffer/Y (BUFx4_ASAP7_75t_R)

The two clock pins of the SRAM load the buffer with 50 fF (25 fF each in the
Liberty view), and a BUFx4 took 135 ps with a 200 ps edge. The late clock bought
nothing: the SRAM read and write paths had over 440 ps of setup slack, and each
SRAM input carried hold buffers for the offset. The buffer is now a BUFx16f on
the same branch net. Hung one level lower, on a leaf net, the SRAMs came
55 ps late, so the branch stays.

Setup on the quantizer
----------------------

With the new tree the lane's worst setup path moved to the quantizer's
multiplier, from ``scale_reg[9]`` to ``u_quantizer.partial_high[1][20]``, at
+39.8 ps against the first sign-off's +49.3 ps. The repair after global route
worked to a 5 ps margin, so nothing above it was improved. Each level now sets
this margin: 55 ps in the lane and 35 ps at the top. The lane then came out at
+80.1 ps, with 3 um2 more cell area.

The top's trees
---------------

Port budgets at every level, and in flat timing, count from the mean register
arrival. The tree builder balances a partition by the smallest and largest
insertion delay of its timing view, not by its registers' mean, and it left
the top's own registers spread over 75 ps. Each partition now writes the mean
register latency from its clock port with its views (``*_clock.txt``, timed
with the driving cell of its constraints), and the top delays each group of
early sinks, a partition pin or the registers on one clock net, by a buffer
until it is within 5 ps of the latest group.

Four ways of doing this were tried:

.. list-table::
   :header-rows: 1

   * - Balanced on
     - ``clk_core`` spread
     - ``hclk`` spread
     - Levels offset
     - Flat setup, hold
   * - First sign-off (no balance)
     - 75.4
     - 39.9
     - 30.0
     - -2.5, +3.7
   * - Placement estimates, after the tree
     - 66.7
     - 93.8
     - 41.9
     - +23.6, -1.6
   * - Global routes
     - 53.3
     - 40.6
     - 23.4
     - +23.6, +6.3
   * - Global routes, then a touch-up on the extracted wires for groups over
       20 ps early, no hold repair
     - 41.5
     - 32.0
     - 24.7
     - +23.6, -5.9
   * - Global routes, then a touch-up for groups over 15 ps early with each
       buffer amid its group's pins, and hold repaired to 5 ps (kept)
     - 32.4
     - 31.2
     - 19.2
     - +23.6, +5.7

Against extraction, placement estimates put the top's clock groups 30 to 110 ps
late, and global routes 25 to 65 ps late (mean 45 ps, standard deviation 6 ps
over 173 groups). The scatter comes from the long delay chains that the tree
builder puts ahead of the top's registers to match the partitions' insertion
delay. A balance on global routes therefore leaves about 50 ps of spread, and
the touch-up after detailed routing takes it up on the extracted wires. Its
buffers first stood where the router chose, which put the buffer of a partition
pin at the partition's corner, far from the pin, and one partition came 120 ps
late. Placed amid the pins of their group, two rounds balanced every group.
The later capture clocks took hold slack (-3.2 ps), and a hold repair on the
routed layout to 5 ps brought it back to +5.7 ps with setup unchanged. An
earlier try with a 12 ps touch-up and 8 ps of hold margin lost 24.5 ps of flat
setup, so the smaller margin was kept. The touch-up and the repair added 869
cells at the top.

Flat timing
-----------

Flat timing passes in both modes at both corners::

   flat: func_slow              23.6        0.0       27.3        0.0
   flat: func_fast             228.5        0.0        5.7        0.0
   flat: shift_slow            630.6        0.0       27.3        0.0
   flat: shift_fast            845.0        0.0        5.7        0.0
   flat: PASS gemlik_vms, 4 modes and corners, no negative slack

The memory read inputs miss no longer because the top's registers now lie
within 19.2 ps of every partition's mean, where they were 126 ps ahead of the
hierarchy's mean before.

Routed ECO stage
----------------

The routed ECO stage now notes the worst and total negative slack of setup and
hold and the router's violations before its repair, and keeps the repair only
when none of them gets worse and the electrical misses fall. Otherwise the
routed layout stands as the final one. Its decision is in
``build/<level>/reports/eco_decision.txt``. On these layouts no level had a slew
or load miss on the extracted wires, so the stage edited nothing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Lane setup, hold (sign-off slack)
     - +49.3, +12.4
     - +80.1, +11.6
   * - Voxel setup, hold (sign-off slack)
     - +29.7, +11.9
     - +29.7, +11.9
   * - Lane spread, SRAMs against register mean
     - 92.4, +70
     - 33.6, +5.5
   * - Top ``clk_core`` and ``hclk`` spread
     - 75.4, 39.9
     - 32.4, 31.2
   * - Levels' mean arrivals, largest offset
     - 30.0
     - 19.2
   * - Flat setup, hold
     - -2.5, +3.7
     - +23.6, +5.7

The voxel partition was rebuilt through the same stages, with the same spread
(19.8 ps) and slack. Whether its layout came out identical was not checked.
