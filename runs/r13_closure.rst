Run r13: closure from a clean checkout
======================================

This run builds both levels from an empty ``build/`` at commit 8071ebe with ``make signoff SIGNOFF_FLAGS=--record``, in a clone of that commit, and signs off each level with the sign-off command under the current locked limits, which add a die-area goal at each level and raise the lane goal to 90.6 M samples/s. The partition's layout equals that of run r11 file for file. The top is new where its ECO changed.

Changes ahead of the run
------------------------

Endpoints of the flow check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow check listed the 25 AHB-Lite inputs that no register reads as unconstrained endpoints. The timer's own report shows why: each such port has an arrival from its input delay and no fanout, so a path of no length starts and ends on the port::

    Startpoint: ahb_hwdata[6] (input port clocked by hclk)
    Endpoint: ahb_hwdata[6] (output port)
    Path Group: unconstrained
    1000.00 1107.30 ^ input external delay
       0.00 1107.30 ^ ahb_hwdata[6] (in)
    (Path is unconstrained)

The endpoint item now parses the list, sets apart only input ports whose net has no other pin, and fails on any other entry or unparsed line (commit df6a7de). The pending row is gone, and ``signoff/pending`` is empty. With the output delays of ``s_axis_tready`` taken out of a copy of the constraints, the item failed as it should::

    FAIL scad_srf   endpoints              unconstrained endpoint s_axis_tready (list in scad_srf_check_setup.rpt)

Hold delay on the stream inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream input paths of run r12 carried 10 to 13 hold buffers. Their reports at FF, with the routed top extracted, show the cause. The input delay counts from the clock pin of a register at the mean arrival (``u_stream_out.entry[17][10]``), reached early at 391.6 ps, and the capturing register is reached late at 452.3 ps::

    391.6 ^ u_stream_out.entry[17][10]$_DFFE_PP_/CLK     (reference, early)
      0.0 v input external delay
    ...
    452.3 ^ u_stream_in.entry[0][63]$_DFFE_PP_/CLK      (capture, late)
      8.0   clock uncertainty
      0.0   clock reconvergence pessimism
      8.3   library hold time

The two clock paths share the root, the mux and the top of the tree, but the reference is another register's pin, so the timer gives no common-path credit and the 5% derates count on the whole insertion at both ends (about 42 ps). The capturing register also sits about 19 ps after the mean. The hold delay is needed in the functional and BIST modes and in the scan modes alike, since tck's mean arrival is taken over the same tree (hold on ``s_axis_tdata[63]`` of +33.5 ps in the functional mode and +32.8 ps in the shift mode at FF, +74 ps at SS). It is not a budget of the scan modes, nor a path through the scan data pins. The budget of 310 ps and its minimum of 0 stand.

About 57 ps of hold delay is needed, and the chains held some 30 ps more, left by repair before routing. The ECO's trim now takes hold buffers off every path within 60 ps of the setup target, one at a time, while in each scene the hold slack through the buffer, less the buffer's own delay there, keeps 5 ps (commit fa08738). On the routed top it took 763 buffers off, and repair put back 89.

.. list-table:: Stream input paths at the final database, functional mode, flow's extraction
   :header-rows: 1

   * - path
     - hold buffers, r12 / r13
     - hold at FF, r12 / r13
     - setup at SS, r12 / r13
   * - ``s_axis_tdata[63]``
     - 11 / 9
     - +33.5 / +24.3 ps
     - +8.3 / +35.0 ps
   * - ``s_axis_tdata[48]``
     - 10 / 7
     - +37.2 / +23.9 ps
     - +17.2 / +31.5 ps

By the sign-off, over the two registers of each bit, ``s_axis_tdata[63]`` went from +31.1 to +22.6 ps of hold at FF and from +8.2 to +36.2 ps of setup at SS, and ``s_axis_tdata[48]`` from +34.9 to +21.8 ps and from +18.1 to +33.7 ps. The stream inputs are no longer the worst setup of the flow's timer; by the sign-off, ``s_axis_tdata[0]`` still is, at +14.1 ps. The hold left on them after routing is larger than the trim reckoned, because the trim reads joined nets without parasitics.

Surviving mutants
~~~~~~~~~~~~~~~~~

