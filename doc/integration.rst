Integration notes
=================

Scad-SRF is delivered as one hard macro, ``scad_srf``, with the six partitions placed inside it. This note is for the chip team that places it, drives its streams and tests it. Port and register details are in the interface description, and formats and rules in the specification.

Placement and power
-------------------

The macro is about 993 x 441 um and routes on M1 to M7. The chip's grid reaches it on M8 and M9 from bumps at a 50 um pitch, with VDD and VSS bumps alternating. The static drop inside the macro is budgeted at 2.0% at the top and 0.4% in each partition at the workload's power, which leaves 0.6% of the 3% rail budget to the chip for 1.25 times the higher of burst and scan-shift power.

The input stream pins lie on the west edge and the output stream pins on the east edge, both on M4 around the middle of the height. AHB-Lite, TAP, scan, clock and reset pins lie on the south edge on M5, with the clocks and resets near its centre.

Clocks and resets
-----------------

``core_clk`` (1.45 GHz), ``hclk`` (500 MHz) and ``tck`` (50 MHz) are asynchronous to each other and need no phase relation. Each reset acts on its own domain. ``core_rst_n`` may be asserted and released at any time and must stay low for at least 32 ``core_clk`` cycles. ``hresetn`` must follow the AHB-Lite rules (released on an ``hclk`` edge) and stay low for at least 4 ``hclk`` cycles. ``trst_n`` is asynchronous and must stay low for at least 10 ns at power-up, so that test mode starts at 0 whatever ``tck`` does.

After either ``core_rst_n`` or ``hresetn`` the engine takes no input until software has written ``CTRL.ENABLE`` and the core has received it (``STATUS.SYNCED``). After ``core_rst_n`` the partitions also clear their banks for 256 cycles first.

Driving the input stream
------------------------

Send each patch as its base frame (frame 0, rows in order) followed by the other frames, in segments of whole rows. Full rate needs one-row segments sent round-robin over the partitions that are accumulating. From a partition's last segment until its patch has left on ``m_axis`` (``STATUS`` shows the partition idle again, or the patch's last beat is seen with its partition in ``m_axis_tuser``), leave that partition out of the rotation, because it takes no beats while it reads out. Stagger patch ends by at least 2,048 cycles. A segment for a partition that cannot take it stalls the whole stream.

Test
----

Scan is entered by loading the SCAN instruction through the TAP. Test mode then sends ``tck`` to every clock root and bypasses the core reset synchronizer. Hold ``tms`` low so that the TAP stays in Run-Test/Idle, drive ``scan_en`` high to shift and low to capture, and use ``scan_in[39:0]`` and ``scan_out[39:0]``. Chain 6p + c is chain c of partition p, and chains 36 to 39 are the top's own. Every chain ends on a lockup latch, so a chain's length includes it. The chain order and lengths are written by the flow for the tester.

Memory BIST is started by loading the BIST instruction with the functional clocks running. About 2,600 ``core_clk`` cycles later, the STATUS instruction shifts out six done bits and six fail bits. Loading BIST again starts a new run.
