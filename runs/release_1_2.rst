===================
Run 11: Release 1.2
===================

1 Purpose
=========

Run 11 is the release run of release 1.2. It rebuilds the tile, the frozen engine of release 1.1 and the
ECO engine with the error clear (Run 10: Error Clear ECO on the Frozen Engine) from a fresh clone, with every
hand-off view, and judges all three with the sign-off command under the release bars, together with power
and IR drop at SS, TT and FF and the project's own checks on both engines.

2 Run
=====

Run 11 was made from a fresh clone of commit b3d8482, placed where the locked limits can be read, with an
empty build folder, as ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` followed by
``make check-faults``. The two took 73.4 minutes (4,402 s) on the 15-core machine. By the dates of their
results, the three levels' builds with every view took about 5 minutes, the power corners 13, the tile's
sign-off run 17, the two engines' runs side by side 34, the own checks of both engines 3 and the planted
faults 2.

3 Verdicts
==========

Every level gave SIGNOFF PASS under --release, with the lock, rebuilt and record checks::

    SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults
    PASS  frozen       6 of 6 items passed, 127 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS engine_eco: 32 passed; not applicable: antenna, faults

The power corners ended SIGNOFF PARTIAL with each of their checks passed, and gave the figures of run 9
(engine 142.85, 160.29 and 188.23 mW at SS, TT and FF, each tile at its own corner). The project's own checks
passed on both engines (check-own and check-own-eco), and each of the eleven planted faults was caught::

    check-scan engine: PASS, 10 of 10 chains shift correctly, 3462 scan flops, netlist build/eco/check_view/engine/6_final.v
    check-targets: PASS, 26 of 26 targets met (tile 6_final, engine 6_final)
    check-own-eco: PASS
    check-faults: PASS

4 Figures
=========

The main figures of the frozen and the ECO engine in run 11 are listed below.

=====================================  ==================  ==================
Figure                                 Frozen engine       ECO engine
=====================================  ==================  ==================
Setup slack, SS                        +25.7 ps            +25.6 ps
Hold slack, FF                         +8.5 ps             +8.5 ps
Power, TT, workload                    160.29 mW           160.30 mW
IR drop, VDD and VSS                   1.39%, 1.58%        1.39%, 1.58%
Top cells, cell area                   22,496, 3,200.0     22,597, 3,209.9
Top utilization over the west region   52.01%              52.05%
Root to flop, pclk, SS                 118.2 ps            124.0 ps
Skew, pclk, SS                         3.1 ps              8.6 ps
Engine models against flat timing      3.3 ps              3.3 ps
cells_added, removed, moved            n/a                 107, 6, 0
nets_rerouted                          n/a                 241
Coverage, lines and branches           n/a                 100%, 99.44%
Mutants, all and control               n/a                 29 of 30, 19 of 20
=====================================  ==================  ==================

The final DEF, netlist and SPEF of the tile and the frozen engine have the SHA-256 sums of run 8, and those
of the ECO engine equal the ones of run 10. The views in views/ and views/eco/ equal a fresh build.

5 Not Checked
=============

* DRC ran on windows (196 of the engine's 980), as in every run, and the kit has no antenna rules or LVS
  deck.
* The open items of the Holyhead-SWA Engine Integration Notes, section 13, stay open.
