Design review
=============

The plan was reviewed twice before the RTL by reviewers who had no part in it and were given only the requirements and the plan. Each finding below is a case worked through the plan that failed. The fix is now part of the specification, and the last column names the testbench run, assertion or flow run that covers it. Runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A partition waiting for readout stops the shared input. Six patches that end together leave the sixth partition waiting 10,240 cycles, its next header fills its buffer and ``s_axis`` stalls for all six (about 2.9 G samples/s against 4.35).
     - serious
     - Patch ends are staggered by at least 2,048 cycles, the upstream leaves a partition out of its rotation until its patch has left, and the status register shows each partition's phase. The first fix, taking the next base frame during readout, was withdrawn after S1.
     - ``test=together``; ``test=workload`` (``burst_msps``)
   * - R2
     - The macros keep their contents through a reset and start unknown, so the first patch after power-up, after a core reset or after BIST adds onto old words.
     - serious
     - Each partition writes zero to all 256 words of its 16 banks after ``core_rst_n`` releases and after every BIST run. The ingress takes beats during clearing, and the partition processes them once the last word is cleared.
     - ``test=resets``; ``test=bist``; the four-state reset simulation
   * - R3
     - With a four-beat buffer per partition, one mono row holds the stream for 52 cycles and the engine runs at about 23% of peak.
     - serious
     - Each ingress buffers 20 beats (two one-row mono segments), and the specification states that full rate needs one-row segments.
     - ``test=workload`` (``engine_msps``); ``test=multirow``
   * - R4
     - A color beat is one sample, so color frames cannot reach 4.35 G samples/s and a burst of both kinds averages at most 3.6 G.
     - moderate
     - 4.35 G samples/s is stated as the peak on mono frames, and the rate over whole bursts is reported beside it.
     - ``test=workload`` (``burst_msps``)
   * - R5
     - A full replay of the base frame after its tensor pass costs 2,592 more cycles a patch, and one single-port macro cannot serve a window read and a kernel write in one cycle.
     - moderate
     - A fixed two-cycle slot plan, with the replay one row behind the tensor pass.
     - ``test=basecycles`` (bound of 3,200 cycles)
   * - R6
     - With ``tck`` parked and ``trst_n`` low at power-up, synchronously reset TAP flops stay unknown. If test mode comes up 1, both roots select the stopped ``tck``.
     - serious
     - The TAP's state, instruction, test-mode and BIST-select flops reset asynchronously from ``trst_n``. The TAP is not scanned.
     - ``test=tap``; the four-state reset simulation
   * - R7
     - A two-stage synchronizer on ``hresetn`` holds the registers in reset in the first cycle after the bus releases it, so a write there is lost while the bus reports OKAY.
     - serious
     - ``hresetn`` is the synchronous reset of the ``hclk`` registers, timed as an AHB-Lite input, and is synchronized only into the core domain.
     - ``test=resets``
   * - R8
     - A core reset alone returns the core copy of the control fields to reset values while the registers keep the written ones, and a toggle handshake can lose or invent a transfer.
     - moderate
     - Either reset clears the handshake on both sides, the ``hclk`` side resends the whole word after either release, and ``s_axis_tready`` stays low until it arrives.
     - ``test=resets``; ``test=minreset``
   * - R9
     - With about 28,000 cells outside the lanes, a lane of 4,500 cells makes 4 lanes nearer 50,000 cells than 8, and the lane-count rule halves the throughput.
     - serious
     - No change to the rule, which is the requirement's. The lane is built lean, and the throughput goal is per lane, so it holds at either setting.
     - first synthesis (cell counts by unit in the run records)
   * - R10
     - Each of the 2,652 macro inputs of a partition needs 50 ps of hold. At FF a scan flop and the BIST mux give about 49 ps, and about five buffers an input would take 14% of the cell area against the 7% limit.
     - serious
     - The macros are clocked from an early branch of the tree, about 60 ps ahead of their driving registers at FF.
     - hold-buffer script after the clock tree and after routing (not yet run)
   * - R11
     - At about 2.15 W/mm² a mesh fed at one point per bump drops over 3%, against a top share of 1.8%.
     - moderate
     - The split is 0.4% for the partition and 2.0% for the top, and each bump is a pad-sized source area on M9.
     - sign-off IR check at both levels (not yet run)
   * - R12
     - 58,366 um² at 3:2 is 295.9 x 197.3 um, and two banks (168 um) over a 30 um port strip make 198 um.
     - minor
     - The banks sit flush with the north core edge and the port strip takes the remaining height. The outline is derived again from the synthesized area.
     - floorplan check in CI
   * - S1
     - A partition that takes the next patch's base frame while it waits for readout replays that frame into banks that still hold the previous patch. The previous patch leaves with foreign samples and the clearing then removes the new ones. Delaying only the replay breaks the slot plan.
     - serious
     - The partition processes nothing of the next patch until its last bank word is read and cleared. Its ingress still buffers the next beats.
     - ``test=together``; ``test=workload``
   * - S2
     - A reset synchronizer that asserts asynchronously drives the synchronous resets across the die at a time unrelated to the clock, so near flops reset a cycle before far ones and some can go metastable. ``m_axis_tvalid`` can stay high for a cycle after ``m_axis_tlast`` has cleared.
     - serious
     - ``core_rst_n`` is synchronized on both edges by plain ``core_clk`` flops, so every core register enters reset on a timed edge. The synchronizer's cycles are part of the minimum reset length of 32 cycles.
     - ``test=minreset``; timing of the reset tree in every mode
   * - S3
     - Each partition's readout stops the shared stream and starves the other five: with patch ends 2,048 cycles apart the engine falls to about 2.9 G samples/s, while ``engine_msps`` excludes readouts and ``burst_msps`` has no bound.
     - serious
     - The upstream leaves a partition out of its rotation from its last segment until its patch has left on ``m_axis``. ``burst_msps`` is given a lower bound of 1,500 M samples/s among the top's sign-off goals (1,579 measured at ``LANES`` = 4).
     - ``test=workload`` (``burst_msps``)
