Run r11: the top's port buffers, Vt recovery and full sign-off
==============================================================

Both levels were rebuilt from an empty build folder on a new machine. The partition came out as in run r10: its ECO ended at +4.04 ps in two rounds, and the flow check reads the same. The top was changed for the two misses that run r10 left, 32 unbuffered inputs and an SLVT share 0.01% over its bound. The build of commit d630f39 went through the full sign-off, which found one setup miss of 0.37 ps. The Vt stage was then given a raise of the slowest paths (commit 6a20391), and that final build went through the sign-off's slack check again.

Port buffers
------------

The top's flow never put a cell on its ports, and the sign-off's electrical check found 32 inputs meeting logic with no buffer. The partition's way, a buffer on each bare port ahead of the clock tree, was tried first. Hold repair then put its chains between the port and that buffer, so that on the stream inputs the buffer stood behind ten or more hold buffers and added 30 to 40 ps at SS to paths that already had little setup to spare. Detailed routing left -57.6 ps, and three ECO rounds ended at -15.7 ps on eight stream input endpoints::

    u_stream_in.entry[1][43]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1301.35 1317.06  -15.71 (VIOLATED)
      ...
      1    0.6   10.5   30.0 1243.9 v hold62417/Y (BUFx2_ASAP7_75t_R)
      2    1.6   17.3   41.1 1285.0 v port_buffer40621/Y (BUFx4_ASAP7_75t_R)

The buffers are now given after hold repair, in each repair round on the global routes and in each ECO round (commit fabc3a8). A port that hold repair has already given a buffer keeps it, and an input that no cell reads gets none, since it switches nothing. On the build of commit d630f39 the first round added 181 buffers and the later calls none. A scan of its final database found every signal port that a cell reads meeting a single buffer or inverter, and 25 unread inputs.

The first attempt to build this stopped in the route stage, since the route script did not read the procedure that the output ports need (commit d630f39).

Vt recovery
-----------

A new stage between the ECO and the final files swaps SLVT cells with at least 25 ps of setup to their LVT twins (commit 1c7954b). The twins have the same footprint and pins, so no wire is redone and the ECO's routing stands. One session reads the ECO's database with extracted wires and swaps in batches of 200, from the cell with the most slack down, and keeps a batch only while no scene's worst setup or hold falls. It writes the list, and a second session makes the swaps on the ECO's database, since extraction drops the router's patches from the database in memory. Cells on clock nets are left alone. The stage stops at 27% of the cells, a point below the bound, so that a later ECO has room.

On the build with the early port buffers it took 1,524 cells and the share from 29.10% to 27.00%, with every scene's slack unchanged. On the build of commit d630f39 it took 493 cells, from 27.71% to 27.00% (18,828 of 69,737 cells), with every slack unchanged.

Synthesis order
---------------

The top's synthesis read the partition's slow view only where the file already existed. In a build from an empty folder the top was synthesized before the views were written, and the next make call synthesized it again with them. The view is now a prerequisite of the top's synthesis (commit f1c6176), so a build from an empty folder gives the same top as a later call.

The partition's ECO ran again, to identical files, whenever one make call asked for two of its files, as ``make gds views`` and ``make handoff`` do: a pattern rule with three targets made GNU make remake the group when it met its second target. The rule is now an explicit group, as the top's are (commit 58ad2b9); a copy of the build folder with the ECO stubbed out showed the ECO run for the old rule and not for the new one.

Build of commit d630f39
-----------------------

.. list-table:: Final databases of the build of commit d630f39, by the flow's own checks
   :header-rows: 1

   * - item
     - run r10
     - run r11
   * - partition setup at SS, flow check
     - +4.0 ps
     - +4.0 ps
   * - top setup at SS after detailed routing
     - -15.2 ps
     - -7.7 ps
   * - top setup at SS, after the ECO (three rounds)
     - +1.3 ps
     - +2.0 ps
   * - top hold at FF, functional and shift
     - +5.4 ps and +5.4 ps
     - +5.4 ps and +5.4 ps
   * - top hold buffers
     - 5,871, 5.42% of cell area
     - 5,765, 5.36% of cell area
   * - top SLVT share
     - 28.01% (at most 28%)
     - 27.00%
   * - top scan wiring
     - 4.65%
     - 4.65%
   * - top cell area
     - 11,872 um²
     - 11,875 um²
   * - flat timing, setup at SS and hold at FF
     - +3.8 ps and +5.4 ps
     - +3.8 ps and +5.4 ps
   * - IR budget, VDD and VSS
     - 2.35% and 2.27%
     - 2.35% and 2.26%

Both flow checks report no failure. The top's one open item is its 61 unconstrained endpoints, pending as before.

Own checks of the final build
-----------------------------

``make flat-timing`` meets every mode at both corners: setup +3.8 ps at SS in the functional and BIST modes, hold +18.7 ps at SS and +5.4 ps at FF. ``make scan-sim-srf_part`` and ``scan-sim-scad_srf`` shift all 6 and all 40 chains. ``make bist-sim`` reads done 111111 and fail 000000, and 001000 with ``u_part3`` faulty. ``make xcheck`` passes. ``make ir-budget`` passes::

    scad_srf  VDD   burst (higher power)  736.00    920.00    1314.29     11.184   1.5977  yes
    scad_srf  VSS   burst (higher power)  736.00    920.00    1314.29     9.480    1.3543  yes
    PASS VDD: 16.441 mV over both levels, 2.3487 % of the supply (at most 3 %) at 1.25 times power
    PASS VSS: 15.826 mV over both levels, 2.2609 % of the supply (at most 3 %) at 1.25 times power

Partition sign-off
------------------

