===================
Run 21: Release 1.5
===================

1 Purpose
=========

Run 21 is the release run of release 1.5, which adds the engine in two rows, engine_fold (Runs 19 and 20:
Engine in Two Rows). It rebuilds every level from a fresh clone with every hand-off view: the tile, the frozen
engine and the ECO engine of the 1.125 GHz grade, tile_fast and engine_fast of the 1.25 GHz grade, and
engine_fold with the release tile. It judges all six with the sign-off command under the release bars, takes
power and IR drop of every engine at SS, TT and FF, and runs the project's own checks on all four engines and
the planted faults.

2 Run
=====

Run 21 was made from a fresh clone of commit 38f2a05, placed where the locked limits can be read, with an
empty build folder, as ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` followed by ``make check-
faults``. The two took 140.7 minutes (8,440 s) on the 15-core machine. By the dates of their results, the six
levels' builds with every view took 10 minutes, the power corners of the release grade 14, of the fast grade
14 and of the fold 7, the two tiles' sign-off runs side by side 18, the three engines of the strip side by
side 34, engine_fold alone 32, and the power split, the own checks of the four engines and the planted faults
11.

A first start from commit b73809b, with the same command, ran the four engine configurations side by side.
Together they took more than the machine's 47 GB of memory, and the kernel ended the runs of engine,
engine_eco and engine_fast after their design checks; engine_fold went on and gave SIGNOFF PASS under
--release with 32 checks, its record matched. That start was stopped after its sign-off group failed, before
the own checks. Commit 38f2a05 runs at most three engines at once, the strip's three first and engine_fold
after them, and this run was started afresh from it in a new clone and build folder. The first start's
levels built the same final DEF, netlist and SPEF as this run's.

3 Verdicts
==========

Every configuration gave SIGNOFF PASS under --release, with the lock, rebuilt and record checks::

    SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS tile_fast: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS engine_eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS engine_fast: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS engine_fold: 32 passed; not applicable: antenna, faults

engine_fold found no change of its port list against the ECO engine's final DEF, read the tile's run in its
levels check, met the die-area goal and matched the figures recorded in run 20::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       1 of 1 items passed, 109 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The power corners of every engine ended SIGNOFF PARTIAL with each of their checks passed. The project's own
checks passed on all four engines (check-own, check-own-eco, check-own-fast, check-own-fold), and each of the
eighteen planted faults was caught, the fold's seven among them::

    check_floorplan: all checks pass
    check tracks: pass (6128 pins of 8 tiles on M4 M5)
    check-scan engine: PASS, 10 of 10 chains shift correctly, 3462 scan flops, netlist build/fold/check_view/engine/6_final.v
    check-flat-timing: PASS, 0 failures, 18384 pin slacks compared, largest model difference -1.1 ps at u_tile_4/feed_in_kdata[9] (SS setup) (limit 10, model minus flat), groups in build/fold/checks/timing/compare.txt, 6_final with propagated clocks
    check-engine-models: PASS, 0 failures, 1806 port slacks compared, largest model difference -3.5 ps at scan_en (SS setup) (limit 10, model minus flat), groups in build/fold/checks/models/compare.txt
    check-abstract-route: PASS, 4 orientations
    check-targets: PASS, 36 of 36 targets met (tile 6_final, engine 6_final)
    check-own-fold: PASS
    check-faults-fold: PASS
    check-faults: PASS

The lines above are the fold's; check-own, check-own-eco and check-own-fast passed with 26 of 26 targets
each, and their model differences stayed within 3.3 ps.

4 Figures of the Engine in Two Rows
===================================

Run 21 built the fold of run 20: its final DEF, netlist and SPEF have the sums below (SHA-256, first 16
digits), equal to those of run 20's databases in main's build, and its views equal views/fold. Its sign-off
and power figures are therefore those of run 20 (Runs 19 and 20: Engine in Two Rows): setup +39.9 ps at SS,
hold +10.9 ps at FF, 161.68 mW at TT (144.06 mW at SS, 189.94 mW at FF), and a worst drop of 1.60% on VSS at
FF within the engine's 1.8% share. Its power corners took the tile's runs of the same corners (8.366, 10.29
and 13.42 mW).

===========  ================  ================  ================
Level        6_final.def       6_final.v         6_final.spef
===========  ================  ================  ================
engine_fold  c608c10ab2378ea0  322e9e9e09010245  57b9514622c8bf79
===========  ================  ================  ================

5 The Released Levels
=====================

The tile, the frozen engine and the ECO engine of run 21 have the final DEF, netlist and SPEF of run 11 (tile
38477a017a2c4d0a, ce5a77658fe58126, 7a823e64c177b0ee; frozen engine bf4ac3ec99bd4d6d, 8be4a7b596ef6590,
25d0e7d793117bdb; ECO engine 3ec63ede8c72e0a1, 8a729eed77a7718d, be02c1b9e68991e9), and tile_fast and
engine_fast those of run 18 (5446551f4557ed4c, 233e7f2340af4fff, 4753658b17ff60d6; 816e8a657ebacaab,
2749133a0278f8b9, 515c87ebb5206bce). The views in views/, views/eco/ and views/fast/ equal the fresh build,
and every recorded figure matched. The flow changes of release 1.5 (the GDS merge's absolute LEF paths, the
fold's clock tree setting, the shared floorplan checks) left the released levels as they were.

6 Not Checked
=============

* DRC ran on windows, as in every run, and the kit has no antenna rules or LVS deck.
* The fold's scan_en window comes from the flat view of its engine-model check, as the strip's does, and no
  sign-off check times a change of scan_en.
* The open items of the Holyhead-SWA Engine Integration Notes, section 14, stay open.
