Both levels rebuilt, scan-mode clocks joined, second full sign-off
=================================================================

Both levels were rebuilt from a clean checkout, from synthesis to GDS, three times over as the faults below were found: first at commit e6ae78a, then at commits 78ffbe1 and c46a4cd, and last at commit c2e70c3, whose databases are the ones signed off below. A rebuild of both levels to GDS took about 20 minutes on eight threads, of which the partition and its views took 5.

Scan-mode clocks
----------------

Run r08 left hold misses of about 100 ps in the scan modes between the ``hclk`` tree and the core tree, and the sign-off's slack check on a later top read -45.8 ps of hold in ``shift`` from ``core_rst_n`` and the AHB inputs. In test mode the ``hclk`` root mux now takes ``tck`` from the core root (commit 6a0f55f), and the clock stage joins that input to the core-tree buffer whose arrival puts the bus registers at the core registers' mean. The clock, route and ECO stages add the shift mode's scenes once the functional repair stands, so hold is repaired for both modes (commit 4672a5d). Loading the shift mode from the start of the clock stage had left the stream inputs' functional hold at -67 ps, which is why it comes second.

The partitions' registers trailed the top's relays by the partitions' whole insertion delay less the branch's lead, and paths out of the partitions missed setup by 31 ps. A chain of clock buffers now delays the top's register tree at the root until the partitions' lead is within 55 ps of their insertion. In the final top four buffers bring the lead to 314 ps against 354 ps.

Partition output transitions
----------------------------

The first rebuilt top showed 30 slew faults at SS on partition pins, up to 454 ps against the library's 320 ps, on ``out_data[66]``, ``[71]``, ``[73]``, ``[104]`` and others of every partition. Each was driven by one buffer across about 48 um of the partition's own wire, and the partition's view gives the transition at the pin, where the partition's own checks never look. Every partition output is now held to 160 ps into its 4 fF load (commit 78ffbe1), and the slowest output transition of the SS view at its smallest load fell from 375 ps to 50 ps.

Top ECO
-------

The same top's netlist could not be read by the sign-off's netlist reader, because each delay buffer of the register tree had a net of its own name. The nets now have names of their own (commit 78ffbe1).

The second rebuilt top left detailed routing at -13.5 ps at SS on 71 endpoints. Its first ECO round reached +1.5 ps by estimate but left 78 router faults next to the west strip's stream input pins, where the router stops once its count no longer falls, and the round was dropped. The ECO now calls the router again while its count falls, up to four more times (commit c2e70c3). On a copy of that database the counts went 78, 37 and 0 and the round stood at +2.6 ps. In the final build the first ECO round routed cleanly at once.

Partition setup
---------------

The partition's own flow check read -2.2 ps at SS on one kernel store path (``u_front.u_kernel_store.u_tensor.history_yy[0][17]``) of the final database read back from its files, where the ECO had read +2.0 ps in memory. This failed the sign-off's fault check, which needs the flow check to pass on the clean design. The ECO's setup repair now keeps 5 ps in hand, and the repaired database read +3.7 ps in memory, but the same path still reads -2.0 ps when read back. The cause of the gap is not found, and the miss is listed as ``flow_srf_part_setup``.

.. list-table:: Final databases, by the flow's extraction
   :header-rows: 1

   * - item
     - run r07 and r08
     - first rebuild
     - final build
   * - top setup at SS after detailed routing
     - -14.8 ps
     - -60.1 ps
     - -43.1 ps
   * - top setup at SS, final
     - -14.2 ps
     - +4.6 ps
     - +2.0 ps
   * - top hold at FF, functional and shift
     - +5.4 ps, not repaired in shift
     - +6.2 ps and +6.2 ps
     - +6.0 ps and +5.6 ps
   * - partition lead over the top's registers at SS
     - 
     - 305 ps of 360 ps
     - 314 ps of 354 ps
   * - slew faults at partition pins
     - 
     - 30, up to 454 ps
     - none
   * - partition setup at SS, ECO and flow check
     - +18.0 ps
     - +8.4 ps (ECO)
     - +3.7 ps and -2.0 ps
   * - top hold buffers
     - 
     - 
     - 6,761, 4.65% of cell area

Partition sign-off
------------------

``signoff run signoff/srf_part.toml`` on the final partition (commit 1d587cf) ended in ``SIGNOFF PASS srf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record``. Lines from the report::

    PASS  slack        72 of 72 items passed, 1478 s
    PASS  ir           2 of 2 items passed, 2677 s
            drop/VDD: 0.26357 % (at most 0.4), 1.84 mV at u_front.u_kernel_store.g_macro[2].u_sram.u_macro
    PASS  mutants      2 of 2 items passed, 3202 s
            all: 90 % (at least 85), 27 of 30 caught
    PASS  drc          3 of 3 items passed, 3232 s
            note: the deck ran on 131 of the die's 651 windows; --seed draws others
    PASS  faults       8 of 8 items passed, 113 s

