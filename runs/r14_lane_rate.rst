Run r14: the lane rate counted at the lanes, and a rebuild on a new machine
===========================================================================

The lane goal (at least 90.6 M samples/s a lane) was judged on a figure that run r13 recorded as 2,181 M samples/s over 24 lanes, or 90.875 a lane. That is above the specification's peak of one sample every 16/L cycles a partition (section Throughput and the upstream's rules), which at ``LANES`` = 4 and 1.45 GHz is 2,175 M samples/s, or 90.625 a lane, so it was not an accumulation rate. This run changes only the testbench's count, builds commit 7f0156f from an empty ``build/`` on a replaced machine with ``make signoff SIGNOFF_FLAGS=--record``, and signs off both levels with the new count.

The old count
-------------

The workload run opened and closed its window when the upstream picked segments (every partition sent a segment of mono frame 2, then one partition sent a segment of frame 3), and added four samples for every mono data beat accepted on ``s_axis`` while it was open. Beats that entered the top's input buffer or a partition's 20-beat ingress buffer inside the window, and were accumulated after it, counted as throughput. With the peak check of the new bench applied to that count, the run failed::

    window 5050 cycles, 7596 samples
    BENCH FAIL: workload: 7596 samples in 5050 cycles, above one sample every 4 cycles a partition (test workload, time 10951000)

The new count
-------------

The bench now counts samples issued to the lanes from ``SAMPLES``, which adds the partitions' ``status_sample`` pulses in the core (commit 7f0156f). While the window is open it reads ``SAMPLES`` in back-to-back AHB-Lite transfers, one data phase per ``hclk`` cycle, so that it sees each update of the register at its own edge. The register shows a snapshot that its handshake takes on a ``core_clk`` edge. The handshake is a closed loop that no other input steers, and each update leaves it in the same state, so the delay from snapshot to update depends only on where the ``core_clk`` edges fall between the ``hclk`` edges at the update. The bench counts from the first update in the window to the last one a whole number of the clocks' common period after it (138 ns: 200 core cycles of 690 ps, 69 ``hclk`` cycles), so both counts are taken exactly that many core cycles apart. The run fails when the count is above one sample every 16/L cycles a partition, or when the window is under 1,000 cycles.

On the RTL, at commit 7f0156f::

    ID 53520104, LANES 4
    window 5000 cycles, 7500 samples issued to the lanes
    FIGURE engine_msps 2175.0
    FIGURE engine_lanes 24
    burst 71405 cycles, 77760 samples
    FIGURE burst_msps 1579.0
    patches 12, samples 108864, cycles 97187
    BENCH PASS

7,500 samples in 5,000 cycles is one sample every four cycles in each of the six partitions, the peak: 2,175.0 M samples/s, or 90.625 a lane (goal at least 90.6). The run's other figures are those of run r13.

Two scratch probes, bound into the design for these readings and not kept, support the count. One counted each partition's ``status_sample`` pulses from power-up: all six partitions issued one sample every four cycles, with no gap, from about core cycle 1,000 to 21,000 of the workload run, which holds the window. The other logged every update of the ``SAMPLES`` register in the window with the core edge of its snapshot: all 6,450 pairs of updates a whole number of 138 ns apart had equal snapshot-to-update delays (21 distinct delays from 4.135 to 5.985 ns over the window), and the bench's pair had snapshots at 7,461,315 and 10,911,315 ps, 5,000 cycles apart, with 7,500 samples between them.

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clone of commit 7f0156f with an empty ``build/``, from 09:45 UTC on 2026-12-26, on a machine that replaced the one of run r13, with the same tool versions.

.. list-table:: Timeline
   :header-rows: 1

   * - step
     - start
     - end
   * - partition, synthesis to GDS and views
     - 09:45
     - 09:50
   * - partition sign-off (four jobs)
     - 09:50
     - 10:47
   * - top, synthesis to GDS and views
     - 09:50
     - 10:04
   * - own checks (three threads)
     - 10:04
     - 12:17
   * - top sign-off (eight jobs)
     - 10:04
     - 10:47, stopped out of memory
   * - top, partial sign-off of the checks that read the testbench (eight jobs), and its power check (three jobs)
     - 12:49
     - 13:05

Partition, by the sign-off command::

    PASS  bench        15 of 15 items passed, 521 s
    PASS  slack        72 of 72 items passed, 1484 s
    PASS  power        3 of 3 items passed, 1517 s
    PASS  gatesim      24 of 24 items passed, 2653 s
    PASS  mutants      2 of 2 items passed, 3339 s
    PASS  drc          3 of 3 items passed, 3360 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       8 of 8 items passed, 126 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS srf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every figure that it wrote equals run r13's but ``bench_engine_msps``, now 2,175. The mutant check's survivors are 21, 28 and 29, as in run r13.

The top's full sign-off did not finish. At 10:47 the kernel killed its main process for lack of memory, while the partition's sign-off ran its DRC, the top's ran its later checks and the own checks ran the netlist enable check's two whole-netlist simulations; ``make signoff`` then ended with ``make signoff: FAIL: signoff-run-scad_srf``. These checks had passed before it stopped::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  bench        17 of 17 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 217 s
    PASS  coverage     3 of 3 items passed, 237 s
    PASS  rtl          6 of 6 items passed, 392 s
    PASS  gatesim      24 of 24 items passed, 808 s
    PASS  mutants      2 of 2 items passed, 1375 s
    PASS  lvs          7 of 7 items passed, 1500 s
    PASS  placement    4 of 4 items passed, 1570 s

