===================
Run 28: Release 1.8
===================

1 Purpose
=========

Run 28 is the release run of release 1.8, which adds tile_compact and engine_compact, the area-recovered tile
and the engine built from eight of them (Run 27: Area-Recovered Tile and Engine). It rebuilds every level from
a fresh clone with every hand-off view, judges all eleven configurations with the sign-off command under the
release bars, takes power and IR drop of every engine but the ECO engine and of both compact levels at SS, TT
and FF, and runs the project's own checks on all eight engines and the planted faults.

2 Run
=====

Run 28 was made from a fresh clone of commit 2402855, placed where the locked limits can be read, with an
empty build folder, as ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` followed by ``make
check-faults``, with no step run by hand. make wrote the wall time of each stage to build/signoff/stages.txt,
listed below.

=====  ====================================================  =========  =========  ========
Stage  What ran                                              Start      End        Time (s)
=====  ====================================================  =========  =========  ========
1      build of the nine released levels with their views    18:40:01   18:49:49   588
2      power corners of the tile and frozen engine           18:49:49   19:00:07   618
3      power corners of the 1.25 GHz grade                   19:00:07   19:11:02   655
4      power corners of engine_fold                          19:11:02   19:16:28   326
5      power corners of engine_spare                         19:16:28   19:21:42   314
6      power corners of engine_metal                         19:21:42   19:27:14   332
7      power corners of engine_wide                          19:27:14   19:33:02   348
8      sign-off of tile and tile_fast                        19:33:02   19:48:08   906
9      sign-off of engine, engine_eco and engine_fast        19:48:08   20:16:27   1,699
10     sign-off of engine_fold, engine_spare, engine_metal   20:16:27   20:51:54   2,127
11     sign-off of engine_wide                               20:51:54   21:23:59   1,925
12     power of the 1.25 GHz grade by group                  21:23:59   21:24:03   4
13     own checks of the seven released engines              21:24:03   21:32:20   497
14     build of the compact levels with their views          21:32:20   21:34:47   147
15     power corners of the compact levels                   21:34:47   21:45:43   656
16     sign-off of tile_compact                              21:45:43   21:59:23   820
17     sign-off of engine_compact                            21:59:23   22:32:38   1,995
18     own checks of the compact levels                      22:32:38   22:33:51   73
19     make check-faults                                     22:33:51   22:38:04   253
=====  ====================================================  =========  =========  ========

``make signoff`` took 3 h 54 min and ended with ``signoff: all 60 runs and steps ended with status 0``, and
the whole run 3 h 58 min. The sign-off stages ran one to three configurations side by side at five jobs
each.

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
    SIGNOFF PASS tile_compact: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS engine_compact: 33 passed; not applicable: antenna

tile_compact kept the released tile's ports and pin order (frozen, 2 of 2 items), and engine_compact kept
engine_wide's ports, pins and pin order (frozen, 3 of 3 items), read tile_compact's run of the same build
(levels), met its goals (die area, power and block ratio) and failed the bench with each of its seven planted
faults (faults, 7 of 7 items). The power corners of every engine and tile ended SIGNOFF PARTIAL with each of
their checks passed. The project's own checks passed on all eight engines. Those of the compact levels gave
the lines below::

    check-scan: PASS
    check-xprop: PASS
    check-flat-timing: PASS, 0 failures, 18384 pin slacks compared, largest model difference -0.8 ps
    check-engine-models: PASS, 0 failures, 1806 port slacks compared, largest model difference -1.9 ps
    check-abstract-route: PASS, 4 orientations
    PASS  tile utilization over the tile: 58.25% of 6603 um2 (target 58% +- 1 when routed, 6_final)
    PASS  engine utilization over the west region: 51.91% of 29371 um2 (target 52% +- 1 when routed, 6_final)
    PASS  SS engine root to flop latency (clk): 565.1 ps (limit 600, budget 580 met)
    check-targets: PASS, 26 of 26 targets met (tile 6_final, engine 6_final)
    check-own-compact-view: PASS

Each of the thirty-one planted faults of make check-faults was caught, the two of the compact levels' own
checks and the two of the patch on the lockstep bench among them (check-faults-compact: PASS,
fault-compact-lockstep: PASS, 2 faults caught, check-faults: PASS).

4 Figures of the Compact Levels
===============================

Both compact levels came out with the final DEF, netlist and SPEF of run 27's layouts in main's build
(tile_compact e50561838a98e8c7, 4b518b628d3bdf59, 192d7afb0cd6e93f; engine_compact f8d5cca3cd9f7bd5,
8a1bf93deaffc312, e41457ba91137ee2). Their views equal views/compact, and their recorded figures matched.
Power and drop at each corner come from the power corners of run 28, each engine run beside the tile's run of
the same corner, and equal run 27's.

==============================  ==================  ==================  ==================
Figure                          SS                  TT                  FF
==============================  ==================  ==================  ==================
tile_compact                    7.145 mW            8.819 mW            11.486 mW
tile (released)                 8.366 mW            10.295 mW           13.418 mW
engine_compact                  121.26 mW           136.53 mW           160.99 mW
engine_wide                     130.97 mW           148.27 mW           176.37 mW
top's own, engine_compact       8.829 mW            10.705 mW           13.828 mW
top's own, engine_wide          8.769 mW            10.639 mW           13.756 mW
worst drop, engine_compact      VDD 1.56%           VSS 1.33%           VSS 1.43%
==============================  ==================  ==================  ==================

Every drop stays within the engine's 1.8% share, and the tile's within its 1.2% share (0.15% to 0.17%). The
mutant checks left the released survivors alone: the tile's mutant 103 in tile_compact, and the strip's
normalizer and slot-rule mutants in engine_compact.

5 The Released Levels
=====================

Every released level came out with release 1.7's final DEF, netlist and SPEF (SHA-256, first 16 digits): the
tile 38477a017a2c4d0a, ce5a77658fe58126, 7a823e64c177b0ee; the frozen engine bf4ac3ec99bd4d6d,
8be4a7b596ef6590, 25d0e7d793117bdb; the ECO engine 3ec63ede8c72e0a1, 8a729eed77a7718d, be02c1b9e68991e9;
tile_fast 5446551f4557ed4c, 233e7f2340af4fff, 4753658b17ff60d6; engine_fast 816e8a657ebacaab,
2749133a0278f8b9, 515c87ebb5206bce; engine_fold c608c10ab2378ea0, 322e9e9e09010245, 57b9514622c8bf79;
engine_spare 2790fc034515dc25, 79e064894b01fad6, 8b80542c743517e9; engine_metal 40e132553dfe143c,
8943206db13ee1f1, d26f518550dfab3b; and engine_wide de4d0ef42e24c3b8, 26cbe375edf5f19a, 95f9a873401624a8.
The synthesis setting that frees the small-drive cells for tile_compact left every released netlist as it
was. Power and drop of engine_wide at each corner equal run 26's: 130.97, 148.27 and 176.37 mW at SS, TT and
FF, worst drop VSS 1.58%, 1.58% and 1.70%.

6 Not Checked
=============

* DRC ran on windows, as in every run, and the kit has no antenna rules or LVS deck.
* No sign-off check times a change of scan_en, and there are no test patterns for any chain.
* The SRAMs' views are typical only, so the engines' SRAM paths, power and drop are estimates.
* engine_compact's top draws 0.06 to 0.07 mW more than engine_wide's at every corner (8.829, 10.705 and
  13.828 mW at SS, TT and FF against 8.769, 10.639 and 13.756 mW). The cause is open (Run 27, section 9).
* The open items of the Holyhead-SWA Engine Integration Notes, section 14, stay open for every engine, the
  compact engine included.
* Continuous integration (.ci/run) passed all 30 steps on a fresh clone of commit 4ca717e with an empty HOME,
  in 552 s (9.2 minutes) at a lower priority beside this run, with its three groups of steps side by side
  (engine 497 s, levels 465 s, derivatives 528 s after a first group of 24 s). Commit 4ca717e differs from
  2402855 in documents only.
