Integration notes
=================

Scad-SRF is delivered as one hard macro, ``scad_srf``, with the six partitions placed inside it. This note is for the chip team that places it, drives its streams and tests it. Port and register details are in the interface description, and formats and rules in the specification.

Placement and power
-------------------

The macro is 1,004.778 x 440.640 um and routes on M1 to M7. The chip's grid reaches it on M8 and M9 from bumps at a 50 um pitch, with VDD and VSS bumps alternating. The static drop inside the macro is budgeted at 2.0% at the top and 0.4% in each partition at the workload's power, which leaves 0.6% of the 3% rail budget to the chip for 1.25 times the higher of burst and scan-shift power.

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

Scan is entered by loading the SCAN instruction through the TAP. Test mode then sends ``tck`` to every clock root and bypasses the core reset synchronizer. Hold ``tms`` low so that the TAP stays in Run-Test/Idle, drive ``scan_en`` high to shift and low to capture, and use ``scan_in[39:0]`` and ``scan_out[39:0]``. Chain 6p + c is chain c of partition p, and chains 36 to 39 are the top's own. Each partition chain ends on a lockup latch, and chain 36 has two where it passes from one clock tree to the next. A lockup latch adds no shift cycle, so a chain's length is its count of flops: 1,889 or 1,890 in the partitions and 3,845 or 3,846 at the top. Every scan flop has only an inverted output, so a chain with an odd count of flops inverts its data. ``make handoff`` writes the chain order, the lengths and polarities and the test protocol for the tester.

Memory BIST is started by loading the BIST instruction with the functional clocks running. About 2,600 ``core_clk`` cycles later, the STATUS instruction shifts out six done bits and six fail bits. Loading BIST again starts a new run.

Hand-off views
--------------

``make handoff`` gathers each level's views in ``build/handoff/LEVEL``: the GDS (the top's with the partition's layout merged in), the final netlist, extracted parasitics for the slow and fast corners, the constraints of each mode as read on the final layout, the scan chain order and the test protocol. The partition's LEF and its Liberty views for the slow, typical and fast corners come with it. The views are written one corner per session, from constraints of their own that hold no pin by case analysis and set no driving cell, so that every port that some mode uses has an arc: the start pulse, and the scan ports (``scan_in`` and ``scan_en`` to the flops, ``core_clk`` and ``test_mode`` to ``scan_out``). Written so, the views only add these scan arcs: every functional arc is the same as in views written from the BIST mode's constraints (compared arc by arc at SS and FF in run r12). Since a view carries no cell function, it cannot show that a partition's scan outputs are 0 while test mode is 0: the top's functional and BIST constraints set that case on the partitions' ``scan_out`` pins, and the top's scan simulation checks it on the final netlists.