Mutants 29, 108 and 111 keep a kernel-store macro enabled in idle cycles, and 21 enables bank 13 in BIST cycles in which the other macros are idle. The specification now gives the cycles in which each macro is enabled and each gated clock runs (Enables and clock gating). A check of these rules, bound to the macro models and the clock gates, was first added to the testbench; a first start of this run failed the sign-off's design check on it (``bench/inside``: the bench may not reach inside the design), and was stopped. The check now runs beside the sign-off's bench runs, compiled in only with ``SRF_ENABLE_CHECK`` defined. ``make enable-check`` passes all 12 runs, and ``make enable-check-mutants`` catches each of the four mutants patched into a copy of the RTL::

    mutant 21: caught, BENCH FAIL: enable check: partition 0 bank 13 ce 1 we 0 address 00, bank 0 ce 0 we 0 address xx, in BIST or clearing (cycle 6245, ...)
    mutant 29: caught, BENCH FAIL: enable check: partition 0 kernel macro 0 enabled (ce 1 we 0 address xx) with the partition idle (cycle 1316, ...)
    mutant 108: caught, BENCH FAIL: enable check: partition 5 kernel macro 2 ce 1 we 0 address 00, kernel macro 0 ce 0 we 0 address xx, in BIST or clearing (...)
    mutant 111: caught, BENCH FAIL: enable check: partition 3 kernel macro 0 enabled (ce 1 we 0 address xx) with the partition idle (cycle 1316, ...)

Mutant 28 is proved equal to the design at every partition output by ``make mutant-proofs`` (k-induction with one fact proved by PDR, 94 s), with mutant 17 as a control that must differ and does. The sign-off's mutant check still counts 21, 28, 29, 108 and 111 as survivors, since its benches leave the enable check out and it reads no project proof.

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clone of commit 8071ebe with an empty ``build/``, from 14:09 to 17:20 UTC. The partition was built to GDS and its views written by 14:14, its sign-off (four jobs) ran from then beside the top's layout, and the top's sign-off (eight jobs) started at about 14:30 beside the project's own checks (three threads), which ended at about 14:56.

.. list-table:: Timeline
   :header-rows: 1

   * - step
     - start
     - end
   * - partition, synthesis to GDS and views
     - 14:09
     - 14:14
   * - partition sign-off
     - 14:14
     - 15:08
   * - top, synthesis to GDS and views
     - 14:14
     - 14:30
   * - own checks
     - 14:30
     - 14:56
   * - top sign-off
     - 14:30
     - 17:20

The partition's layout came out equal to run r11's (same DEF and netlist by their sums), and the top's equal to the ECO trial on run r12's routed database.

Partition, by the sign-off command::

    PASS  slack        72 of 72 items passed, 1708 s
    PASS  constrained  33 of 33 items passed, 2387 s
    PASS  ir           2 of 2 items passed, 2408 s
    PASS  routing      6 of 6 items passed, 2614 s
    PASS  drc          3 of 3 items passed, 3210 s
    PASS  mutants      2 of 2 items passed, 3220 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       8 of 8 items passed, 107 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS srf_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Setup is +5.6 ps at SS and hold +9.0 ps at FF, in every mode, and the die is 61,372 um² (goal at most 61,400). The lock check found no locked files beside the clone, which stood outside the project's usual folder, and so had nothing to compare; ``signoff lock`` passes in the project, and the top's run, started once the clone could see them, passed its lock check.

Top, by the sign-off command::

    PASS  mutants      2 of 2 items passed, 1156 s
    PASS  drc          3 of 3 items passed, 4358 s
    PASS  ir           2 of 2 items passed, 5554 s
    PASS  slack        90 of 90 items passed, 5701 s
    PASS  constrained  33 of 33 items passed, 7557 s
    PASS  routing      6 of 6 items passed, 9570 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 484 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scad_srf: 31 passed; not applicable: frozen, antenna, record

Setup is +14.1 ps at SS in the functional and BIST modes (``s_axis_tdata[0]`` to ``u_stream_in.entry[0][0]``), against +8.2 ps in run r12. Hold is +3.8 ps at FF in the functional and BIST modes and +2.7 ps in the scan modes, both on ``m_axis_tready`` to ``u_stream_out.m_axis_tdata[25]``, against +5.7 ps in run r12. The goals read 90.875 M samples/s a lane (at least 90.6), 442,745 um² of die (at most 442,800) and 1,579.1 M samples/s over whole bursts. The mutant check caught 30 of 30, and 18 of 20 in control logic; its survivors are 108 and 111. The levels check read the partition's run above. The DRC read the deck's sample of the die's windows.

