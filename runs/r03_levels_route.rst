Run 3: every level to routed GDS
================================

This run took every level from its netlist (run-former depth 8, clock gates
inferred) to a routed database, after four intermediate runs that fixed the
problems listed below. Setup is at SS and hold at FF, after extraction.

.. list-table::
   :header-rows: 1

   * - Level
     - Spare cells
     - Clock latency (ps)
     - Overflow at global route
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Router violations
     - Design area (um2)
   * - lane
     - 2.80%, 58 clusters, 10.6 um worst distance
     - 347 to 368
     - 0
     - +41.7
     - 0
     - +12.8
     - 0
     - 7,106
   * - voxel
     - 2.37%, 84 clusters, 9.5 um
     - 393 to 405
     - 35 tracks
     - +18.9
     - 0
     - +12.4
     - 0
     - 8,258
   * - top
     - 4.11%, 38 clusters, 24.0 um
     - 231 to 663 (balanced to the partitions)
     - 0
     - +17.3
     - 0
     - +12.7
     - 0
     - 65,375 (die)

Problems found and fixed on the way:

- SRAM clock pins had been hung on the nearest clock net, which for leaves 5
  to 7 was a net behind a leaf clock gate. A pin now goes only onto nets grown
  from its own former net, and each SRAM gets a buffer of its own, because the
  leaf nets then broke the 60 ps clock slew limit at the typical corner.
- The floorplan's synchronizer rule kept 197 of the top's configuration hold
  flops off the scan chains. A first synchronizer stage must now also feed
  exactly one flop.
- Sign-off's port buffer and slew checks failed at the top and in the voxel
  partition. Placement now buffers the ports and holds those buffers, spare
  flops take the scan enable of the nearest scan flop, and the global route
  stage runs design repair ahead of timing repair.

The voxel partition's 35 tracks of first-route overflow lie by its west lane
pins, which can use only M4. The detailed router cleared them. Hold repair
added 3,273 buffers in the lane, 6,715 in the voxel partition and 3,280 at the
top, at a 15 ps margin.

The top missed only on the core reset input (-328 ps at SS), whose input
delay counts from the mean register arrival of about 600 ps. The bound now
allows for that arrival (commit 06b5e68).
