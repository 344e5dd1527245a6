Run r10: top grid, stream input region and full sign-off
=========================================================

Both levels were rebuilt from a clean build folder on a new machine. The build of commit b135616 gave the partition of run r09 to the byte (ECO +3.66 ps, flow check -2.0 ps), but not the top: detailed routing left -96.3 ps at SS where run r09 had -43.1 ps, and three ECO rounds took it to +4.3 ps. That build's IR budget read 3.19% on VDD and 3.49% on VSS. The changes below were made on it and built together as the final build of this run, from commit c01cd28. Its sign-off ran at commit 7afcae1, whose later commits add only testbench checks.

Partition ECO
-------------

The partition's ECO freed ``scan_en``, ``scan_in`` and ``bist_start`` for its whole session, so that repair would also see the shift paths. With them free, the timer read the worst kernel store path (into ``u_tensor.history_yy[0][17]``) 8 ps faster than with them held as the functional constraints hold them::

    A check-like: -1.97296142578125
    B with free test inputs: 3.5079803466796875

This was the gap between the ECO's +3.7 ps and the flow check's -2.0 ps of run r09. Setup is now judged and repaired with the inputs held, and hold with them free (commit 247a5ae). The ECO took two rounds and ends at +4.04 ps, and the flow check reads the same +4.0 ps on the database read back.

Top grid
--------

On a copy of the routed top, the grid was rebuilt with changed M7 straps and solved at a uniform input activity of 0.15 with each partition drawing 145 mW. The worst drops by region showed that the strips set the drop, and halving the rail run to the nearest via stack halved it:

.. list-table:: Worst top drop on a copy of the routed top, uniform activity
   :header-rows: 1

   * - M7 straps
     - VDD
     - VSS
     - at the partitions' pins (VDD)
   * - 0.544 um every 10.8 um (as built)
     - 27.8 mV, west strip
     - 32.0 mV, east strip
     - 6.7 mV
   * - 0.544 um every 5.4 um
     - 14.1 mV
     - 16.6 mV
     - 6.3 mV
   * - 0.288 um every 5.4 um
     - 15.3 mV
     - 18.2 mV
     - 6.7 mV
   * - 0.160 um every 2.7 um
     - 13.7 mV
     - 15.7 mV
     - 6.6 mV

The narrow straps at 5.4 um keep the M7 metal and about the blocked tracks below of the wide ones, so they were taken (commit 99a2692).

Stream input region
-------------------

The first top built with the new grid reached -1.3 ps of setup in its ECO rounds but kept -25.4 ps of hold at FF on 132 stream input endpoints, so no round was kept. Hold repair could not pad them without breaking setup at SS (``RSZ-9487``). One tree buffer drove 180 um of wire along the west strip, because the placer had drawn the stream input's error flags 170 um south towards the bus registers, and the tree reached them on the branch of the registers at the mouth. Wire delay hardly scales between the corners, so those registers were 95 ps late against the mean arrival at FF and 52 ps early at SS::

     52.65  453.36 ^ clkbuf_14_1__f__017029_/Y (BUFx12f_ASAP7_75t_SL)    FF, hold
     58.33 1275.23 ^ clkbuf_14_1__f__017029_/Y (BUFx12f_ASAP7_75t_SL)    SS, setup

Bounding every tree stage to 60 um of wire instead made a tree of 30 levels, moved the mean arrival at SS from 680 ps to 960 ps and left -85.8 ps of setup, so that change was reverted. The stream input is now held within 40 um of the spine's axis (commit c01cd28). After the second repair round on the global routes, 144 gcell edges were over the adjusted capacity, against 668 in the first build with the new grid. Detailed routing left -15.2 ps (-124.8 ps in that first build), and three ECO rounds reached +1.3 ps with hold met in every mode.

.. list-table:: Final databases, by the flow's own checks
   :header-rows: 1

   * - item
     - build of commit b135616
     - final build
   * - partition setup at SS, flow check
     - -2.0 ps
     - +4.0 ps
   * - top setup at SS after detailed routing
     - -96.3 ps
     - -15.2 ps
   * - top setup at SS, final
     - +4.3 ps
     - +1.3 ps
   * - top hold at FF, functional and shift
     - +4.0 ps and +3.3 ps
     - +5.4 ps and +5.4 ps
   * - top hold buffers
     - 8,231, 5.81% of cell area
     - 5,871, 5.42% of cell area
   * - top SLVT share
     - 17.17%
     - 28.01% (at most 28%)
   * - top scan wiring
     - 4.45%
     - 4.65%
   * - flat timing, setup at SS
     - -2.0 ps on 18 paths in ``u_part0``
     - +3.8 ps
   * - IR budget, VDD and VSS
     - 3.19% and 3.49%
     - 2.35% and 2.27%

