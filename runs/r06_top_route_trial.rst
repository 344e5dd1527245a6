Top clock tree and routing trial
================================

The top was taken past placement for the first time, as a trial: global routing overflowed, so detailed routing ran only because the trial switch (``ROUTE_TRIAL=1``) lets it go on. The result is not a hand-off layout.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - TNS
     - hold WNS at FF
     - notes
   * - placement
     - -15.8 ps
     - -15.8 ps
     - 
     - 
   * - clock tree
     - -29.8 ps
     - -362 ps
     - +5.3 ps
     - core tree 546 to 556 ps, 9.7 ps skew
   * - global route, first
     - -607.5 ps
     - -180.7 ns
     - -67.5 ps
     - overflow
   * - global route, two repairs
     - -356.1 ps
     - -70.6 ns
     - +6.2 ps
     - 5% of the die over capacity, up to 213%
   * - detailed route, extracted
     - -350.0 ps
     - -71.5 ns
     - -17.2 ps
     - 21,851 router violations

The sign-off's slack check on that layout read -291.7 ps of setup at SS (596 endpoints, all ending at ``u_collect.beat_data``), -27.2 ps of hold at FF on dispatch relays into ``u_part3``, and a removal miss of 48 ps from ``trst_n`` to the TAP state in the scan modes. Its electrical check found 60 pins over the slew limit at SS.

The overflow sits in the spine between x = 845 and 910 um, just west of the collector. The readout links of all six partitions converge on the collector there, and placement put about 900 repeaters and 142 link registers into 35 x 12 um of spine. Lower layer reserves, M1 and padded repeaters all still overflowed by 2,300 to 12,800 tracks. The router did not move enough of the links onto the reserved M6 tracks over the partitions. The fix lies in the floorplan and placement (repeaters and link registers spread along the east column's edge, or the collector's link stages moved), and is open.

The partition clock pins also led the top's registers by 238 ps at SS against the 333 ps of insertion inside the partition, about 95 ps short. The top's four scan chains are not stitched yet.
