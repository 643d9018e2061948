=================================================
Run 9: Power and IR Drop at the SS and FF Corners
=================================================

1 Purpose
=========

The sign-off configurations of both levels take power and static IR drop at the typical corner (TT), which
the sign-off command's power check uses when no corner is named. The release figures of run 8 (tile
10.29 mW, engine 160.29 mW) and the drops in the integration notes, section 8.2, are therefore TT figures.
The physical targets of the specification are stated at SS, with hold also at FF. Run 9 takes power and IR
drop of both levels at SS and FF, and once more at TT to show that the new configurations give the release
figures, and holds the worst drop of each rail against the level's share of the 3% per rail.

2 Inputs and Configurations
===========================

The run used the build of commit 708ae38, whose layouts equal those of release 1.1. Its hand-off abstracts
and models equal the committed views. No layout step was run.

Two configurations were added. signoff/tile_power.toml and signoff/engine_power.toml each include the
level's own configuration, so files, modes, macros, bump sources and locked limits are the same, and add
only a power corner taken from the variable corner (default SS, set with -D corner=NAME). Each run is named
after its corner, as in tile-power-SS. The SRAM budgets of the engine's limits (4 mW and 2 mW) stay as they
are at every corner.

The engine counts each tile with the power of the tile's own run, taken from a report under build/signoff
that names the same tile GDS among its inputs (the sign-off command's help on levels, section "A hardened
block"). Two findings follow from that.

* A first pair of tile runs with power and ir alone gave the figures of section 3 at SS and TT, but their
  reports name the tile's netlist and DEF and not its GDS, so no engine run could take them. Each tile run
  therefore also runs lvs, which reads the GDS and passed 7 of 7 items in about 50 s, alongside power.
* With the tile runs of all corners beside the engine's, the engine would take one of them, whatever its
  corner. Each corner has its own folder, build/signoff/power_CORNER/, holding one tile and one engine
  run, so each engine run sees only its own corner's tile run. A tile run directly under build/signoff
  would be seen as well, and none stood there.

The engine runs confirm the tile power they took::

    note: each swa_tile counts with the 8.366 mW of its own run     (engine-power-SS)
    note: each swa_tile counts with the 10.29 mW of its own run     (engine-power-TT)
    note: each swa_tile counts with the 13.42 mW of its own run     (engine-power-FF)

3 Results
=========

Power is that of the gate-level workload test at the sign-off periods in the functional mode, with each
corner's Liberty and parasitics. The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C), as their Liberty files state. The drop is static, with ideal supplies at the tile's M5 pins and at the
engine's 414 VDD and 391 VSS bump feed points. The table below gives the runs' figures, each against the
level's share.

======  ======  =========  ================  ================  =====  =======
Level   Corner  Power      VDD drop          VSS drop          Share  Verdict
======  ======  =========  ================  ================  =====  =======
tile    SS      8.37 mW    0.18% (1.13 mV)   0.16% (1.03 mV)   1.2%   pass
tile    TT      10.29 mW   0.18% (1.28 mV)   0.17% (1.16 mV)   1.2%   pass
tile    FF      13.42 mW   0.20% (1.53 mV)   0.18% (1.40 mV)   1.2%   pass
engine  SS      142.85 mW  1.57% (9.91 mV)   1.58% (9.96 mV)   1.8%   pass
engine  TT      160.29 mW  1.39% (9.72 mV)   1.58% (11.0 mV)   1.8%   pass
engine  FF      188.23 mW  1.50% (11.5 mV)   1.70% (13.1 mV)   1.8%   pass
======  ======  =========  ================  ================  =====  =======

The TT rows equal the release figures. The engine's worst VSS point lies in u_tile_7 at every corner, and
its worst VDD point in u_tile_2 at TT and FF. At SS the worst VDD point moves to the key sink SRAM
(u_ksink.u_macro), because the SRAMs count the same 67.77 mW at every corner and draw more current at
0.63 V. The engine's totals split as follows.

======  ===============  ============  ==========
Corner  Eight tiles      Ten SRAMs     Own cells
======  ===============  ============  ==========
SS      66.93 mW         67.77 mW      8.15 mW
TT      82.36 mW         67.77 mW      10.16 mW
FF      107.34 mW        67.77 mW      13.12 mW
======  ===============  ============  ==========

The drops of the two levels add. The sums below follow the rule of check-targets (tile plus engine on each
rail, limit 3%), from the same reports. Each term is rounded on its own, so a sum can differ from the two
shown terms by 0.01.

======  ======================  ======================
Corner  VDD (tile + engine)     VSS (tile + engine)
======  ======================  ======================
SS      0.18 + 1.57 = 1.75%     0.16 + 1.58 = 1.74%
TT      0.18 + 1.39 = 1.57%     0.17 + 1.58 = 1.74%
FF      0.20 + 1.50 = 1.69%     0.18 + 1.70 = 1.88%
======  ======================  ======================

No share is exceeded at any corner, and the power grid needs no change. The smallest margin is the
engine's VSS drop at FF, 1.70% against 1.8%, in u_tile_7.

4 Run
=====

The runs were made in pairs, at most two at a time with 4 jobs each, in the order below. Each tile run had
finished before the engine run of its corner started::

    signoff run signoff/tile_power.toml -D corner=SS --only power,ir,lvs --out build/signoff/power_SS/tile -j 4
    signoff run signoff/tile_power.toml -D corner=FF --only power,ir,lvs --out build/signoff/power_FF/tile -j 4
    signoff run signoff/engine_power.toml -D corner=SS --only power,ir --out build/signoff/power_SS/engine -j 4
    signoff run signoff/tile_power.toml -D corner=TT --only power,ir,lvs --out build/signoff/power_TT/tile -j 4
    signoff run signoff/engine_power.toml -D corner=FF --only power,ir --out build/signoff/power_FF/engine -j 4
    signoff run signoff/engine_power.toml -D corner=TT --only power,ir --out build/signoff/power_TT/engine -j 4

Each run took the time below, most of it in the power and ir checks.

======  =======  =======  =======
Level   SS       TT       FF
======  =======  =======  =======
tile    430 s    459 s    424 s
engine  389 s    420 s    412 s
======  =======  =======  =======

Every run ended SIGNOFF PARTIAL with each of its checks passed, as in these lines of the engine at FF::

    PASS  power        4 of 4 items passed, 154 s
    PASS  ir           2 of 2 items passed, 410 s
    figures: power_mw=188.23

5 Not Checked
=============

* No whole sign-off run was made, and timing, DRC and the project's own checks were not repeated.
  check-targets was not run, and its IR sum was formed from the reports above by the same rule.
* The SRAMs have typical views only, so their power is the same at every corner, and every engine figure
  is an estimate.
* The activity comes from a simulation without cell delays, so glitch power is left out. Only static drop
  was found, with no dynamic or peak current and no package.
* The figures were not written to runs/signoff.csv, which holds the TT figures of the release.
