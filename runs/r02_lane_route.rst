Run 2: first lane route, router violations at the SRAM pin edges
=================================================================

The first full lane run (netlist at run-former depth 16, before clock gates
were inferred) met timing through the clock tree and global route, but the
detailed router stopped with violations after five rounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - Router violations
   * - clock tree
     - +30.7
     - +8.2
     -
     -
   * - global route
     - +18.5
     - +8.4
     - 0
     -
   * - detailed route
     -
     -
     -
     - 1,127

The violations were M4 spacing, end-of-line and corner rules at the pin edges
of the SRAMs of leaves 3, 4 and 6. The router dropped V4 vias onto the SRAM
pins, and their M4 patches reached into the macro beside its M4 supply bars.
An M5 routing blockage strip now runs along each SRAM pin edge in the lane
floorplan, so the router leaves the pins on M4 first. The next run (run 3)
routed with no violation.
