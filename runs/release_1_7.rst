===================
Run 26: Release 1.7
===================

1 Purpose
=========

Run 26 is the release run of release 1.7, which adds engine_wide, the strip engine with each ring buffer in
two 256x256 SRAMs (Run 25: Ring Buffers in 256x256 SRAMs). It rebuilds every level from a fresh clone with
every hand-off view: the tile, the frozen engine and the ECO engine of the 1.125 GHz grade, tile_fast and
engine_fast of the 1.25 GHz grade, engine_fold, engine_spare, engine_metal and engine_wide. It judges all nine
with the sign-off command under the release bars, takes power and IR drop of every engine but the ECO engine
at SS, TT and FF, and runs the project's own checks on all seven engines and the planted faults.

2 Run
=====

Run 26 was made from a fresh clone of commit 1083b1d, placed where the locked limits can be read, with an
empty build folder, as ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` followed by ``make
check-faults``. By the dates of their results, the nine levels' builds with every view
took 14 minutes, the power corners of the six engines 55, the two tiles' sign-off runs side by side 18, the
three engines of the strip side by side 33, and engine_fold, engine_spare and engine_metal side by side 40.
To fit the session, three steps ran beside others on the same clone and build, each by its own make target
and otherwise as ``make signoff`` runs it. ``make check-faults`` ran once every level was built, beside the
power corners, in 276 s (12:53 to 12:58). When the sign-off run of engine_wide began, the make of ``make
signoff`` was stopped, and the run went on alone. ``make power-groups-fast`` and the own checks of the six
other engines then ran by hand beside it in 618 s, and ``make check-own-wide`` after it.Continuous integration ran on another fresh clone of the same commit at the same
time, at a lower priority (section 6).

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
    SIGNOFF PASS engine_wide: 33 passed; not applicable: antenna

engine_wide kept the ECO engine's ports, pins, pin order and outline (frozen, 4 of 4 items), and each of its
five planted faults of the ring controller failed the bench (faults, 5 of 5 items). The power corners of every
engine ended SIGNOFF PARTIAL with each of their checks passed. The project's own checks passed on all seven
engines. Those of engine_wide gave the lines below::

    check utilization: pass (51.0% of 29370.9 um2, target 52% +- 3)
    check macros: pass (8 tiles, 6 SRAMs)
    check-scan engine: PASS, 10 of 10 chains shift correctly, 3457 scan flops
    check-flat-timing: PASS, 0 failures, 18384 pin slacks compared, largest model difference -0.7 ps
    check-engine-models: PASS, 0 failures, 1806 port slacks compared, largest model difference -3.2 ps
    check-abstract-route: PASS, 4 orientations
    PASS  engine utilization over the west region: 51.73% of 29371 um2 (target 52% +- 1 when routed, 6_final)
    PASS  SS engine root to flop latency (clk): 537.9 ps (limit 600, budget 580 met)
    check-targets: PASS, 26 of 26 targets met (tile 6_final, engine 6_final)
    check-own-wide: PASS

Each of the twenty-seven planted faults of make check-faults was caught, the seven of engine_wide among
them (check-faults-wide: PASS, check-faults: PASS).

4 Figures of engine_wide
========================

Run 26 built engine_wide afresh, and its final DEF, netlist and SPEF have the sums below (SHA-256, first 16
digits). They equal those of run 25's layout in main's build (trial D). Its views equal views/wide, and its recorded figures matched.

============  ================  ================  ================
Level         6_final.def       6_final.v         6_final.spef
============  ================  ================  ================
engine_wide   de4d0ef42e24c3b8  26cbe375edf5f19a  95f9a873401624a8
============  ================  ================  ================

Power and drop at each corner come from the power corners of run 26, each engine run beside the tile's run of
the same corner. They equal run 25's.

==============================  ==================  ==================  ==================
Figure                          SS                  TT                  FF
==============================  ==================  ==================  ==================
engine_wide                     130.97 mW           148.27 mW           176.37 mW
engine_metal                    142.95 mW           160.40 mW           188.37 mW
frozen engine                   142.85 mW           160.29 mW           188.23 mW
worst drop, engine_wide         VSS 1.58%           VSS 1.58%           VSS 1.70%
==============================  ==================  ==================  ==================

Every drop stays within the engine's 1.8% share.

5 The Released Levels
=====================

The tile, the frozen engine and the ECO engine of run 26 have the final DEF, netlist and SPEF of run 11 (tile
38477a017a2c4d0a, ce5a77658fe58126, 7a823e64c177b0ee; frozen engine bf4ac3ec99bd4d6d, 8be4a7b596ef6590,
25d0e7d793117bdb; ECO engine 3ec63ede8c72e0a1, 8a729eed77a7718d, be02c1b9e68991e9), tile_fast and engine_fast
those of run 18 (5446551f4557ed4c, 233e7f2340af4fff, 4753658b17ff60d6; 816e8a657ebacaab, 2749133a0278f8b9,
515c87ebb5206bce), engine_fold those of run 20 (c608c10ab2378ea0, 322e9e9e09010245, 57b9514622c8bf79), and
engine_spare and engine_metal those of run 22 (2790fc034515dc25, 79e064894b01fad6, 8b80542c743517e9;
40e132553dfe143c, 8943206db13ee1f1, d26f518550dfab3b). The flow changes of release 1.7 (the SRAM masters taken
from a derivative's settings, the floorplan stamp's optional strip DEF, the hand-off notes' SRAM names, the
check scripts' SRAM masters) left the released levels as they were.

6 Not Checked
=============

* DRC ran on windows, as in every run, and the kit has no antenna rules or LVS deck.
* No sign-off check times a change of scan_en, and there are no test patterns for any chain.
* The SRAMs' views are typical only, so engine_wide's SRAM paths, power and drop are estimates, as the
  strip's are, and no run can show the energy of the read plan.
* A core reset that left a lone beat in a ring's buffer would pass the bench, because the START that must
  follow any core reset empties it (Holyhead-SWA Engine Testbench, section 7).
* The open items of the Holyhead-SWA Engine Integration Notes, section 14, stay open for every engine,
  engine_wide included.
* Continuous integration (.ci/run) passed all 24 steps on a fresh clone of commit 1083b1d with an empty HOME,
  in 1,264 s (21.1 minutes) at a lower priority beside this run. The derivative's four steps took 155 s of
  that (ci-wide 52 s, wide-check-engine 24 s, wide-equiv-place-engine 8 s, ci-early-wide 71 s), and ci-engine,
  with its mutants, 468 s. An earlier clone of commit 341269d passed the same 24 steps in 23.4 minutes beside
  run 25's recorded sign-off run.
