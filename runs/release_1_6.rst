===================
Run 23: Release 1.6
===================

1 Purpose
=========

Run 23 is the release run of release 1.6, which adds the spare-cell base engine_spare and revision 2 of the
register file made on it in metal, engine_metal (Run 22: Spare-Cell Base and Metal-Only Change). It rebuilds
every level from a fresh clone with every hand-off view: the tile, the frozen engine and the ECO engine of the
1.125 GHz grade, tile_fast and engine_fast of the 1.25 GHz grade, engine_fold, and both new levels on the ECO
engine's final database. It judges all eight with the sign-off command under the release bars, takes power
and IR drop of every engine but the ECO engine at SS, TT and FF, and runs the project's own checks on all six
engines and the planted faults.

2 Run
=====

Run 23 was made from a fresh clone of commit 455ac4a, placed where the locked limits can be read, with an
empty build folder, as ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` followed by ``make
check-faults``. The two took 141.9 minutes (8,512 s) on the 15-core machine. By the dates of their results, the eight
levels' builds with every view took 11 minutes, the power corners of the five engines 41, the two tiles'
sign-off runs side by side 15, the three engines of the strip side by side 28, engine_fold, engine_spare and
engine_metal side by side 36, and the power split, the own checks of the six engines and the planted faults
12. The commits after 455ac4a change records and documents, and add the picture script of the
metal level with its make target, which no other target reads.

3 Verdicts
==========

Every configuration gave SIGNOFF PASS under --release, with the lock, rebuilt and record checks::

    SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS tile_fast: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS engine_eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS engine_fast: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS engine_fold: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS engine_spare: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS engine_metal: 33 passed; not applicable: antenna

engine_spare kept the ECO engine's ports, pins, pin order, outline and placement, with 1,456 cells added and
none moved or removed, and engine_metal kept the base layers of engine_spare, with no cell added, removed,
resized or moved and 161 nets rerouted against its bound of 240. Its equivalence check proved the layout
against revision 2's synthesis, and each of its six planted faults of revision 2 failed the bench::

    engine_spare
    PASS  frozen       5 of 5 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 416 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    engine_metal
    PASS  frozen       5 of 5 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 336 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 420 s
    PASS  record       18 of 18 items passed, 0 s

The power corners of every engine ended SIGNOFF PARTIAL with each of their checks passed. The project's own
checks passed on all six engines (check-own, check-own-eco, check-own-fast, check-own-fold, check-own-spare,
check-own-metal). Those of the new levels gave the lines below, the pool check of engine_metal reporting its
reach after revision 2 (73.3 um) without judging it::

    check-spare-content: PASS, flow/spare/content.tcl equals the derivation
    PASS  every register of the west region (3473) lies within 37.3 um of a cluster with a free spare of each master (reach 45 um)
    PASS  spare pool
    check-scan engine: PASS, 10 of 10 chains shift correctly, 3502 scan flops, netlist build/spare/check_view/engine/6_final.v
    check-flat-timing: PASS, 0 failures, 18384 pin slacks compared, largest model difference -0.8 ps at u_tile_0/drain_out_data[25] (SS setup) (limit 10, model minus flat), groups in build/checks_spare/timing/compare.txt, 6_final with propagated clocks
    check-engine-models: PASS, 0 failures, 1806 port slacks compared, largest model difference -3.3 ps at scan_en (SS setup) (limit 10, model minus flat), groups in build/checks_spare/models/compare.txt
    check-abstract-route: PASS, 4 orientations
    PASS  engine utilization over the west region: 52.50% of 29371 um2 (target 52% +- 1 when routed, 6_final)
    check-targets: PASS, 26 of 26 targets met (tile 6_final, engine 6_final)
    check-own-spare: PASS
    check-scan engine: PASS, 10 of 10 chains shift correctly, 3502 scan flops, netlist build/metal/check_view/engine/6_final.v
    check-own-metal: PASS

Each of the twenty planted faults of make check-faults was caught, the two of the pool among them::

    fault fault-spare-cluster: caught
    fault fault-spare-content: caught
    check-faults-fold: PASS
    check-faults: PASS

4 Figures of the New Levels
===========================

Run 23 built the levels of run 22: the final DEF, netlist and SPEF of both have the sums below (SHA-256,
first 16 digits), equal to those of run 22's databases in main's build, and their views equal views/spare
and views/metal. Their power and drop at each corner come from the power corners of run 23, each engine run
beside the tile's run of the same corner (8.366, 10.29 and 13.42 mW).

============  ================  ================  ================
Level         6_final.def       6_final.v         6_final.spef
============  ================  ================  ================
engine_spare  2790fc034515dc25  79e064894b01fad6  8b80542c743517e9
engine_metal  40e132553dfe143c  8943206db13ee1f1  d26f518550dfab3b
============  ================  ================  ================

The power of both levels at each corner is listed below against the frozen engine's power corners of the same
run and the ECO engine's sign-off figure at TT. The pool's leakage and clock power at TT come from make
pool-power-spare on run 22's base (Run 22, section 2).

==============================  ==================  ==================  ==================
Figure                          SS                  TT                  FF
==============================  ==================  ==================  ==================
engine_spare                    142.95 mW           160.40 mW           188.37 mW
engine_metal                    142.95 mW           160.40 mW           188.37 mW
frozen engine                   142.85 mW           160.29 mW           188.23 mW
ECO engine (sign-off power)                         160.30 mW
pool leakage                                        0.00017 mW
pool flip-flops' clock power                        0.082 mW
worst drop, engine_spare        VSS 1.58%           VSS 1.58%           VSS 1.70%
worst drop, engine_metal        VSS 1.58%           VSS 1.58%           VSS 1.70%
==============================  ==================  ==================  ==================

Every drop stays within the engine's 1.8% share.

5 The Released Levels
=====================

The tile, the frozen engine and the ECO engine of run 23 have the final DEF, netlist and SPEF of run 11 (tile
38477a017a2c4d0a, ce5a77658fe58126, 7a823e64c177b0ee; frozen engine bf4ac3ec99bd4d6d, 8be4a7b596ef6590,
25d0e7d793117bdb; ECO engine 3ec63ede8c72e0a1, 8a729eed77a7718d, be02c1b9e68991e9), tile_fast and engine_fast
those of run 18 (5446551f4557ed4c, 233e7f2340af4fff, 4753658b17ff60d6; 816e8a657ebacaab, 2749133a0278f8b9,
515c87ebb5206bce), and engine_fold those of run 20 (c608c10ab2378ea0, 322e9e9e09010245, 57b9514622c8bf79).
The views in views/, views/eco/, views/fast/ and views/fold/ equal the fresh build, and every recorded figure
matched. The flow changes of release 1.6 (a synthesis script and make variables for the pool's masters, the
comments of the fold's settings and of the repair stage, and the new stages) left the released levels as they
were.

6 Not Checked
=============

* DRC ran on windows, as in every run, and the kit has no antenna rules or LVS deck.
* No sign-off check times a change of scan_en, and there are no test patterns for the longer chains 8 and 9
  of the new levels.
* The metal-only change was made once, for revision 2. A second change on engine_metal, from the spares that
  revision 2 left, has not been tried.
* The open items of the Holyhead-SWA Engine Integration Notes, section 14, stay open.
* Continuous integration (.ci/run) passed all 20 steps in 974 s on a fresh clone of commit cf43140 and in
  1,045 s on one of 6d1bd63, the record's commit, each with an empty HOME and its lock checks comparing the
  locked limits. The commits after 6d1bd63 change documents only.