Own checks (``make own-checks``, every step passed), one line a step with the figures from its report::

    flow check srf_part: 0 failed      (setup +4.0 ps at SS, hold +9.4 ps at FF)
    flow check scad_srf: 0 failed      (setup +10.6 ps at SS, hold +3.0 ps at FF; 5.11% hold buffers, 24.48% SLVT)
    floorplan check: every item passed at both levels, lanes 139.7/85.4/117.2/141.6 um from their banks
    flat timing: 0 failed              (setup +3.8 ps at SS, hold +5.8 ps at FF, every mode)
    scan-sim-srf_part: PASS, scan-sim-scad_srf: PASS (chain order from the hand-off chain file)
    bist-sim: PASS                     (done 111111, fail 000000 clean and 001000 with u_part3 faulty)
    xcheck: PASS
    IR PASS                            (2.0230% on VDD, 2.3119% on VSS at 1.25 times burst power)
    enable-check: PASS, 12 runs
    enable-check-mutants: PASS, 3 mutants caught
    make own-checks: PASS

Mutant 21 joined the enable check's list, and ``make mutant-proofs`` was added, at later commits (c73d80b and 8001c2a), which change no file that the layout or the sign-off reads. Both were run on the same RTL: the enable check caught all four mutants, and the proofs gave mutant 28 equivalent and the control 17 different.