The sign-off's slack check gives +6.3 ps of setup at SS and +9.0 ps of hold, where the flow check reads -2.0 ps on the kernel store path above. An earlier run of the same command on the second build failed only its fault check, on that flow check's miss, before the miss was listed. The three surviving mutants are those of run r08: a bank's BIST enable held at 1 in reset, bit 1 of the accumulator's two-beat move count, and the kernel store's access enable held at 1. Reading the RTL, each of them appears to change nothing at the partition's ports (the first and last add only idle reads, and the two-beat move is never reached, which coverage also shows at ``srf_accum.sv`` line 519), but this is not proved and no test kills them yet. The DRC deck ran on a sample of the windows only.

Top sign-off
------------

``signoff run signoff/scad_srf.toml`` on the final top (commit fdaca01) had not ended when this record was written: its DRC deck had reached about 400 of 909 windows after 45 minutes. A first full run on the same databases ended early when the process group of another run was stopped, and a run on the second build was stopped once that build was replaced. Of the checks the current run had reached, these passed: lock, rebuilt, size, structure, design, RTL match, equivalence, coverage, bench, gate-level simulation (24 of 24), placement, grid, mutants, LVS, crossings (18 of 18, with the crossing row gone from the pending list) and macros. A partial run of the timing checks beside it read the functional mode first::

    -0.0034 Startpoint: s_axis_tdata[24] (input port clocked by core_clk) | Endpoint: u_stream_in.entry[1][24]$_DFFE_PP_

The sign-off's timer gives -3.4 ps of setup at SS on 5 paths from the stream input into ``u_stream_in``'s entries, where the flow's extraction reads +2.0 ps, and +5.9 ps of hold at FF. These inputs carry the hold buffers that the FF corner asks for, so setup and hold share a narrow window at the west strip's pins. The miss stands under ``scad_srf:slack:*``. In the shift mode the same run reads hold of +17.9 ps at SS and +5.9 ps at FF, and +17.9 ps in the capture mode at SS, where run r08 had misses of about 100 ps. The capture mode at FF, the BIST mode, electrical, DRC, IR and the levels check of the top are not yet read.

The top's mutant check passed its bars with five survivors that need better tests: 19 (BIST ``done_seen[3]`` held at 1), 96 (the parser's ``head_valid`` inverted in ``drop_stray``), 108 and 111 (kernel store macro enables held at 1) and 109 (a bank's reset inverted into ``weight_track``).

Flat timing of the final netlists
---------------------------------

``make flat-timing`` on the final build meets every mode at both corners but for the one partition path above, which reads -2.0 ps on 18 paths inside ``u_part3`` in the functional and BIST modes at SS. The scan-mode hold misses of run r08 are gone: hold is +18.1 ps at SS and +6.0 ps at FF in every mode.

IR budget
---------

``make ir-budget`` on the final build fails: 26.4 mV (3.78%) on VDD and 29.7 mV (4.24%) on VSS against 3%, at 1.25 times the burst power, which is higher than the shift power at both levels::

    srf_part  VDD   burst (higher power)  116.09    145.11    207.30      5.694    0.8134  yes
    srf_part  VSS   burst (higher power)  116.09    145.11    207.30      6.943    0.9919  yes
    scad_srf  VDD   burst (higher power)  735.18    918.97    1312.82     20.734   2.9620  yes
    scad_srf  VSS   burst (higher power)  735.18    918.97    1312.82     22.732   3.2474  yes
    FAIL VDD: 26.428 mV over both levels, 3.7754 % of the supply (at most 3 %) at 1.25 times power
    FAIL VSS: 29.675 mV over both levels, 4.2393 % of the supply (at most 3 %) at 1.25 times power

The top's worst drop is at a clock leaf buffer in the east strip (``clkbuf_leaf_104__017029_`` at 957.5, 201.7 um), so the top's own grid in the strips is the first place to look. On the first rebuild, whose grids are the same, the worst top drop was 16.5 mV at a clock buffer in the channel between ``u_part4`` and ``u_part5``, and the sum was 3.16% and 3.58%: the spot moves with the clock tree's leaf buffers. The budget adds each level's worst drop although the two lie in different places. At the partitions' pins the top's drop is 4.9 mV on VDD, which with the partition's own 5.7 mV makes 10.6 mV (1.52%). The check was seen to fail on a truncated activity file and on a limit of 0.01%, and to pass with a limit of 4% on the first rebuild.

Top hand-off views
------------------

The top's LEF and its Liberty views for SS, TT and FF were written from the final top, one corner a session, by ``flow/scad_srf/abstract.tcl`` run directly on each corner; ``make handoff`` itself was not run. The SS view has 381 pins. At SS the writer warned that it leaves out path exceptions given with ``-through`` or ``-to``, so the model may be tighter than the top, and the partitions' scan outputs pass no arc, as in the partition's views.
