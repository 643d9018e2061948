=====================================
Run 3: First Full Pass of Both Levels
=====================================

1 Purpose
=========

The first full pass takes both levels from placement through the clock tree, routing and GDS, and runs the
sign-off command on each. Its failures decide the last changes before RTL freeze.

2 Tile
======

The tile's tree starts at its north-edge clk pin. Repair covers setup at SS and hold at SS and FF, shift
paths included. The first sign-off run failed six checks, and the run after the fixes below passed all of
them (make synth-tile through views-tile, then signoff run signoff/tile.toml --record).

===============  =================================================  ==========================================
Check            First run                                          Fix
===============  =================================================  ==========================================
structure        constant outputs feed_out_dsel[7], feed_out_mask   the per-row vectors rotate instead of
                 [7], feed_out_qsel[7]                              shifting (commit 8470ec1)
bench, coverage  pready high while the APB domain is in reset       the bench follows the two-stage reset
                                                                    register of the specification
gatesim          a_value_lag failed from random starts              assertions wait for a sustained reset
                                                                    (commit e7c8351)
sdc              scan ports, drivers and loads without a budget     tile port budgets for both modes
record           no row in runs/signoff.csv                         the run with --record
===============  =================================================  ==========================================

The passing run gave the figures below::

    SIGNOFF PASS tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    setup_slack_ns=0.032132 hold_slack_ns=0.006005 power_mw=10.279 ir_drop_pct=0.2459
    utilisation_pct=64.88 placed_cells=22512 drc_violations=0 lines_percent=100 mutants_percent=100

3 Engine
========

The engine's tree runs east from the west-edge clk root over the tiles. The tile clock pins lie within
12.1 ps of each other at SS and 9.8 ps at FF by the flow's own report, and within 14.3 ps and 11.4 ps
on the extracted flat design (check-targets). The SRAM clock pins are disconnected before the tree and hung
one level above the register leaves afterwards. The first engine sign-off run failed the checks below.

==============  ===================================================  ========================================
Check           First run                                            Fix
==============  ===================================================  ========================================
structure       paddr[0], paddr[1] unread                            listed as allowed, because the
                                                                     registers are word-aligned
crossings       13 crossings without an entry (configuration         synchronizer and qualified entries
                transfer and status bits)
electrical      94 ports meet logic without a buffer                 port buffers in the flow
slack           removal in the shift mode at the reset               hold repair with the shift mode's input
                synchronizers, -123 ps at SS                         delays on rst_n and presetn
ir              VDD 2.88%, VSS 2.43% (limit 1.8%)                    see below
levels          the tile's report said FAIL                          the tile's passing run
==============  ===================================================  ========================================

The IR drop was worked down in three steps, each judged by signoff run --only power,ir. The grid's worst
points moved from the sink SRAMs to the tiles once the bumps covered the south band, and the last step
gave the M7 straps' current a shorter way to the M8 rows.

=====================================================  ===========  ===========
Grid and bump model                                    VDD drop     VSS drop
=====================================================  ===========  ===========
first bump rows, M8 every 21.6 um                      2.88%        2.43%
bumps on a 40 um square pitch, M8 every 21.6 um        2.05%        2.12%
bumps 40 um along, 30 um across, M8 every 21.6 um      under 1.8%   1.89%
bumps 40 um along, 30 um across, M8 every 10.8 um      1.45%        1.59%
=====================================================  ===========  ===========

The 1.8% share assumes bumps at a pitch of 40 um along the strip and 30 um across it for each rail, with
VDD and VSS alternating, each bump feeding the M9 strap under a 16 um pad. The feed points are written by
scripts/bump_sources.py. The tile adds 0.25% on VDD and 0.21% on VSS, so the two levels take 1.70% and
1.80% of the 3% per rail.

4 Flat Checks
=============

