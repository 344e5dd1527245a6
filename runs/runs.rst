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
   * - r07
     - top, readout chain, 12 um west strip
     - global route, two repair rounds
     - -43.2 ps
     - -0.16 ns
     - +2.5 ps
     - 93 edges over adjusted capacity, none over tracks
     - 
     - 
   * - r07
     - top, 24 um west strip (trial)
     - detailed route, extracted
     - -14.8 ps
     - -0.06 ns
     - -4.5 ps
     - none over tracks
     - 0
     - 
   * - r07
     - top, first routed final database (ECO round 1 kept)
     - ECO, extracted
     - -0.55 ps
     - -1.3 ps
     - +5.3 ps
     - none over tracks
     - 0
     - 11,687 um² of cells
   * - r07
     - top, reset bypass of cells, final database (ECO round 2 of 3)
     - ECO, extracted
     - -14.2 ps
     - -146.6 ps
     - +5.4 ps
     - none over tracks
     - 0
     - 11,560 um² of cells

   * - r09
     - top, first rebuild, shift-mode repair and delayed register tree
     - ECO, extracted
     - +4.6 ps
     - 0
     - +6.2 ps
     - none over tracks
     - 0
     - 30 slew faults at partition pins
   * - r09
     - top, second rebuild, partition outputs held to 160 ps
     - ECO round dropped with 78 router faults
     - -13.5 ps
     - -0.30 ns
     - +3.4 ps
     - none over tracks
     - 0
     - 
   * - r09
     - partition, final build, ECO with 5 ps setup margin
     - ECO, extracted
     - +3.7 ps (-2.0 ps read back)
     - 0
     - +9.4 ps
     - none over tracks
     - 0
     - 9,713 um² of cells
   * - r09
     - top, final build, ECO routed again while the count falls
     - ECO, extracted
     - +2.0 ps
     - 0
     - +6.0 ps
     - none over tracks
     - 0
     - 11,491 um² of cells
   * - r10
     - top, rebuild of commit b135616 on a new machine
     - ECO, extracted
     - +4.3 ps
     - 0
     - +4.0 ps
     - none over tracks
     - 0
     - 11,667 um² of cells
   * - r10
     - partition, ECO with the test inputs held for setup
     - ECO, extracted
     - +4.0 ps (the same read back)
     - 0
     - +9.4 ps
     - none over tracks
     - 0
     - 9,714 um² of cells
   * - r10
     - top, M7 straps every 5.4 um
     - ECO, no round kept since hold missed in each
     - -1.3 ps (last round)
     - -1.9 ps
     - -25.4 ps on 132 stream input endpoints
     - none over tracks
     - 0
     - 
   * - r10
     - top, tree stages bounded to 60 um
     - ECO, extracted
     - -85.8 ps
     - -11.5 ns
     - +3.0 ps
     - none over tracks
     - 0
     - 
   * - r10
     - top, final build, stream input held to the spine's mouth
     - ECO, extracted
     - +1.3 ps
     - 0
     - +5.4 ps
     - none over tracks
     - 0
     - 11,872 um² of cells
   * - r11
     - partition, rebuild of commit d630f39 on a new machine
     - ECO, extracted
     - +4.0 ps (sign-off +5.6 ps)
     - 0
     - +9.4 ps (sign-off +9.0 ps)
     - none over tracks
     - 0
     - 9,714 um² of cells
   * - r11
     - top, port buffers ahead of the clock tree (not committed)
     - ECO, extracted
     - -15.7 ps on 8 stream input endpoints
     - -67.2 ps
     - +3.3 ps
     - none over tracks
     - 0
     - 
   * - r11
     - top, build of commit d630f39: port buffers after hold repair, Vt recovery to 27.00% SLVT
     - Vt recovery after the ECO, extracted
     - +2.0 ps (sign-off -0.37 ps on one stream input path)
     - 0
     - +5.4 ps
     - none over tracks
     - 0
     - 11,875 um² of cells
   * - r11
     - top, final build: Vt raise of the paths under 5 ps, then recovery to 27.00% SLVT
     - Vt stage after the ECO, extracted
     - +5.0 ps (sign-off +3.8 ps)
     - 0
     - +5.4 ps (sign-off +5.3 ps)
     - none over tracks
     - 0
     - 11,875 um² of cells
   * - r12
     - top with the partition's scan views, ECO as in run r11
     - ECO (three rounds) and Vt stage, extracted
     - -5.5 ps (one stream input path with 13 hold buffers)
     - -5.5 ps
     - +5.8 ps
     - none over tracks
     - 0
     - 
   * - r12
     - top with the partition's scan views, ECO that takes surplus hold buffers off setup-critical paths
     - ECO (one round), extracted; full sign-off
     - +7.0 ps (sign-off +8.2 ps)
     - 0
     - +5.8 ps (sign-off +5.7 ps)
     - none over tracks
     - 0
     - 11,897 um² of cells
   * - r13
     - partition, from an empty build at commit 8071ebe (equal to run r11's layout)
     - final, extracted; full sign-off
     - +4.0 ps (sign-off +5.6 ps)
     - 0
     - +9.4 ps (sign-off +9.0 ps)
     - none over tracks
     - 0
     - 9,714 um² of cells
   * - r13
     - top, from an empty build at commit 8071ebe, ECO trim by each hold buffer's own delay in every scene
     - ECO (one round) and Vt stage, extracted; full sign-off
     - +10.6 ps (sign-off +14.1 ps)
     - 0
     - +3.0 ps (sign-off +2.7 ps)
     - none over tracks
     - 0
     - 11,825 um² of cells
   * - r14
     - partition, from an empty build at commit 7f0156f on a replaced machine (lane rate counted at the lanes)
     - final, extracted; full sign-off
     - +4.0 ps (sign-off +5.6 ps)
     - 0
     - +9.4 ps (sign-off +9.0 ps)
     - none over tracks
     - 0
     - 9,714 um² of cells
   * - r14
     - top, from the same build; its full sign-off stopped out of memory, the checks that read the testbench run apart
     - ECO and Vt stage, extracted; partial sign-off
     - +10.6 ps
     - 0
     - +3.0 ps
     - none over tracks
     - 0
     - 11,825 um² of cells
   * - r15
     - partition, from an empty build at commit 196939c, ``make signoff`` with its own checks after the partition's sign-off
     - final, extracted; full sign-off
     - +4.0 ps (sign-off +5.6 ps)
     - 0
     - +9.4 ps (sign-off +9.0 ps)
     - none over tracks
     - 0
     - 9,714 um² of cells
   * - r15
     - top, from the same build
     - ECO and Vt stage, extracted; full sign-off
     - +10.6 ps (sign-off +14.1 ps)
     - 0
     - +3.0 ps (sign-off +2.7 ps)
     - none over tracks
     - 0
     - 11,825 um² of cells

Release 1.0 is commit e358d2d, on run r13's build. Its release runs (``signoff run --release``, ``SIGNOFF PASS`` at both levels) are in record r13, section Release runs.
