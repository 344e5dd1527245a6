Partition placement
===================

The partition was floorplanned from its synthesized area and placed at the slow corner against the 689.655 ps clock, first with the netlist at ``LANES`` = 8 and then, after the lane decision, at ``LANES`` = 4.

The first placement (``LANES`` = 8) missed by 176.8 ps with a total of -8,489 ps. The worst path ran from bank 9's read register to the readout skid register through weak inverters driving 10 to 15 fF, because placement only repaired slew and capacitance. A setup repair after the design-rule repair removed every miss. The placement density of 0.6 was chosen over 0.7 because global routing then found 12% of the die over what detailed routing can fill, against 19%, and over 0.5 because setup was worse there.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - utilization
     - WNS at SS
     - TNS
   * - ``LANES`` = 8, no setup repair
     - 57,630
     - 59%
     - -176.8 ps
     - -8,489 ps
   * - ``LANES`` = 8, setup repair
     - 57,630
     - 59%
     - +0.6 ps
     - 0
   * - ``LANES`` = 4, setup repair
     - 51,204
     - 58%
     - +14.2 ps
     - 0

Six scan chains of 1,889 or 1,890 flops were stitched by location, each closed by a lockup latch and gated by test mode. Scan wiring was estimated at 3.3% of signal wirelength from placement, not measured on routed wires. The early sign-off (``--early`` on the placed DEF) passed its constraint and tap checks.
