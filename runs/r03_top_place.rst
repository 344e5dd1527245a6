Top placement
=============

The top was placed with the six partitions as macros from their placed views, against the 689.655 ps clock at SS.

The first synthesis of the top estimated -2,178 ps in the normalizer. Synthesis reads the SDC before the TAP flops exist, so the case analysis on the TAP's test-mode flop matched nothing there, the functional roots were timed as if they could carry ``tck``, and the normalizer's adders were mapped as ripple chains. Holding the root muxes' select pins as well made synthesis meet the clock, with 59,097 cells.

The first placement put the normalizer, about 8,000 cells, into the 12 um spine beside the partition pins, stretched over about 900 um, with the east strip empty. Placement regions for the east and south strips fixed that, but placement still did no setup repair, and the long links were buffered only for slew.

.. list-table::
   :header-rows: 1

   * - run
     - WNS at SS
     - TNS
     - worst path
   * - first placement, normalizer in the spine
     - -421 ps
     - 
     - normalizer spread along the spine
   * - strips as regions
     - -766 ps
     - 
     - collector valid to the credit counter across the die
   * - pipelined collector and dispatch, local reset stages
     - -540 ps
     - -96.4 ns
     - reset synchronizer to east-strip registers
   * - setup repair in placement
     - -126 ps
     - -0.35 ns
     - stream input ready path
   * - stream input and collector output held near the spine, port registers beside the partition pins
     - +15.8 ps
     - 0
     - relay spare flag to the stream input's header logic

The RTL changes that came with it were one more relay stage per column of distance on the dispatch links, a registered one-hot select and equal grant round trips in the collector, a register-driven ``s_axis_tready``, one reset stage beside each top unit, and reciprocal copies for each multiplier. The cell count rose to 59,631, under the limit's 60,000 by 369 cells.

Note that synthesis is not exactly repeatable across edits that change nothing but text: a comment-only change moved the count by 11 cells and the placed slack by 6 ps. A later rerun of the same flow in CI read -15.8 ps.
