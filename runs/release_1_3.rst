===================
Run 14: Release 1.3
===================

1 Purpose
=========

Run 14 is the release run of release 1.3. It rebuilds both grades from a fresh clone with every hand-off
view: the tile, the frozen engine and the ECO engine of the 1.125 GHz grade, and tile_fast and engine_fast of
the 1.25 GHz grade (Runs 12 and 13: Speed Grade of 1.25 GHz). It judges all five with the sign-off command
under the release bars, takes power and IR drop of both grades at SS, TT and FF, and runs the project's own
checks on every engine and the planted faults.

2 Run
=====

Run 14 was made from a fresh clone of commit 2e95fec, placed where the locked limits can be read, with an
empty build folder, as ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` followed by
``make check-faults``. The two took 96.0 minutes (5,761 s) on the 15-core machine. By the dates of their
results, the five levels' builds with every view took 7 minutes, the release grade's power corners 13, the
fast grade's 14, the two tiles' sign-off runs side by side 19, the three engines' runs side by side 35, the
own checks of the three engines 4 and the planted faults 2.

3 Verdicts
==========

Every configuration gave SIGNOFF PASS under --release, with the lock, rebuilt and record checks::

    SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS tile_fast: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS engine_eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS engine_fast: 32 passed; not applicable: antenna, faults

engine_fast's frozen check found no change of ports, pins, pin order or outline against the ECO engine's
final DEF, and its levels check read tile_fast's run::

    PASS  frozen       4 of 4 items passed, 166 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The power corners of both grades ended SIGNOFF PARTIAL with each of their checks passed. The project's own
checks passed on all three engines (check-own, check-own-eco, check-own-fast), and each of the eleven
planted faults was caught::

    check-scan engine: PASS, 10 of 10 chains shift correctly, 3462 scan flops, netlist build/fast/engine/6_final.v
    check-flat-timing: PASS, 0 failures, 18384 pin slacks compared, largest model difference -0.7 ps at u_tile_0/drain_out_data[21] (SS setup) (limit 10, model minus flat), groups in build/fast/checks/timing/compare.txt, 6_final with propagated clocks
    check-engine-models: PASS, 0 failures, 1806 port slacks compared, largest model difference -2.8 ps at s_axis_tdata[10] (TT setup) (limit 10, model minus flat), groups in build/fast/checks/models/compare.txt
    check-targets: PASS, 26 of 26 targets met (tile 6_final, engine 6_final)
    check-own-eco: PASS
    check-faults: PASS

4 Figures of the Grade
======================

The main figures of the two fast levels in run 14 are listed below, with release 1.2's tile and ECO engine
from run 11 beside them.

=====================================  ============  ============  ============  ============
Figure                                 tile          tile_fast     ECO engine    engine_fast
=====================================  ============  ============  ============  ============
clk period                             888.9 ps      800.0 ps      888.9 ps      800.0 ps
Setup slack, SS                        +35.7 ps      +21.3 ps      +25.6 ps      +32.9 ps
Hold slack, FF                         +8.1 ps       +8.8 ps       +8.5 ps       +10.3 ps
Power at TT, workload                  10.29 mW      11.48 mW      160.30 mW     174.80 mW
Power at SS and FF                     8.37, 13.42   9.33, 14.97   142.85,       155.30,
                                                                   188.23        206.14
Worst static drop (rail, corner)       0.20% (FF)    0.27% (FF)    1.70% VSS FF  1.45% VSS FF
Cells placed                           21,126        21,205        22,597 own    23,921 own
Utilization                            58.56%        58.88%        52.05%        52.42%
SLVT share                             3.9%          5.2%          2.5%          5.6%
=====================================  ============  ============  ============  ============

Release 1.2's power corners are those of the frozen engine, whose power at TT differs from the ECO
engine's by 0.01 mW. The slack by path class before and after the grade is given in Runs 12 and 13, section
4. Run 14 built the
same layouts: the final DEF, netlist and SPEF of both fast levels have the sums below (SHA-256, first 16
digits), equal to those of run 13's databases, and the views in views/fast equal the fresh build.

===========  ================  ================  ================
Level        6_final.def       6_final.v         6_final.spef
===========  ================  ================  ================
tile_fast    3e38a15d88df03c5  057b50f2da640f69  53a323a52108ba90
engine_fast  83d59dd05724db4a  7ce5c0b142d8c145  03755a1c3992ccb0
===========  ================  ================  ================

5 The 1.125 GHz Grade
=====================

The tile, the frozen engine and the ECO engine of run 14 have the final DEF, netlist and SPEF of the build of
tag v1.2 made at the start of this work (Runs 12 and 13, section 6), and the views in views/ and views/eco/
equal the fresh build. Their power corners gave run 11's figures (engine 142.85, 160.29 and 188.23 mW at SS,
TT and FF), and their sign-off figures are run 11's: setup +35.7 ps (tile), +25.7 ps (frozen engine) and +25.6
ps (ECO engine) at SS, hold +8.1 ps, +8.5 ps and +8.5 ps at FF.

6 Not Checked
=============

* DRC ran on windows, as in every run, and the kit has no antenna rules or LVS deck.
* The clock tree of the grade's engine was not changed for the grade, and its latest flop is 6.4 ps inside
  the 600 ps limit at SS.
* The open items of the Holyhead-SWA Engine Integration Notes, section 14, stay open.
