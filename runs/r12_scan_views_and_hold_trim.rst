Run r12: the partition's scan arcs, the top's hold trim and full sign-off
=========================================================================

Run r11 left the top's full sign-off with two failed checks: slack, by 0.37 ps on one stream input path (which its final build met), and constrained, on the 36 scan outputs that the partitions drive. This run gives the partition's views their scan arcs, holds the partitions' scan outputs at 0 in the functional and BIST modes, builds a new top, and takes surplus hold buffers off its setup-critical paths in the ECO. The partition's layout is that of run r11: only its views were written again.

Partition views with the scan arcs
----------------------------------

The views were written from the BIST mode's constraints, which hold test mode, ``scan_en`` and ``scan_in`` at 0. They had no arc to ``scan_out`` and no setup or hold arc from ``scan_in``, so at the top the 36 partition-driven scan outputs had no arrival in any mode, and the scan inputs into the partitions were never timed. The views now come from constraints of their own, which hold no pin by case analysis (commit f0dedf2). A comparison of every arc of the old and new views found the functional arcs unchanged at SS and FF, and these new ones::

    scan_en     core_clk    setup_rising, hold_rising
    scan_in[*]  core_clk    setup_rising, hold_rising      (6 pins)
    scan_out[*] core_clk    falling_edge                   (6 pins, from the lockup latches)
    scan_out[*] test_mode   combinational                  (6 pins)

The file lies outside the partition's constraints folder, since every layout stage of the partition depends on the files there. A first copy in that folder started the partition's layout again; it was stopped in placement, and the stages that had run gave files equal to the earlier ones by their sums.

A view carries no cell function, so the top can no longer see that a partition's scan outputs are 0 while test mode is 0. The top's functional and BIST constraints now set that case on the partitions' ``scan_out`` pins (commit b80d07f). The top's scan simulation checks it on the final netlists: until the SCAN instruction is updated, all 36 partition scan outputs must be 0 while the lockup latches hold X. On the run r11 netlists it passed in 15 samples. With ``+ungate_part=3``, which forces the net at partition 3's test mode pin high, it failed on partitions 3 and 0, which share that net::

    ERROR: tb/scan_shift_tb.sv:288: partition scan outputs 000000000000xxxxxx000000000000xxxxxx while test mode is 0
    gated scan outputs: FAIL, 15 of 15 samples not 0
    SCAN FAIL

Top layout
----------

The new views changed the top's synthesis (56,018 cells, against 56,039) and so its placement. Detailed routing ended at -51.2 ps at SS on 117 endpoints, where run r11 had -7.7 ps. The ECO as it stood reached -5.5 ps in three rounds, on one stream input path, and the Vt raise took 159 cells to SLVT without gain: the path was SLVT throughout. Its report showed why::

    Startpoint: s_axis_tdata[48] (input port clocked by core_clk)
    Endpoint: u_stream_in.entry[1][48]$_DFFE_PP_
                            680.72  680.72   clock network delay (propagated)
                            310.00  990.72 v input external delay
      ... 13 hold buffers (hold55927 to hold45898), 15 to 21 ps each at SS ...
                            601.06 1290.72   clock network delay (propagated)
                                     -5.53   slack (VIOLATED)

Thirteen hold buffers stood on it, while the endpoint kept 59 ps of hold at FF in both the functional and the shift mode. Each ECO round now first takes hold buffers off the paths under the setup target, at most two a path, where the worst hold slack through the buffer over all scenes is at least 35 ps (commit 4e1cb61). Only the ECO and later stages were built again. The first round took off 128 buffers and routed 278 nets again, and ended at +7.0 ps at SS with hold +5.8 ps at FF. No further round was needed. The Vt stage then found nothing to raise, and with 24.99% SLVT nothing to recover.

.. list-table:: Final databases by the flow's own checks
   :header-rows: 1

   * - item
     - run r11, final build
     - run r12
   * - top setup at SS after detailed routing
     - -7.7 ps
     - -51.2 ps (117 endpoints)
   * - top setup at SS, final
     - +5.0 ps
     - +7.0 ps (ECO, one round)
   * - top hold at FF, functional and shift
     - +5.4 ps and +5.4 ps
     - +5.8 ps and +5.8 ps
   * - top hold buffers
     - 5,765, 5.36% of cell area
     - 6,682, 5.65% of cell area
   * - top SLVT share
     - 27.00%
     - 24.99% (17,642 of 70,604 cells)
   * - top scan wiring
     - 4.65%
     - 4.71%
   * - top cell area
     - 11,875 um²
     - 11,897 um²
   * - flat timing, setup at SS and hold at FF
     - +3.8 ps and +5.4 ps
     - +3.8 ps and +5.8 ps
   * - IR budget, VDD and VSS
     - 2.35% and 2.26%
     - 2.03% and 2.31%

