Runs
====

Every run that decided something, in order. Timing is the flow's own at the
slow corner (setup) and the fast corner (hold) unless the row names sign-off,
and every figure that rests on the macros' typical-only views is an estimate.
Area is the placed standard-cell utilization of the core, macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - RTL, LANES 4 and 2
     - synthesis
     - -121 / -65 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 122,247 / 97,372 cells
     - Trial synthesis and the choice of LANES
   * - P1
     - 126,915 cells, LANES 4
     - placement, own trunk tree
     - -533
     - -204,000
     - -299 after 33,791 buffers
     - n/a
     - n/a
     - 65.5%
     - First placement and the clock tree
   * - P2
     - 122,247 cells, LANES 4
     - global route
     - -32.7
     - n/a
     - +4.79
     - 0
     - n/a
     - 68.6%
     - First placement and the clock tree
   * - P3
     - 113,738 cells, LANES 4
     - GDS
     - +2.77
     - 0
     - +8.56
     - 0
     - 0
     - 67.9%
     - Macro clock pins and the first routed layout
