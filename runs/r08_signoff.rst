First full sign-off at both levels
==================================

The sign-off command ran in full on the routed partition and on the routed top of run r07, with the project's own checks of the final netlists beside it. The partition's layout was the one before its denser grid (commit 5c60232), which is not yet signed off.

Partition
---------

``signoff run signoff/srf_part.toml`` ended in ``SIGNOFF FAIL srf_part (not signed off): 27 passed; failed: ir``. Setup and hold pass in every mode at both corners (worst setup +18.0 ps, worst hold +5.5 ps), as do the electrical, clock, crossing, equivalence, gate-level simulation, DRC, LVS, coverage, mutant and fault checks. Lines from the report::

    PASS  slack        72 of 72 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 131 of the die's 651 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.1793 % (at most 0.4), 8.25 mV at clkbuf_leaf_21_macro_clock (283.662, 202.77)
            fail drop/VSS: 1.1894 % (at most 0.4), 8.33 mV at clkbuf_2_0__f_macro_clock (33.048, 160.38)

The drop came from the M1 and M2 rails, worst at clock buffers on rail runs that end at a bank, and from a rail below the banks that the macro grid's halo left without a via. Making each level of the grid ideal in turn on a copy of the layout took the worst drop from 8.25 mV to 2.77 mV with ideal rails, 7.14 mV with ideal M2 to M5 via stacks and 7.24 mV with ideal M5 straps. The flow now has M5 straps every 2.88 um, a strap pair at each row end beside a macro and a 0.54 um macro halo. A scratch build of that grid read 0.264% on VDD and 0.253% on VSS in the sign-off's power and IR checks, with no router violation and setup at +8.4 ps by the flow's extraction. Its full sign-off is not run.

The gate-level check first failed every run at 4 ns: the bench never drove a falling edge on ``trst_n``, so the TAP kept a random test mode and the core clock stayed on the idle ``tck``. It passed once the bench gave ``trst_n`` a real edge (commit 34b0a93).

Three mutants survive: ``u_mbist.bist_ce`` stuck at 1 under reset in a bank wrapper, bit 1 of the move count in the accumulator's second-ready case, and the kernel store's access enable stuck at 1. Each needs a better test.

Top
---

The top's full run on the final top of run r07 had not ended when this record was written; its first attempt had stopped unseen while three sign-off runs and the continuous-integration build shared the machine. Of the checks it had reached, these passed: lock, rebuilt, design, size, structure, equivalence, bench, the RTL match, placement, coverage, gate-level simulation (24 of 24), grid, LVS, mutants and macros. Crossings failed two items::

    FAIL  crossings    17 of 19 items passed
            fail synchroniser/u_tap.bist_select*: u_tap.bist_select*: matches no crossing that an earlier entry has not taken
            fail synchroniser/u_bist_ctrl.done_status*: u_bist_ctrl.fail_status[5] to u_bist_ctrl.u_status_sync.meta[11]:
                 stage 1 of 2 (u_bist_ctrl.u_status_sync.meta[11]) must feed one flip-flop of its own clock and nothing else,
                 and feeds scan_lockup_36_0, u_bist_ctrl.u_status_sync.q[11]

Every mode holds BIST select by case analysis, so its entry matched nothing and was removed. The second item is a fault of the scan stitching: the tck segment of chain 36 ends on a synchronizer's first stage, whose output then also feeds the lockup latch into the next segment. The stitcher keeps such stages off the ends of chains but not off the ends of segments; the fix belongs in the stitching script and is open. Slack, electrical, clock, IR and DRC results of the top were not reached.

Project checks on the final netlists
------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, ``make scan-sim-scad_srf``
     - all 40 chains shift: 36 through the partitions (1,889 or 1,890 flops) and 36 to 39 at the top (3,845 or 3,846 flops)
   * - BIST, ``make bist-sim``
     - ``BIST STATUS done 111111 fail 000000``, and ``fail 001000`` with the memories of ``u_part3`` faulty
   * - flat timing, functional and BIST modes
     - setup -4.2 ps at SS on 5 paths from ``u_part5`` into the readout chain's last node, hold +5.4 ps at FF
   * - flat timing, scan modes
     - hold -107.6 ps (SS) and -91.5 ps (FF) on 2 paths from the hclk tree's request register into the core tree's synchronizer
   * - equivalence of the routed netlists, in the build of the continuous-integration run of commit 4d9b2eb
     - both levels equivalent to the RTL, with ``scan_en`` held at 0

In the scan modes ``tck`` reaches the bus registers through the hclk root about 400 ps before it reaches the core registers through the core root, which leaves the scan-mode hold misses above. A tree that brings the two roots together in the scan modes is not built yet (run r07).