The project's own checks ran on the routed databases of both levels (make check-own). The scan shift passed
every chain. The tile had 16 half-chains of 425 and 426 flops, and the engine had chains 0 to 7 of 6,808 to
6,816 flops through all tiles, chain 8 of 3,397 and chain 9 of 60. The four-state reset check passed on the
RTL and both netlists once the power-on order was fixed (rst_n rises only after presetn has been low for its
minimum length). Flat timing of the whole engine gave the figures below::

    INFO  worst neighbour hold at FF: 65.6 ps at u_tile_4/scan_in_e[3]
    INFO  worst flat setup at SS: 115.3 ps at u_tile_0/scan_out_w[6]
    INFO  worst flat hold at FF: 63.7 ps at u_tile_0/drain_out_data[52]

The tile models agree with flat timing within 0.8 ps on the feed and drain paths, but differ by up to
37.6 ps on scan port paths, and the routed tile fills 64.9% of its core. Both stay open in signoff/pending.

5 Engine Sign-off After the Fixes
=================================

The engine's full run after the grid change passed 27 checks (setup +24.3 ps at SS, hold +9.6 ps at FF, DRC
and LVS clean). It failed structure and crossings only because their entries had been lost from the
configuration when the bump sources were rewritten. With the entries back, both checks pass.

6 Sign-off Verdicts
===================

The last full runs of both levels give SIGNOFF PASS. The tile's run is the one with --record, and the
engine's run compares its figures with runs/signoff.csv. The check lines of the two reports are below::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  lvs          7 of 7 items passed, 158 s
    PASS  equiv        5 of 5 items passed, 228 s
    PASS  crossings    2 of 2 items passed, 230 s
    PASS  parasitics   3 of 3 items passed, 362 s
    PASS  electrical   13 of 13 items passed, 363 s
    PASS  slack        30 of 30 items passed, 364 s
    PASS  corners      11 of 11 items passed, 364 s
    PASS  routing      6 of 6 items passed, 417 s
    PASS  grid         7 of 7 items passed, 432 s
    PASS  rtl          5 of 5 items passed, 935 s
    PASS  exceptions   3 of 3 items passed, 1006 s
    PASS  constrained  19 of 19 items passed, 1007 s
    PASS  clocks       10 of 10 items passed, 1007 s
    PASS  sdc          20 of 20 items passed, 1008 s
    PASS  bench        15 of 15 items passed, 1323 s
    PASS  power        3 of 3 items passed, 1695 s
    PASS  coverage     3 of 3 items passed, 1777 s
    PASS  ir           2 of 2 items passed, 2033 s
    PASS  gatesim      24 of 24 items passed, 2502 s
    PASS  drc          3 of 3 items passed, 2520 s
    PASS  mutants      2 of 2 items passed, 2647 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 41 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  placement    4 of 4 items passed, 143 s
    PASS  parasitics   3 of 3 items passed, 149 s
    PASS  electrical   13 of 13 items passed, 150 s
    PASS  slack        45 of 45 items passed, 151 s
    PASS  corners      11 of 11 items passed, 154 s
    PASS  grid         7 of 7 items passed, 203 s
    PASS  crossings    5 of 5 items passed, 282 s
    PASS  coverage     3 of 3 items passed, 287 s
    PASS  bench        16 of 16 items passed, 401 s
    PASS  constrained  19 of 19 items passed, 408 s
    PASS  clocks       16 of 16 items passed, 408 s
    PASS  exceptions   3 of 3 items passed, 408 s
    PASS  sdc          23 of 23 items passed, 410 s
    PASS  routing      6 of 6 items passed, 431 s
    PASS  macros       15 of 15 items passed, 455 s
    PASS  lvs          7 of 7 items passed, 470 s
    PASS  rtl          7 of 7 items passed, 495 s
    PASS  power        4 of 4 items passed, 520 s
    PASS  gatesim      24 of 24 items passed, 560 s
    PASS  ir           2 of 2 items passed, 794 s
    PASS  mutants      2 of 2 items passed, 1248 s
    PASS  drc          3 of 3 items passed, 1619 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

7 Not Checked
=============

The SRAM timing and power views are typical only, so every figure that depends on them is an estimate. The
flat timing across the hierarchy and the clock latency figures are in the records of the project's own
checks, not in this run.
