Run 1: first synthesis and the run-former depth
===============================================

The first synthesis of the full RTL, at a run-former depth of 16 and with
every register enable built as a multiplexer, gave these counts:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Area (um2)
     - Planned cells
   * - ``gemlik_lane``
     - 32,214
     - 7,813
     - 6,913
     - 23,000
   * - ``gemlik_voxel``
     - 47,559
     - 13,092
     - 7,129
     - 20,000
   * - ``gemlik_vms`` (own)
     - 9,027
     - 2,260
     - 1,278
     - 9,000

The lane area includes its eight SRAMs (2,202 um2). The voxel partition's
flops are mostly storage that the plan asks for: the four lane FIFOs
(4,160 bits), the divider's sixteen stages (2,450) and the refill scheduler's
fetch table and lane buffers (about 2,500). In ASAP7 a flop with an enable
costs a flop and a 2:1 multiplexer, so the enables alone accounted for roughly
a quarter of the cells.

Two changes followed. Synthesis now infers clock gates for every enable of
16 bits or more, and the run-former depth was measured at 8, 12 and 16 in the
lane:

.. list-table::
   :header-rows: 1

   * - Lane variant
     - Cells
     - Flops
   * - depth 16, no inferred gates
     - 32,214
     - 7,813
   * - depth 12, no inferred gates
     - 30,584
     - 7,299
   * - depth 8, no inferred gates
     - 28,605
     - 6,787
   * - depth 8, gates for enables of 8 bits and more
     - 22,692
     - 6,787
   * - depth 8, gates for enables of 16 bits and more
     - 22,858
     - 6,787

Depth 8 with gates for enables of 16 bits and more is nearest the plan and was
kept, because it needs about 100 fewer gates than the 8-bit threshold for 166
more cells. At that setting the levels synthesize to 22,858 (lane), 32,589
(voxel) and 7,327 (top) cells, 131,348 in all against the planned 121,000.
The voxel partition stays 63% over its planned 20,000 with the function that
the plan gives it, so its count is reported as it stands.

Synthesis met the 1.0 GHz clock by its own layout estimate with 3 ps to spare
at every level. Placed timing of these netlists is in the later runs.
