==========================================
Run 27: Area-Recovered Tile and Engine
==========================================

1 Purpose
=========

Run 27 built tile_compact, the tile at 50.112 x 131.76 um in place of 52.704 x 131.76 um with the released
ports, pin order and function, and engine_compact, engine_wide's top with eight of these tiles at 672.192 x
131.76 um (Holyhead-SWA Engine Specification, section 21). It judged the candidates of section 21.3 in
synthesis and in layout trials, and it recorded both levels' sign-off figures. The trials of sections 3 and 4
were made in scratch folders in an earlier session and are given from their logs as read then. Every figure
of sections 5 to 9 comes from this session's build (commit 890c744 and after) on a fresh build folder, in
which the released tile and engine_wide came out with release 1.7's final DEF, netlist and SPEF checksums
(tile 38477a017a2c4d0a, ce5a77658fe58126, 7a823e64c177b0ee; engine_wide de4d0ef42e24c3b8, 26cbe375edf5f19a,
95f9a873401624a8).

2 Function
==========

eco/compact_rtl.patch changes two files of the tile. The accumulators hold one copy of the 12-bit weight and
6-bit shift for every lane (C2), and the dot product registers the 8-bit product, 5-bit exponent and sign in
its align stage and shifts after the register (C3). The tile has 6,500 registers in place of 6,810, at the
same latency of four cycles.

A lockstep testbench runs the released tile and tile_compact side by side and compares every output in every
cycle (make sim-compact-lockstep). In this session's CI run it passed as listed below.

=====================  =========  ============  =====================================================
Run                    Cycles     Mismatches    Coverage
=====================  =========  ============  =====================================================
two states, random     4,000,001  0             all 65,536 weight and value code pairs on every lane
two states, directed   1,000,001  0             1,995 blocks, 91,812 keys, 293,977 drain words
four states, random    2,000,001  0             all 65,536 code pairs on every lane, no unknown out
four states, directed  400,001    0             794 blocks, 36,873 keys, 117,335 drain words
=====================  =========  ============  =====================================================

Two faults planted in the patch, the sign taken one cycle early and a weight copy loaded late, each failed
the lockstep bench (make fault-compact-lockstep) and the locked bench (the faults check of engine_compact,
workload run). The locked bench passed all twelve runs on engine_compact with revision 2's and the
derivative's cases.

3 Synthesis Trials
==================

The tile was synthesized from the released RTL with and without the platform's small-drive cells (``*xp*``
and ``*x1p*``) and with the area goal of synthesis. Area is that of synthesis, without layout.

======================================  ==========  ==================================================
Trial                                   Area (um2)  Note
======================================  ==========  ==================================================
released setting                        3,222.1     the released tile's netlist, byte for byte
small-drive cells                       3,051.0     latest path 30 ps later by synthesis's estimate
area goal                               3,216.6     not taken, 5.5 um2 off
small-drive cells and area goal         3,046.4     not taken, 4.6 um2 beyond the cells alone
======================================  ==========  ==================================================

The area goal gave too little to justify a second setting, so only the small-drive cells were taken (C1).
With C2 and C3, synthesis gives 19,150 cells, 6,500 of them registers, and 2,976.4 um2.

4 Layout Trials
===============

Each trial went from synthesis to the clock tree, and the kept one to GDS, in the tile's own folder. Area is
the cell area with taps, utilization that of the 6,602.8 um2 core. Slack is the flow's own, at SS for setup
and FF for hold.

=====  =====================  ============  ===========  ==========  ==========  =============================
Trial  Change                 Cells (um2)   Utilization  Setup (ps)  Hold (ps)   Decision
=====  =====================  ============  ===========  ==========  ==========  =============================
T1     C1 at 50.112 um        3,934.6 CTS   59.59%       +19.3       +8.1        out of the band, C2 and C3
                                                                                 added
T2     C1 to C3               3,821.3 CTS   57.87%       +31.1 CTS   +7.7 CTS    kept
T2     routed                 3,846.4       58.25%       +30.7       +8.5        signed off
=====  =====================  ============  ===========  ==========  ==========  =============================

T1 saved 107.1 um2 at the clock tree against the released tile's 4,041.7 um2 and left the tile 0.59 points
above the band, as the plan had foreseen for C1 alone, with 86.6 um2 of clock tree. T2's global routing had
26 tracks of overflow on the first routes (the released tile 14) and none at the end, and detailed routing
left no marker. Setup, hold and power of T1 were taken at the clock tree only, and it was never routed.

5 Area by Unit and by Cause
===========================

The tables below are written by scripts/area_by_unit.py from the routed DEF and netlist of each tile, in um2,
with points of each tile's own core (6,944.28 um2 released, 6,602.76 um2 compact).

