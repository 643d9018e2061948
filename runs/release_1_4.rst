===================
Run 18: Release 1.4
===================

1 Purpose
=========

Run 18 is the release run of release 1.4, the power revision of the 1.25 GHz grade (Runs 15 to 17: Power of
the Grade). It rebuilds both grades from a fresh clone with every hand-off view: the tile, the frozen engine
and the ECO engine of the 1.125 GHz grade, and tile_fast and engine_fast of the 1.25 GHz grade with the clock
gates of eco/power_tile.patch and eco/power_engine.patch and the engine's SLVT clock tree. It judges all five
with the sign-off command under the release bars, takes power and IR drop of both grades at SS, TT and FF,
and runs the project's own checks on every engine and the planted faults.

2 Run
=====

Run 18 was made from a fresh clone of commit 3812302, placed where the locked limits can be read, with an
empty build folder, as ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` followed by
``make check-faults``. The two took 98.5 minutes (5,907 s) on the 15-core
machine. By the dates of their results, the five levels' builds with every view took 9 minutes, the release
grade's power corners 14, the fast grade's 15, the two tiles' sign-off runs side by side 20, the three
engines' runs side by side 33, the power split and the own checks of the three engines 5, and the planted
faults 2.

A first start of the run from commit 130fa1f was stopped after 9 minutes, during the release grade's power
corners, when the project's own checks on main found the tile clock pins 22.3 ps apart, over the 20 ps
budget. Commit adc9506 moved the turn registers' clock chain, and both fast levels were signed off again
with --record (run 17) before this run started.

3 Verdicts
==========

Every configuration gave SIGNOFF PASS under --release, with the lock, rebuilt and record checks::

    SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS tile_fast: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS engine_eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS engine_fast: 32 passed; not applicable: antenna, faults

engine_fast met its power goal, found no change of ports, pins, pin order or outline against the ECO
engine's final DEF, read tile_fast's run in its levels check, and matched the figures recorded in run 17::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 174 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The power corners of both grades ended SIGNOFF PARTIAL with each of their checks passed. The project's own
checks passed on all three engines (check-own, check-own-eco, check-own-fast), and each of the eleven
planted faults was caught::

    check-scan engine: PASS, 10 of 10 chains shift correctly, 3462 scan flops, netlist build/fast/engine/6_final.v
    check-flat-timing: PASS, 0 failures, 18384 pin slacks compared, largest model difference -0.7 ps at u_tile_7/feed_in_qsel[3] (SS setup) (limit 10, model minus flat), groups in build/fast/checks/timing/compare.txt, 6_final with propagated clocks
    check-engine-models: PASS, 0 failures, 1806 port slacks compared, largest model difference -1.8 ps at s_axis_tdata[7] (TT setup) (limit 10, model minus flat), groups in build/fast/checks/models/compare.txt
    check-targets: PASS, 26 of 26 targets met (tile 6_final, engine 6_final)
    check-own-eco: PASS
    check-faults: PASS

4 Figures of the Grade
======================

The main figures of the two fast levels in run 18 are listed below, with release 1.3's (run 14) beside them.

=====================================  ============  ============  ==============  ============
Figure                                 tile_fast     tile_fast     engine_fast     engine_fast
                                       1.3           1.4           1.3             1.4
=====================================  ============  ============  ==============  ============
Power at TT, workload                  11.48 mW      10.695 mW     174.80 mW       163.05 mW
Goal at TT                             none          10.8 mW       none            169.0 mW
Power at SS                            9.33 mW       8.75 mW       155.30 mW       146.50 mW
Power at FF                            14.97 mW      13.95 mW      206.14 mW       190.99 mW
Setup slack, SS                        +21.3 ps      +25.2 ps      +32.9 ps        +27.7 ps
Hold slack, worst corner               +8.8 ps (FF)  +7.9 ps (TT)  +10.3 ps (FF)   +10.7 ps (FF)
Worst static drop, own share           0.27% (FF)    0.25% (FF)    1.45% VSS FF    1.41% VDD SS
Root to latest flop, SS                231.5 ps      238.1 ps      593.6 ps        542.6 ps
Cell area                              4,045.8 um2   4,040.0 um2   3,318.1 own     3,130.2 own
Cells placed                           21,205        21,258        23,921 own      22,439 own
Utilization                            58.88%        58.79%        52.42%          51.79%
SLVT share                             5.2%          7.0%          5.6%            6.6%
=====================================  ============  ============  ==============  ============

The tile's root-to-flop row is its clock pin to its latest flip-flop. Hold of tile_fast is +8.8 ps at FF and
+7.9 ps at TT in release 1.4. The engine's power is eight tiles (85.56 mW), the SRAMs' views (35.14 mW), the
SRAM budget of the limits (36.0 mW) and its own cells (6.35 mW, release 1.3 11.84 mW). Power by group before
and after, each fix with its measured saving and area, and the trials not kept are in Runs 15 to 17, with the
slack before and after.

Power and static drop of both levels at each corner, from the power corners of run 18:

======  ==========  ===========  ==============  ==============  ==============  ==============
Corner  Tile (mW)   Engine (mW)  Tile VDD (%)    Tile VSS (%)    Engine VDD (%)  Engine VSS (%)
======  ==========  ===========  ==============  ==============  ==============  ==============
SS      8.745       146.50       0.212           0.232           1.406           1.263
TT      10.695      163.05       0.217           0.233           1.143           1.251
FF      13.950      190.99       0.237           0.253           1.089           1.348
======  ==========  ===========  ==============  ==============  ==============  ==============

Run 18 built the same layouts as run 17: the final DEF, netlist and SPEF of both fast levels have the sums
below (SHA-256, first 16 digits), equal to those of run 17's databases in main's build, and the views in
views/fast equal the fresh build.

===========  ================  ================  ================
Level        6_final.def       6_final.v         6_final.spef
===========  ================  ================  ================
tile_fast    5446551f4557ed4c  233e7f2340af4fff  4753658b17ff60d6
engine_fast  816e8a657ebacaab  2749133a0278f8b9  515c87ebb5206bce
===========  ================  ================  ================

5 The 1.125 GHz Grade
=====================

The tile, the frozen engine and the ECO engine of run 18 have the final DEF, netlist and SPEF of run 11
(Runs 12 and 13, section 6: tile 38477a017a2c4d0a, ce5a77658fe58126, 7a823e64c177b0ee; frozen engine
bf4ac3ec99bd4d6d, 8be4a7b596ef6590, 25d0e7d793117bdb; ECO engine 3ec63ede8c72e0a1, 8a729eed77a7718d,
be02c1b9e68991e9), and the views in views/ and views/eco/ equal the fresh build. Their power corners gave run
11's figures (engine 142.85, 160.29 and 188.23 mW at SS, TT and FF; worst drop VSS 1.70% at FF).

6 Not Checked
=============

* DRC ran on windows, as in every run, and the kit has no antenna rules or LVS deck.
* The release grid with the power of release 1.4 was tried on one layout at FF only (Runs 15 to 17); the
  grade keeps its half-pitch M7 straps.
* The open items of the Holyhead-SWA Engine Integration Notes, section 14, stay open.