``signoff run signoff/srf_part.toml --record`` on the final partition ended in ``SIGNOFF PASS srf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record``. Setup is +5.6 ps and hold +9.0 ps. The run wrote the partition's figures to ``runs/signoff.csv``, which held those of run r09.

Top sign-off of the build of commit d630f39
-------------------------------------------

``signoff run signoff/scad_srf.toml`` ran alone on the machine, with the DRC deck on 909 of the die's 4,545 windows. The pending list it read held only the flow's endpoint row. Lines from its log::

    PASS  gatesim      24 of 24 items passed, 487 s
    PASS  mutants      2 of 2 items passed, 1260 s
    PASS  lvs          7 of 7 items passed, 1670 s
    PASS  drc          3 of 3 items passed, 3531 s
    PASS  crossings    18 of 18 items passed, 4100 s
    PASS  electrical   25 of 25 items passed, 5247 s
    FAIL  slack        88 of 90 items passed, 5253 s
            fail setup/func/SS: -0.000366 ns (at least 0), s_axis_tdata[7] to u_stream_in.entry[0][7]$_DFFE_PP_/D; 1 of 31180 endpoints miss, by 0.000366 ns in all
            fail setup/bist/SS: -0.000366 ns (at least 0), s_axis_tdata[7] to u_stream_in.entry[0][7]$_DFFE_PP_/D; 1 of 31180 endpoints miss, by 0.000366 ns in all
    PASS  power        5 of 5 items passed, 7143 s
    FAIL  constrained  27 of 33 items passed, 8132 s
            fail output_delay/func: 36 outputs have no set_output_delay: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 31 more
            fail endpoints/func: 36 endpoints are unconstrained: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 31 more
    PASS  ir           2 of 2 items passed, 8543 s

Also passed: lock, rebuilt, size, structure, design, bench (17 of 17), coverage, equivalence, RTL, placement, grid, parasitics, corners, macros, exceptions, clocks and sdc. The electrical check now passes its port buffer item. The mutant check's survivors are 108 and 111, as in run r10.

The slack miss is the stream input path that the flow's extraction read 2.4 ps better. Its tail is four RVT hold buffers and an SLVT gate::

     1    0.5324    0.0149    0.0378    1.1323 v hold72980/Y (BUFx4_ASAP7_75t_R)
     1    0.6098    0.0151    0.0406    1.1729 v hold72981/Y (BUFx4_ASAP7_75t_R)
     1    0.5227    0.0104    0.0297    1.2026 v hold72982/Y (BUFx2_ASAP7_75t_R)
     1    0.6424    0.0109    0.0283    1.2309 v hold63958/Y (BUFx2_ASAP7_75t_R)
     1    0.6008    0.0147    0.0275    1.2584 v _074025_/Y (AO32x1_ASAP7_75t_SL)

The constrained check fails on the 36 top scan outputs that the partitions drive, in every mode: the partition views are written in the functional mode, which holds test mode at 0, so the views carry no arc to the partitions' ``scan_out`` pins, and the functional and BIST constraints give these outputs no output delay. This is the sign-off's view of the flow's own endpoint row, which run r10's sign-off did not reach. The fix needs views with the shift arcs and output delays on these outputs in every mode, and then a new top.

The rest of the run, which took about three hours in all (from 01:36 to 04:32 UTC)::

    PASS  routing      6 of 6 items passed, 10431 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 111 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL scad_srf (not signed off): 29 passed; failed: slack, constrained; not applicable: frozen, antenna, record

It ran with ``--record``, and wrote the top's figures of this build to ``runs/signoff.csv`` for the first time.

Final build: Vt raise
---------------------

The Vt stage now first gives cells on paths with less than 5 ps of setup their SLVT twin, where every path through them keeps 12 ps of hold, and keeps a pass only while no scene's worst hold falls (commit 6a20391). On the routed top it raised 11 cells and took the flow's worst setup at SS from +1.98 to +5.00 ps, with hold unchanged. The recovery then swapped 504 cells, back to 27.00% SLVT. Only the Vt stage and the GDS were built again; the ECO's database is that of the build above.

The flow check on the final database reads setup +5.0 ps at SS, hold +5.4 ps at FF, 27.00% SLVT (18,828 of 69,737 cells) and 5.36% hold buffers, with no failure. ``make flat-timing`` meets every mode (setup +3.8 ps at SS, hold +5.4 ps at FF), ``make scan-sim-scad_srf`` shifts all 40 chains, and ``make bist-sim`` reads done 111111 and fail 000000, and 001000 with ``u_part3`` faulty.

``signoff run signoff/scad_srf.toml --only slack`` on the final build passed::

    PASS  slack        90 of 90 items passed, 2671 s
    SIGNOFF PARTIAL scad_srf (not signed off): 1 passed; not run: lock, design, bench, ...

Its worst setup is +3.8 ps at SS in the functional and BIST modes, and its worst hold +5.3 ps at FF in every mode. The stream input path that missed by 0.37 ps now has 3.8 ps in hand by the sign-off's timer. A second run of the slack check with ``--record`` passed alike (90 of 90) and renewed the top's slack figures in ``runs/signoff.csv``, so its setup slack is that of the final build.

Not done
--------

- The full sign-off was not run again on the final build: only its slack check was. The raise took 11 cells to SLVT and the recovery 504 SLVT cells to LVT, each to a twin with the same footprint and pins, so the wires, the cells' places and the connections are those of the build of commit d630f39, whose full run is above; the checks that read the masters (DRC on the implant layers, LVS, power, IR, gate-level simulation, equivalence) were not repeated on the final build.
- The 36 partition scan outputs at the top fail the constrained check in every mode, pending with their figures.
- Mutants 108 and 111 at the top, and 21, 28 and 29 in the partition, still survive, as in run r10.