::

    released tile (build/tile/6_final.def)
    Unit                   Regs    Gates     Comb   Repair    Remap     Hold     Port     Tree     Taps    Total   Points
    accumulators          894.1      2.4    347.9     36.6     22.5     21.6      0.1     29.7      0.0   1355.0    19.51
    dot product           220.9      0.0    324.1      9.3      0.8      0.1      0.0      5.3      0.0    560.6     8.07
    weight times value     70.1      0.0    214.0      4.4      1.0      0.4      0.0      1.9      0.0    291.7     4.20
    total                2482.5      6.0   1198.2    104.9     47.7     57.8     58.1     68.2     42.7   4066.2    58.56

    tile_compact (build/compact/tile/6_final.def)
    accumulators          848.3      2.4    318.3     39.5      7.5     20.0      0.1     27.3      0.0   1263.3    19.13
    dot product           153.9      0.0    316.0     12.1      2.1      0.1      0.0      3.6      0.0    487.9     7.39
    weight times value     70.2      0.0    174.4      8.3      1.2      0.4      0.0      1.8      0.0    256.3     3.88
    total                2369.7      6.0   1104.8    119.1     14.1     64.7     56.5     68.6     42.7   3846.4    58.25

The causes compare as below.

=====================================  ==========  ============  ==========
Cause                                  Released    tile_compact  Change
=====================================  ==========  ============  ==========
registers and clock gates              2,488.5     2,375.7       -112.8
synthesized logic                      1,198.2     1,104.8       -93.4
setup and slew repair                  104.9       119.1         +14.2
gates remapped by repair               47.7        14.1          -33.6
hold buffers                           57.8        64.7          +6.9
port buffers                           58.1        56.5          -1.6
clock tree                             68.2        68.6          +0.4
taps and row ends                      42.7        42.7          0
total                                  4,066.2     3,846.4       -219.8
=====================================  ==========  ============  ==========

The registers fall by C2 (accumulators, -45.8 um2) and C3 (dot product, -67.0 um2). The logic falls by C1 in
every unit with logic. Repair adds 14.2 um2, 39 of its buffers behind the single weight copy (section 6),
and remaps 33.6 um2 less. The hold buffers rise by 6.9 um2, with 528 on scan links against 413.

6 Weight and Shift Copy
=======================

C2 lets one register drive eight lanes. make compact-held-paths times every path through the weight and
shift registers at SS on the routed tile, with the buffers that repair put behind them.

=====================================  ==========  ============
Figure                                 Released    tile_compact
=====================================  ==========  ============
weight and shift registers             144         18
buffers behind them                    12          51
worst setup slack through them, SS     +95.3 ps    +67.3 ps
tile's worst setup slack, SS           +30.4 ps    +30.7 ps
=====================================  ==========  ============

Slack here is the flow's own timing of the final database, so the tile's worst path is the flow's too. The
worst of the 18 (held_weight[11]) keeps 36.6 ps more than the tile's worst path, and repair sized 10 of them
up to SDFHx2.

7 Sign-Off
==========

Both levels were signed off with ``signoff run --record``. tile_compact's run had been recorded in the
earlier session, and this session's run on the rebuilt layout passed its record check (16 of 16 figures
within 2%). engine_compact's run read tile_compact's run by tile_report::

    PASS  frozen       3 of 3 items passed, 84 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 378 s
    figures: ... synth_cells=14071 die_area_um2=88568 ... cell_area_um2=3268.1 ... power_mw=136.53 ...
             setup_slack_ns=0.037279 hold_slack_ns=0.009895 ...
    SIGNOFF PASS engine_compact: 32 passed; not applicable: antenna, record

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tile_compact: 30 passed; not applicable: macros, antenna, levels, faults

The recorded figures are listed below against the released ones (the tile of run 4 and engine_wide of run
25).

=======================  ==============  ==============  ==============  ==============
Figure                   tile            tile_compact    engine_wide     engine_compact
=======================  ==============  ==============  ==============  ==============
die area                 6,944.3 um2     6,602.8 um2     91,300 um2      88,568 um2
utilization, routed      58.56%          58.25%          51.73% west     51.91% west
cell area                4,023.5 um2     3,803.6 um2     3,219.5 own     3,268.1 own
setup slack, SS          +35.7 ps        +42.9 ps        +44.9 ps        +37.3 ps
hold slack, FF           +8.1 ps         +8.3 ps         +10.1 ps        +9.9 ps
power at TT              10.2945 mW      8.8194 mW       148.27 mW       136.53 mW
synthesized cells        17,883          19,150          14,071          14,071
wire length              134,447 um      134,258 um      245,693 um      254,609 um
SLVT share               3.9%            4.8%            6.5%            6.1%
=======================  ==============  ==============  ==============  ==============

