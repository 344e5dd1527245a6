Partition clock tree and routing
================================

The partition was taken from placement through clock tree, global and detailed routing, fill, GDS and views, and judged by the sign-off's slack, electrical and clock checks on the final DEF.

The 22 SRAM clock pins were taken off the register tree and given a small tree of their own, tapped where it leads the launching registers by about 60 ps at FF. The memories then run 51 to 67 ps ahead (mean 58 ps), and 2,650 of the 2,652 macro inputs need no hold buffer. Global-route timing read up to 100 ps worse than extraction, so the gate before detailed routing is -5% of the period for setup and -5 ps for hold, and one repair round on global routes brought setup back to +8.6 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at SS
     - hold WNS at FF
     - notes
   * - clock tree (placement wires)
     - +6.4 ps
     - +10.5 ps
     - +5.3 ps
     - 1,371 hold buffers
   * - global route, before repair
     - -250 ps
     - -8.9 ps
     - -3.6 ps
     - TNS -4,796 ps
   * - global route, after one repair
     - +8.6 ps
     - 
     - 
     - no edge over its real tracks
   * - routed and extracted
     - +14.7 ps
     - +7.7 ps
     - +5.6 ps
     - 12 router markers
   * - sign-off, every mode
     - +22.3 ps
     - +12.4 ps
     - +5.4 ps
     - latency 387 ps, skew 25 ps, port skew 14 ps, clock slew 34 ps

.. code-block:: text

   PASS  slack        ... every mode at SS and FF
   PASS  electrical
   PASS  clocks

Hold buffers came to 4,202 cells and 338 um², 3.6% of the standard-cell area (limit 7%). Standard cells take 9,441 um², 60% utilization with the macros.

The 12 router markers were M4 metal spacing at the lowest pin (``rd_out[0]``) of each upper macro in a column, one per column, where the upper macro stood flush on the lower one's M4 blockage. Stacking them 192 nm apart (four M4 pitches, so the pins stay on track) routed with no marker in a trial copy, and the floorplan now does so.

Not run on this layout: antenna (ASAP7 has no rules), power, IR drop, equivalence of the routed netlist, and drc and lvs on the very last database (they passed on the database one routing change earlier).