The top's SLVT share misses its bound by 0.01% (19,455 of 69,448 cells). The ECO's rounds keep setup repair going until 6 ps are in hand, and these rounds swapped cells to SLVT. The miss is listed as ``flow_scad_srf_slvt``. A swap of SLVT cells with slack to spare back to LVT on the routed database needs no new wires and is the next step.

Own checks of the final build
-----------------------------

``make flat-timing`` meets every mode at both corners (setup +3.8 ps at SS in the functional and BIST modes, hold +18.6 ps at SS and +5.4 ps at FF). ``make scan-sim-srf_part`` and ``scan-sim-scad_srf`` shift every chain, ``make bist-sim`` reads done 111111 and fail 000000, and 001000 with ``u_part3`` faulty, and ``make xcheck`` passes. ``make handoff`` wrote both levels' GDS, LEF, Liberty for three corners, netlist, SPEF, constraints by mode, scan chain order and test protocol. ``make ir-budget`` passes::

    scad_srf  VDD   burst (higher power)  736.12    920.15    1314.50     11.182   1.5974  yes
    scad_srf  VSS   burst (higher power)  736.12    920.15    1314.50     9.513    1.3590  yes
    PASS VDD: 16.439 mV over both levels, 2.3484 % of the supply (at most 3 %) at 1.25 times power
    PASS VSS: 15.859 mV over both levels, 2.2656 % of the supply (at most 3 %) at 1.25 times power

Partition sign-off
------------------

``signoff run signoff/srf_part.toml`` on the final partition, with the testbench of commit b135616, ended in ``SIGNOFF PASS srf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals``. Setup is +5.6 ps and hold +9.0 ps. The mutant check caught 27 of 30 in its first draw and 20 of 20 in control logic, with the same three survivors as run r09.

Top sign-off
------------

``signoff run signoff/scad_srf.toml`` on the final top ran with the DRC deck on 909 of the die's 4,545 windows. Lines from its log::

    PASS  gatesim      24 of 24 items passed, 457 s
    PASS  crossings    18 of 18 items passed, 639 s
    PASS  mutants      2 of 2 items passed, 1239 s
    PASS  lvs          7 of 7 items passed, 3359 s
    PASS  drc          3 of 3 items passed, 3852 s
            note: the deck ran on 909 of the die's 4545 windows; --seed draws others
    FAIL  electrical   24 of 25 items passed, 6668 s
            fail port_buffers: 32 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[1], ahb_haddr[2] and 27 more
    FAIL  slack        90 of 91 items passed, 6677 s
            fail pending/*: nothing fails under the pending row scad_srf:slack:*: remove the row

Setup and hold are met in every mode at SS, TT and FF. The worst setup is +0.5 ps at SS, in the functional and BIST modes, on a path from ``s_axis_tdata[9]``, and the worst hold is +5.3 ps at FF. The slack check failed only because the pending row of run r09 still stood, so the row is removed. The IR check passes, with 1.81% on VDD and 1.78% on VSS against the top's 2.0% at the sign-off's own power (739 mW).

The electrical check found 32 inputs, the AHB-Lite address among them, that meet logic with no buffer between. The top's flow never puts a cell on its ports, where the partition's ECO does (``buffer_bare_ports``). This stands pending as ``scad_srf:electrical:port_buffers``, and the fix is that step in the top's ECO.

When this record was written, the run was still in its constraint audits, and its routing, levels and fault checks had not yet reported.

Testbench
---------

Three tests were added for the top's surviving mutants. A BIST run now steps the core clock between TAP status reads from cycle 2,560 on and checks that the six done bits rise together, that each fail bit rises one cycle before its done bit, and the final fail bits. The segments test follows every base segment with a header alone. A base frame is sent to each partition in turn and must take the same cycles to its first output beat in each (5,542). Mutants 19, 96 and 109 fail these tests, and the clean design passes. Mutants 108 and 111 at the top, and 21, 28 and 29 in the partition, still survive. Reading the RTL, the first four add only reads that no output uses, and the two-beat move of 28 is never reached, but none of this is proved. The whole bench took 32.5 s against 28.2 s before, on a loaded machine, and the sign-off's bench check once added its runs to 39.6 s at a load of 13.

Not done
--------

- The build of commit b135616 had its top sign-off stopped by the machine's memory while its DRC deck ran beside a layout build, after passing lock, rebuilt, size, design, structure, equivalence, RTL, bench, coverage, gate-level simulation and mutants. Its partition run was stopped once the final build replaced it.
- The SLVT share of the final top is over its bound by 0.01%.
- ``runs/signoff.csv`` still holds the partition's figures of run r09, since no run of this record wrote it.