Each mutant check drew 50 mutants. tile_compact's caught 30 of 30 and 19 of 20 in control logic, one of them
in the new align stage (aligned_sign inverted). Its survivor is the released tile's own mutant 103 in the
dot product's chunk control, in code that the patch leaves as it is (Holyhead-SWA Engine Testbench, section
4). engine_compact's caught 29 of 30 and 19 of 20, and its survivors are the strip's normalizer and slot-rule
mutants (sections 5.5 and 5.10).

8 Equivalence
=============

The compare points of each level are listed below from the sign-off equiv check (final netlist against
the synthesized one) and rtl check (synthesized netlist against the RTL), both with scan_en at 0.

=====================  ============================================  ============================================
Level                  equiv                                         rtl
=====================  ============================================  ============================================
tile_compact           366 outputs and 6,500 registers, all proven   366 outputs and 6,500 registers, all proven
engine_compact         101 outputs, 3,476 registers and 4,288        101 outputs, 3,338 of 3,478 register next
                       macro inputs, all proven                      states and 4,288 macro inputs proven; 140 of
                                                                     14,815 compare points rest on 64 random runs
                                                                     of 20,000 cycles with no difference
=====================  ============================================  ============================================

The 140 points rest in the normalizer's product and reciprocal stages. The project's own
proof of the placed compact tile (make compact-equiv-place-tile) passed in CI.

9 Power and IR Drop
===================

Power and drop at each corner come from make power-corners-compact, each engine run reading the tile's run
of the same corner, beside engine_wide's of run 26. engine_compact's FF run counted each tile at 11.49 mW,
the figure of the tile's FF run, while tile_compact's TT sign-off run stood in build/signoff/tile_compact. An
FF power run of engine_wide in an earlier session, beside the tile's TT sign-off run, likewise gave 176.37 mW,
its recorded figure.

==============================  ==================  ==================  ==================
Figure                          SS                  TT                  FF
==============================  ==================  ==================  ==================
tile_compact                    7.145 mW            8.819 mW            11.486 mW
engine_compact                  121.26 mW           136.53 mW           160.99 mW
engine_wide (run 26)            130.97 mW           148.27 mW           176.37 mW
worst drop, tile_compact        0.15%               0.15%               0.17%
worst drop, engine_compact      VDD 1.56%           VSS 1.33%           VSS 1.43%
                                at u_ksink          at u_tile_4         at u_tile_4
==============================  ==================  ==================  ==================

The top's own power at TT (power_mw less macro_power_mw) is 10.705 mW in engine_compact against 10.639 mW
in engine_wide (release run 26, and the instance table of a power run of this session on engine_wide's
layout, whose power check could not count the tile for lack of the tile's run), 0.066 mW higher.
scripts/power_groups.py puts the rise in repair buffers (1.902 against 1.723 mW), against less in the clock
tree (2.651 against 2.715 mW) and in the other logic. The repair after global routing inserted 1,590 buffers
in 1,128 nets of engine_compact against 339 in 296 nets of engine_wide, finding 697 long wires against 153
and 1,053 nets into or over macros that need sharper edges against 289. The extra buffers lie in the west
region around the ring SRAM channels (x = 25 to 75 um and 125 to 150 um). Synthesis gives engine_compact's
top the same netlist as engine_wide's, byte for byte (1_synth.v, SHA-256 2f51c7de647c428d), so the rise comes
from the layout, not from the function.

A trial in a scratch clone placed the top's cells first at engine_wide's placed positions, with the cells
east of tile 0 moved west with the tiles, and then ran the flow as it stands. The same repair step still
inserted 1,550 buffers in 1,103 nets (731 long wires), so the start of placement is not the cause. The
global router's first routes had 3,677 tracks of overflow in engine_compact against 1,725 in engine_wide
(4,970 in the trial) before its extra iterations, and its final routes 296,693 um against 290,036 um. The
clock tree differs as well: engine_compact's has 139 leaf buffers against 97, most of the extra ones in the
west region, and global routing found 199 clock nets against 154. Whether the clock nets take the tracks
that the other nets then go around was not tested, so why the repair finds more long wires in the shorter
die is not known.

10 Not Checked or Left Open
===========================

* The top's own power rises by 0.066 mW (0.6%) over engine_wide's. The step that adds it is found (section
  9), but not why that step finds more long wires in the shorter die, and the rise is not removed.
* The trials T1 and T2 before the signed-off layout were not routed (T1) or were timed by the flow only, and
  their logs were not kept.
* The mutant check drew one mutant in the changed logic of the tile. The lockstep bench and its two planted
  faults stand in for a larger draw.
* The SRAMs' views are typical only, so every figure of the engine that rests on them (SRAM paths, power, IR
  drop) is an estimate, as for engine_wide.
