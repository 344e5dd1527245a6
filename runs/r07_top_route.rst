Top routed: readout chain, strip widths and scan stitching
==========================================================

Run r06 left the top's global routing over capacity by the collector, where six 256-bit readout links met. This run changed the design and the floorplan until the top routed with no router violation.

Causes and fixes
----------------

The readout links carried about 1,500 wires across the cut between the middle and east columns, against about 460 usable horizontal tracks in the spine. The readout now runs as one 256-bit chain along the spine, with a node register stage at each column that takes its own partitions' beat while they are served. Global routing of the placed top then left 93 gcell edges over their adjusted capacity, each with free tracks, against overflows of 2,300 to 12,800 tracks in run r06. The top fell from 59,631 to 56,241 cells.

After the clock tree, outputs of the partitions missed setup by 57 ps into the chain's node registers, which placement had pulled up to 170 um away from the pins, towards the next node. The node registers are now held between the two out_data pins of their bit during global placement, and repair may spend area past its default exchange rate on the mostly empty top. The clock tree stage then closed at +1.8 ps of setup (SS) and +5.1 ps of hold (FF).

With the 12 um west strip, global routing crowded the dispatch links and the clock leaves at the mouth of the spine. The registers of the west strip then arrived about 40 ps later than the mean clock arrival (SS, by region below), and setup stood at -43 ps after two repair rounds. A trial with a 24 um strip reached -18 ps at global routing, routed with no router violation, and read -14.8 ps of setup before the ECO stage, so the strip is now 24 um wide.

.. list-table:: core clock arrival at the registers, SS, ps
   :header-rows: 1

   * - region
     - after the clock tree
     - after global routing
   * - all registers
     - 609.5 to 625.6, mean 615.6
     - 610.1 to 702.4, mean 639.4
   * - west strip (x under 100 um)
     - mean 616.9
     - mean 679.8
   * - east strip (x over 900 um)
     - mean 615.1
     - mean 634.4

Flat timing of both netlists showed that the BIST start pulse reached the partitions 801 ps late, unseen at the top alone, because the partition views came from constraints that hold ``bist_start`` at 0. Each partition now takes the pulse from a register of its own, placed beside its pin, and the views are written from the BIST mode's constraints.

The top's four scan chains are stitched after global placement, tree by tree (tck, hclk, core), with two lockup latches in chain 36, and the south strip ordered apart from the rest.

The ECO stage's third round once rerouted 1,715 nets and left 1,451 router violations after its first round had routed clean at -0.26 ps. A round that the router leaves unclean is now dropped.

A later run with the reset bypass built of cells (commit 966f95c) showed that global routing differs between runs of the same placed top: after two repair rounds one run read -54 ps and the next -75 ps of setup. The route stage now repairs for up to two more rounds while a round gains, and reports a remaining miss and goes on, as the partition's does. The ECO stage's third round then routed clean but lost setup (-14.2 ps to -29.9 ps), so the stage now keeps the round with the best setup.

Results
-------

.. image:: ../doc/images/scad_srf.png
   :alt: routed top, six partitions in two rows with the spine between them and the east strip on the right

The final top of this record (commit 966f95c with the route and ECO stages of the commits after it), by the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - TNS
     - hold WNS at FF
     - router violations
   * - clock tree
     - +0.1 ps
     - 0
     - -57.7 ps (one endpoint)
     - 
   * - global route, three repair rounds
     - -24.3 ps
     - -62.6 ps
     - +5.2 ps
     - 
   * - detailed route, extracted
     - -25.6 ps
     - -446.7 ps
     - -7.1 ps
     - 0
   * - ECO round 2 (kept)
     - -14.2 ps
     - -146.6 ps
     - +5.4 ps
     - 0
   * - ECO round 3 (dropped)
     - -29.9 ps
     - -553.4 ps
     - +5.4 ps
     - 0

The project's flow check on the final database: SLVT 18.6% of cells, hold buffers 3.43% of cell area, scan wiring 4.43% of routed signal wiring, core_clk at the registers 501.1 to 539.2 ps at SS. Flat timing, the scan shift of all 40 chains and the BIST runs on the final netlists are in run r08 with the sign-off.

Hold at the stream inputs is the tightest point: the 5% derates on a clock tree of about 470 ps at FF open a window of about 50 ps against the mean arrival that the input budgets count from, and hold buffers for it cost setup at SS on the same inputs.

Not done: a tree for the scan modes that brings the hclk root's registers to the core root's arrival. In the scan modes the bus registers are clocked about 400 ps before the core registers, which leaves hold misses between the two trees (run r08). A delay chain of cells behind the hclk root mux was tried on a copy of the clock tree stage: seven cells took the gap at SS from +555 ps to -45 ps, but left +74 ps at FF, since cells and the wire-heavy core tree scale apart between corners. It was not adopted.
