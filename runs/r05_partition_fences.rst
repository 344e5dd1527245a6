Partition read-modify-write placement
=====================================

Stacking the bank macros 192 nm apart removed the 12 router markers of run r04, but the next run missed at global route by -114 ps after three repair rounds (TNS -2,311 ps, about 100 endpoints, worst ``u_accum.g_bank[7].u_rmw.sum[99]``), and the flow stopped before detailed routing.

The failing paths had global routes 2.5 to 8.5 times their pin distance, with 500 to 960 ps of wire. At placement the read-modify-write units of the four banks nearest the centre sat partly or wholly on the far side of their macro (all 128 read registers of bank 10), so up to 256 data nets a unit crossed the macro on M6, the only horizontal layer over it, with about five tracks per gcell. Congestion gathered over banks 2 and 10 (1,640 of 2,463 congested gcells), and each repair round rerouted its changes through the same spot, so setup swung instead of converging. The macro gap only tipped a placement that was already marginal. Cell sizes and clock arrival were not the cause: the registers of the loop arrive within a few ps of each other.

Each unit is now fenced during global placement into a 7 um strip along its own macro's pin edge, with the logic that feeds only that unit, and the fences are removed before the clock tree so that repair and hold buffers can use the channel. A timing miss at global route no longer stops the run, because global routes read up to 100 ps worse than extraction and the final stage repairs on extracted wires. Overflow still stops it.

.. list-table::
   :header-rows: 1

   * - run
     - global route setup at SS after repair
     - routed setup at SS
     - hold at FF
     - router DRC
     - hold buffers
   * - r04, flush macros
     - +8.6 ps
     - +14.7 ps
     - +5.6 ps
     - 12
     - 4,202
   * - gap, no fences
     - -114.1 ps
     - +1.3 ps after three repair rounds on the routed design
     - +11.2 ps
     - 0
     - 5,998 (5.0%)
   * - gap and fences
     - -2.6 ps
     - +12.9 ps, no repair round needed
     - +9.3 ps
     - 0
     - 4,997 (4.4%)

The sign-off's slack and electrical checks on the last layout:

.. code-block:: text

   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
         note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only

Placement slack with ideal clocks fell from +21.2 to -29.1 ps with the fences, and the clock tree brings it to -2.6 ps. The lanes still sit outside their banks' channels, contrary to the floorplan's plan. This was not changed. Not run on this layout: drc, lvs, power and IR drop.
