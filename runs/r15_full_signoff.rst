Run r15: a full make signoff in the new order, from an empty build
==================================================================

Run r14's top sign-off was stopped by the machine running out of memory, and ``make signoff`` then moved its own checks to start after the partition's sign-off (commit 9904024), an order that no full run had tried. This run builds commit 196939c from an empty ``build/`` with ``make signoff SIGNOFF_FLAGS=--record``. Against run r14's commit 7f0156f, the commits between change the documents, the run records and the order inside ``make signoff``; no RTL, testbench, constraint or layout file.

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clone of commit 196939c with an empty ``build/``, from 16:02 UTC on 2026-12-26, on the machine of run r14. The used memory was sampled once a minute (``free -m``) for the whole run; the highest sample was 29.1 GB of 47 GB, at 16:36 (both sign-offs) and again at 19:00 (the top's sign-off and the netlist enable check).

.. list-table:: Timeline
   :header-rows: 1

   * - step
     - start
     - end
   * - partition, synthesis to GDS and views
     - 16:02
     - 16:08
   * - partition sign-off (four jobs)
     - 16:08
     - 17:09
   * - top, synthesis to GDS and views
     - 16:08
     - 16:26
   * - top sign-off (eight jobs)
     - 16:26
     - 19:41
   * - own checks (three threads), after the partition's sign-off
     - 17:09
     - 19:30

``make signoff`` ended with ``make signoff: PASS``.

Partition, by the sign-off command (excerpt)::

    PASS  bench        15 of 15 items passed, 1302 s
    PASS  slack        72 of 72 items passed, 1676 s
    PASS  power        3 of 3 items passed, 1768 s
    PASS  routing      6 of 6 items passed, 2818 s
    PASS  gatesim      24 of 24 items passed, 2904 s
    PASS  mutants      2 of 2 items passed, 3526 s
    PASS  drc          3 of 3 items passed, 3549 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       8 of 8 items passed, 106 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS srf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Top, by the sign-off command (excerpt; the checks that run r14 could not finish are all here)::

    PASS  lvs          7 of 7 items passed, 4436 s
    PASS  slack        90 of 90 items passed, 5870 s
    PASS  corners      17 of 17 items passed, 5870 s
    PASS  drc          3 of 3 items passed, 7779 s
            note: the deck ran on 909 of the die's 4545 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 7877 s
    PASS  constrained  33 of 33 items passed, 8389 s
    PASS  exceptions   3 of 3 items passed, 8389 s
    PASS  clocks       32 of 32 items passed, 8390 s
    PASS  sdc          40 of 40 items passed, 8390 s
    PASS  routing      6 of 6 items passed, 11067 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 622 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scad_srf: 31 passed; not applicable: frozen, antenna, record

Own checks::

    flow check srf_part: 0 failed
    flow check scad_srf: 0 failed
    floorplan check srf_part: 0 failed
    floorplan check scad_srf: 0 failed
    flat timing: 0 failed
    scan-sim-srf_part: PASS
    scan-sim-scad_srf: PASS
    bist-sim: PASS
    reset xcheck PASS
    enable-check-netlists: PASS, 12 runs and the bad netlist caught
    mutant  28  rtl/srf_accum.sv:519  equivalent (pass, 146 s)  expected equivalent  ok
    make own-checks: PASS

Figures
-------

The ``--record`` writes left ``runs/signoff.csv`` unchanged at both levels: every figure that the sign-off records equals run r14's. The partition's setup slack is +5.6 ps at SS and its hold slack +9.0 ps at FF; the top's are +14.1 ps and +2.7 ps; the top's power is 738.9 mW and the lane rate 90.625 M samples/s. The flow check's slack, SLVT, hold-buffer and scan figures, the flat timing (+3.8 ps setup, +5.8 ps hold) and the IR budget (2.02% on VDD, 2.31% on VSS) equal those in the README.

Both layout pictures drawn from this build (``scripts/picture.py`` on each level's ``6_final.def``, at the README's widths) are byte for byte the ones in the README.

The top's full sign-off took 3 h 15 min here, against about 2 h 50 min alone, since the own checks ran beside it for most of it.