The top's flow check reports no failure. Its unconstrained endpoints fell from 61 to 25: the AHB-Lite inputs that no register bit reads, which stay pending.

Own checks of the final build
-----------------------------

``make flat-timing`` meets every mode at both corners: setup +3.8 ps at SS (a path inside partition 4) and hold +5.8 ps at FF. ``make scan-sim-scad_srf`` shifts all 40 chains and reads the partition scan outputs at 0 in 15 samples before the SCAN instruction. ``make bist-sim`` reads done 111111 and fail 000000, and 001000 with ``u_part3`` faulty. ``make xcheck`` passes. ``make ir-budget`` passes::

    PASS VDD: 14.176 mV over both levels, 2.0251 % of the supply (at most 3 %) at 1.25 times power
    PASS VSS: 16.198 mV over both levels, 2.3140 % of the supply (at most 3 %) at 1.25 times power

The early sign-off of the top (``--early`` on the placed DEF, as CI runs it) passes constrained 33 of 33, exceptions and sdc. The equivalence check (``make equivalence-scad_srf``) proves the top's synthesized and final netlists equal to the RTL.

Top sign-off
------------

``signoff run signoff/scad_srf.toml --record`` ran alone on the machine (``-j 11``), with the DRC deck on 909 of the die's 4,545 windows. A first full run on this build stopped at its crossing check: the configuration still took the partitions' scan outputs as asynchronous in the scan modes, an entry that the views' new arcs left matching nothing, and the check failed it as stale::

    FAIL  crossings    17 of 18 items passed, 4055 s
            fail other/u_part*.scan_out: u_part*.scan_out: matches no crossing that an earlier entry has not taken

Every check before it had passed. The run was stopped there, the entry and the six pending constrained rows were taken out (commit 833855e), and the full run started again on the same build, from 07:53 to 10:56 UTC. Lines from its log::

    PASS  gatesim      24 of 24 items passed, 446 s
    PASS  mutants      2 of 2 items passed, 1193 s
    PASS  drc          3 of 3 items passed, 3238 s
    PASS  lvs          7 of 7 items passed, 3530 s
    PASS  crossings    17 of 17 items passed, 5474 s
    PASS  ir           2 of 2 items passed, 5481 s
    PASS  electrical   25 of 25 items passed, 5686 s
    PASS  slack        90 of 90 items passed, 5692 s
    PASS  constrained  33 of 33 items passed, 8141 s
    PASS  exceptions   3 of 3 items passed, 8141 s
    PASS  routing      6 of 6 items passed, 10838 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 108 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scad_srf: 31 passed; not applicable: frozen, antenna, record

Also passed: lock, rebuilt, size, structure, design, bench (17 of 17), coverage, equivalence, RTL, placement, power, grid, macros, parasitics, corners, clocks and sdc. The worst setup is +8.2 ps at SS in the functional and BIST modes, on ``s_axis_tdata[63]`` to ``u_stream_in.entry[1][63]``, and the worst hold +5.7 ps at FF in every mode. The mutant check caught 30 of 30, and 18 of 20 in control logic; its survivors are 108 and 111, as in run r11. The levels check read the partition's run r11 sign-off (``SIGNOFF PASS``), whose GDS and RTL this build uses unchanged. The run wrote the top's figures to ``runs/signoff.csv``: among them 56,012 cells, 11,897 um² of cell area, 739.1 mW and 30 exceptions, two more than before for the case on the partitions' scan outputs in the functional and BIST modes.

The layout picture in the README is this build's, made by ``$PYTHON_EXE scripts/picture.py build/scad_srf/6_final.gds doc/images/scad_srf.png 800 40``.

Not done
--------

- Mutants 108 and 111 at the top, and 21, 28 and 29 in the partition, still survive; no better test was written in this run. By reading the RTL: 21 changes the reset value of a register that is read only when the BIST mode register, reset to 0 and loaded on the same edge, is 1, so no test can tell it apart; 28 changes only a branch that needs both readout slots full with the skid register empty and the output free, which the landing order never gives; 108, 111 and 29 keep a kernel-store SRAM enabled in idle cycles, which reads words that nothing uses and shows only in power. A test for the last three would have to count the macros' enabled cycles against the accesses that the specification gives. None of this is proved.