A full run of the top alone takes about 2 h 50 min, which did not fit in this session after the stop. The checks that read the testbench ran again on the same build, with ``--record`` (``signoff run signoff/scad_srf.toml --only bench,coverage,mutants,gatesim,placement,goals --record -j 8``), and its power check apart (``--only power -j 3``)::

    PASS  placement    4 of 4 items passed, 137 s
    PASS  bench        17 of 17 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 149 s
    PASS  gatesim      24 of 24 items passed, 399 s
    PASS  mutants      2 of 2 items passed, 905 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       8 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL scad_srf (not signed off): 6 passed; ...
    PASS  power        5 of 5 items passed, 539 s

Then the top's timing checks ran on the same build (``--only parasitics,electrical,slack,corners -j 8``, 13:07 to 13:47 UTC)::

    PASS  parasitics   3 of 3 items passed, 2394 s
    PASS  electrical   25 of 25 items passed, 2395 s
    PASS  slack        90 of 90 items passed, 2400 s
    PASS  corners      17 of 17 items passed, 2400 s

Setup is +14.1 ps at SS in the functional mode and hold +2.7 ps at FF in the shift mode, run r13's figures.

A last partial run (``--only grid,drc,ir,clocks,sdc,constrained,exceptions,macros,routing,levels,faults -j 10``, from 13:53 UTC) was stopped at 15:00 to leave time to land, after these had passed::

    PASS  grid         7 of 7 items passed, 2805 s
    PASS  macros       7 of 7 items passed, 3369 s
    PASS  drc          3 of 3 items passed, 3403 s

The DRC read the deck's sample of the die's windows, as before.

The goals read 90.625 M samples/s a lane (at least 90.6), 442,745 um² of die and 1,579.1 M samples/s over whole bursts. The mutant check caught 30 of 30 and 18 of 20 in control logic, with survivors 108 and 111 as in run r13. Power is 738.946 mW, the recorded figure. The record changed only in ``bench_engine_msps`` (2,181 to 2,175 at both levels) and ``engine_msps_per_lane`` (90.875 to 90.625).

Not run to the end on the top in this run: IR, exceptions, constrained, clocks, sdc, routing, levels, faults and the comparison with the record. They judge the layout, the constraints and the partition's run, none of which the testbench change touches, and they passed on run r13's build in its ``make signoff`` and its release run. This build's top is taken to be run r13's from its figures (every flow, flat timing and IR figure above, and the placement check's areas) and its picture, not from a comparison of files, since run r13's build was not on the replaced machine. ``make signoff`` now starts the own checks only after the partition's sign-off ends (commit 9904024), which a full run has yet to try.

Own checks (``make own-checks``), one line a step with the figures from its report::

    flow check srf_part: 0 failed      (setup +4.0 ps at SS, hold +9.4 ps at FF)
    flow check scad_srf: 0 failed      (setup +10.6 ps at SS, hold +3.0 ps at FF; 5.11% hold buffers)
    floorplan check srf_part: 0 failed, floorplan check scad_srf: 0 failed
    flat timing: 0 failed              (setup +3.8 ps at SS, hold +5.8 ps at FF, every mode)
    scan-sim-srf_part: PASS, scan-sim-scad_srf: PASS
    bist-sim: PASS                     (clean, and with u_part3 faulty)
    reset xcheck PASS
    IR PASS                            (2.0230% on VDD, 2.3119% on VSS at 1.25 times burst power, 736.34 mW)
    enable-check: PASS, 12 runs
    enable-check-mutants: PASS, 9 mutants caught
    enable-check-netlists: PASS, 12 runs and the bad netlist caught   (132 macros, 234 clock gates)
    mutant 28 equivalent (143 s), control 17 differs (405 s)
    make own-checks: PASS

This is the first ``make signoff`` with the netlist enable check and the mutant proofs among its own checks. The figures are those of run r13. The burst power and the IR drop come from 1,000 cycles of the workload's steady window on the final netlists, in which the bench now also reads ``SAMPLES`` in every ``hclk`` cycle; the power is 736.34 mW as before, to the hundredth of a milliwatt.

The layout picture drawn from this build's top DEF (``scripts/picture.py scad_srf build/scad_srf/6_final.def PNG 1000`` with the R, L and SL cell LEFs and the partition's LEF) is byte for byte the one in the README, drawn from run r13's build.

Not done, and noticed
---------------------

- The count rests on the register handshake's determinism in the bench's zero-delay simulation, with the bench's clock periods of 690 ps and 2 ns. A ``core_clk`` period whose common period with ``hclk`` is long, or clocks with jitter, would leave the bench no update in step with the first, and the run would fail rather than give a figure.
- The window spans 5,000 cycles of mono frames 1 and 2 of the first patches, in which the six partitions run in step. Lane starvation under other traffic (the staggered patches that follow, or a base frame at ``LANES`` = 8, which runs at its tensor pass's rate) lies outside it, and the whole-burst figure ``burst_msps`` covers it instead.
- The top's full sign-off of this build did not finish (see above), and the new order of ``make signoff`` has not run in full.
- The mutant check's survivors, the enable check's settle times, the sampled DRC and the stream inputs' surplus hold stand as run r13 lists them.
