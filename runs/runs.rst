Runs
====

One row for each run that decided something, at the slow corner (SS) for setup and the fast corner (FF) for hold, against the 689.655 ps core clock. Slack is from the flow's own timer unless the row names the sign-off. Each record (rNN) gives the cause and the fix.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS (FF)
     - overflow
     - router DRC
     - cell area
   * - r01
     - partition, ``LANES`` = 8 and 4
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 57,630 and 49,854 cells
   * - r02
     - partition, ``LANES`` = 8, no setup repair
     - placement
     - -176.8 ps
     - -8,489 ps
     - 
     - 
     - 
     - 
   * - r02
     - partition, ``LANES`` = 4
     - placement
     - +14.2 ps
     - 0
     - 
     - 
     - 
     - 8,369 um² at synthesis
   * - r03
     - top, first placement
     - placement
     - -766 ps
     - 
     - 
     - 
     - 
     - 
   * - r03
     - top, setup repair and placement guides
     - placement
     - +15.8 ps
     - 0
     - +4.7 ps (ideal clocks)
     - 
     - 
     - 59,631 cells
   * - r04
     - partition
     - detailed route, sign-off slack check
     - +22.3 ps
     - 0
     - +5.4 ps
     - none
     - 12
     - 9,441 um²
   * - r05
     - partition, fenced read-modify-write units
     - detailed route, sign-off slack and electrical checks
     - +12.9 ps
     - 0
     - +9.3 ps
     - none
     - 0
     - 60% utilization
   * - r06
     - top, trial past overflow
     - detailed route
     - -350.0 ps
     - -71.5 ns
     - -17.2 ps
     - 5% of the die
     - 21,851
     - 12,727 um²