The enable check on the netlists (``make enable-check-netlists``) was added after the run, and ran on this run's final netlists three times, with three simulator threads and two runs at a time: at commit 70cdbe3 in 84 minutes; with the slot-plan rules below at commit f58914d in 86 minutes (the workload run took 48); and with the rules on when a pass may start at commit 3ec39b1 in 88 minutes, the first 44 of them beside a CI run. Each time it watched 132 macros and 234 clock gates in each run, and every figure it prints (idle cycles, BIST and clearing cycles compared, bank reads written back, the largest lags, and from the second time the slot-plan counts) equals the RTL run's. The copy of the partition netlist with the enable of ``u_accum.g_bank[0].u_rmw.u_sum_gate.u_icg`` tied high failed it. From the third run::

    enable-check-netlist-bad: caught, BENCH FAIL: enable check: clock gate scad_srf_tb.dut.u_part0.u_accum.g_bank[0].u_rmw.u_sum_gate.u_icg.u_enable_watch runs (enable 1, test en...
    enable-check-netlists test=workload: PASS, enable check: 132 macros, 234 clock gates; 2784 idle partiti...
    (the eleven other runs passed alike)
    enable-check-netlists: PASS, 12 runs and the bad netlist caught

The enable check's slot-plan rules were added after the run too (``make enable-check``, ``make enable-check-mutants``), at commit f58914d, with the rules on when a pass may start at commit 3ec39b1. On the RTL every one of the 12 bench runs passed them at both commits, following 2 to 12 base frames a run (the workload run: 12 frames, 16,416 window reads matched with a pass step, 15,552 kernel writes, 15,552 replay reads and 93,312 kernel lookups), and each of the five slot-plan mutants failed them, in the segments run for ``slot_start_rows`` and in the workload run for the others. At 3ec39b1::

    mutant slot_column: caught, BENCH FAIL: enable check: partition 0: window read of row 0 column 0 after step 35 of the pass of row 0, 2 cycles before (cycle 609, ...)
    mutant slot_replay: caught, BENCH FAIL: enable check: partition 0: replay read of row 0 column 1 where row 0 column 0 is next (cycle 624, ...)
    mutant slot_ahead: caught, BENCH FAIL: enable check: partition 0: base write of row 4 while the pass row is 0 (cycle 609, ...)
    mutant slot_start_rows: caught, BENCH FAIL: enable check: partition 0: the pass of row 2 starts before base row 4 is whole (cycle 689, ...)
    mutant slot_start_replay: caught, BENCH FAIL: enable check: partition 0: the pass of row 4 starts before the replay of row 1 ends (cycle 841, ...)
    enable-check-mutants: PASS, 9 mutants caught

In the workload run ``slot_start_rows`` first showed at cycle 26,199, where the partition's own assertion on a base write meeting a window read fired, so its entry uses the segments run, where it shows at cycle 689.

The layout picture in the README is this build's top, drawn by ``scripts/picture.py scad_srf build/scad_srf/6_final.def doc/images/scad_srf.png 1000`` with the cell LEFs and the partition's LEF.

After the run, ``make check-views-srf_part`` and ``check-views-scad_srf`` passed on its views (176 and 404 arcs, within 0.67 and 0.95 ps), and ``make handoff`` wrote both levels' hand-off in 39 s.

Release runs
------------

Release 1.0 is commit e358d2d. Its design, constraints, layout scripts and sign-off configuration are those of commit 8071ebe, whose clean ``make signoff`` is this run. It adds this run's figures to ``runs/signoff.csv``, mutant 21 to the enable check's list, the mutant proofs and documents. ``signoff run signoff/LEVEL.toml --release --out build/signoff_release/LEVEL`` ran on this run's build in a clean clone of that commit. Each release run compares every figure with the record and leaves nothing open.

The partition's ran with four jobs from 17:21 to 18:13 UTC on 2026-12-25::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  design       14 of 14 items passed, 40 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 56 s
    PASS  crossings    6 of 6 items passed, 163 s
    PASS  lvs          7 of 7 items passed, 335 s
    PASS  placement    4 of 4 items passed, 546 s
    PASS  grid         7 of 7 items passed, 658 s
    PASS  rtl          7 of 7 items passed, 883 s
    PASS  bench        15 of 15 items passed, 1045 s
    PASS  macros       11 of 11 items passed, 1118 s
    PASS  parasitics   3 of 3 items passed, 1248 s
    PASS  electrical   25 of 25 items passed, 1249 s
    PASS  slack        72 of 72 items passed, 1251 s
    PASS  corners      17 of 17 items passed, 1251 s
    PASS  coverage     3 of 3 items passed, 1676 s
    PASS  power        3 of 3 items passed, 1798 s
    PASS  routing      6 of 6 items passed, 2012 s
    PASS  exceptions   3 of 3 items passed, 2321 s
    PASS  constrained  33 of 33 items passed, 2322 s
    PASS  clocks       20 of 20 items passed, 2322 s
    PASS  sdc          38 of 38 items passed, 2322 s
    PASS  ir           2 of 2 items passed, 2384 s
    PASS  gatesim      24 of 24 items passed, 2461 s
    PASS  drc          3 of 3 items passed, 2991 s
    PASS  mutants      2 of 2 items passed, 3037 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       8 of 8 items passed, 116 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS srf_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The top's first release run, with nine jobs beside the partition's four, was stopped by the machine's out-of-memory killer at 18:12 UTC after its checks up to LVS had passed, and gave no verdict. It ran again alone with eight jobs, from 20:11 to 23:01 UTC (2 h 50 min)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  design       14 of 14 items passed, 55 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 127 s
    PASS  coverage     3 of 3 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  rtl          6 of 6 items passed, 279 s
    PASS  gatesim      24 of 24 items passed, 395 s
    PASS  crossings    17 of 17 items passed, 438 s
    PASS  mutants      2 of 2 items passed, 1089 s
    PASS  placement    4 of 4 items passed, 2323 s
    PASS  grid         7 of 7 items passed, 2864 s
    PASS  lvs          7 of 7 items passed, 3428 s
    PASS  drc          3 of 3 items passed, 3920 s
    PASS  parasitics   3 of 3 items passed, 5189 s
    PASS  electrical   25 of 25 items passed, 5190 s
    PASS  slack        90 of 90 items passed, 5192 s
    PASS  corners      17 of 17 items passed, 5192 s
    PASS  power        5 of 5 items passed, 5353 s
    PASS  ir           2 of 2 items passed, 7169 s
    PASS  exceptions   3 of 3 items passed, 7532 s
    PASS  constrained  33 of 33 items passed, 7532 s
    PASS  clocks       32 of 32 items passed, 7533 s
    PASS  sdc          40 of 40 items passed, 7533 s
    PASS  macros       7 of 7 items passed, 7644 s
    PASS  routing      6 of 6 items passed, 9805 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 426 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS scad_srf: 32 passed; not applicable: frozen, antenna

``make handoff`` on this build wrote both levels' GDS, LEF, Liberty at SS, TT and FF, netlist, parasitics at SS and FF, constraints by mode, scan chain file and test protocol in 39 s. Neither release run checked the enable check, the mutant proofs or the project's own checks, which this run's ``make signoff`` ran on the same design files.

Clock trees
-----------

The flow check measures each clock's arrival at the registers' clock pins, midway between early and late, with the skew that the timer reports between registers joined by a path. The flow's tree builder works to 25 ps of skew, and the sign-off holds registers on port paths to 30 ps of the mean arrival (5% of the core period at most). Figures of run r13's final databases:

.. list-table::
   :header-rows: 1

   * - level
     - modes
     - clock
     - sinks
     - SS min / mean / max
     - skew at SS
     - FF min / mean / max
     - skew at FF
   * - partition
     - functional, BIST (``core_clk``); shift, capture (``tck``)
     - ``core_clk`` or ``tck``
     - 11,363
     - 262.1 / 385.4 / 415.9 ps
     - 213.8 ps
     - 149.0 / 216.7 / 239.0 ps
     - 132.3 ps
   * - top
     - functional, BIST
     - ``core_clk``
     - 15,250
     - 625.6 / 635.1 / 652.2 ps
     - 338.6 ps
     - 410.4 / 420.0 / 432.2 ps
     - 222.6 ps
   * - top
     - functional, BIST
     - ``hclk``
     - 110
     - 100.2 / 107.6 / 108.2 ps
     - 10.8 ps
     - 64.2 / 68.8 / 69.5 ps
     - 6.8 ps
   * - top
     - functional, BIST
     - ``tck``
     - 73
     - 499.8 / 543.7 / 550.0 ps
     - 63.2 ps
     - 328.0 / 355.6 / 359.9 ps
     - 39.2 ps
   * - top
     - shift, capture
     - ``tck`` through both roots
     - 15,433
     - 499.8 / 648.5 / 666.1 ps
     - 338.6 ps
     - 328.0 / 428.5 / 441.0 ps
     - 222.6 ps

The skews above 25 ps have these causes:

- Partition: the 22 macro clock pins count among the sinks and stand on the early branch at 262 to 263 ps at SS, as the specification's clock plan places them, so that hold at the macro inputs costs at most one buffer. Without them the registers span 364 to 416 ps. The latest are the gated registers of the lanes and the readout behind their clock gates. This was read from each register's arrival on the final database.
- Top, ``core_clk``: the top's registers span 27 ps at SS (625.6 to 652.2). The reported skew counts the partitions' ``core_clk`` pins, which lead the top's registers by the partitions' insertion delay (335.6 ps at FF in the ECO's report), as the clock plan requires for the two levels to meet. Flat timing judges that boundary and passes.
- Top, ``tck`` in the shift and capture modes: the tree is the core tree behind the root mux (625 to 666 ps at SS), and the TAP's own registers, on tck's branch ahead of the mux, arrive from 499.8 ps. No shift path joins the TAP's registers to the core's. Flat timing reads 8.8 ns of setup on the worst TAP path in the scan modes.
- Top, ``tck`` in the functional mode. This was traced after the run on run r13's final top database, with the flow's routed parasitics at SS and the functional constraints (``report_clock_skew``, ``report_arrival`` at every ``tck`` sink, and ``report_checks`` of the two pairs that the skew report names). The 63.2 ps is the setup skew of the scan path from ``u_bist_ctrl.u_status_sync.q[11]`` (late arrival 582.4 ps) into the lockup latch ``scan_lockup_36_0``, which opens on tck's falling edge (early arrival 468.2 ps), less 50.9 ps of common-path credit. ``tck``'s tree is 29 buffers deep and splits after the 22nd. The 64 rising-edge registers of the TAP and of the BIST status synchronizer arrive within 2 ps of each other (548.3 to 550.0 ps, mean of early and late). The eight falling-edge registers of the TAP (the four instruction bits, test mode, BIST select, ``tdo`` and its enable), behind a clock inverter, and the lockup latch hang on branches whose last seven stages are BUFx12f in place of BUFx8 (about 14 ps a stage against 21), and arrive 40 to 50 ps earlier (499.8 to 508.5 ps). Every path between the two groups is a half-cycle path of 10 ns at tck's 20 ns period. The two that the report names have 9,296.6 ps of setup slack and 10,186.0 ps of hold slack at SS. The skew costs nothing there, and the tree stands as built.

Not done, and noticed
---------------------

- The sign-off's mutant check still counts 21, 28 and 29 in the partition and 108 and 111 at the top as survivors, because its benches leave out the enable check that catches four of them and it reads no project proof.
- The enable check takes a partition as idle after settle times of 500 and 1,000 cycles. Its slot-plan rules and its run on the netlists came after this run (see above), and are not part of this run's ``make signoff``. Of the macros' data the slot-plan rules check only that base writes carry zero kernel fields.
- The trim reckons hold on joined nets without parasitics, so the stream input paths keep 24 ps of hold at FF after routing, about three buffers more than they need.
- The partition run's lock check had no locked files beside its clone and compared nothing (see above).
- DRC ran on the deck's sampled windows at both levels.
