==========================================
Runs 12 and 13: Speed Grade of 1.25 GHz
==========================================

1 Purpose
=========

The 1.25 GHz grade runs the core clock at 800 ps on the outline, pins and pin order of release 1.2
(Holyhead-SWA Engine Specification, section 17). Run 12 timed the final layouts of release 1.2 at 800 ps
and sorted the failing paths into classes. Run 13 built the grade's two levels, tile_fast and engine_fast,
and judged them with the sign-off command. Both were made in the working folder: run 12 on commit e7b42b5
with the grade's constraints and scripts not yet committed (they went into 01d9a12 unchanged), run 13 on
commits 01d9a12 to 2e95fec. Both used a build of release 1.2 whose final DEF, netlist and SPEF of the tile,
the frozen engine and the ECO engine have the checksums of section 6.

2 Run 12: Release 1.2 at 800 ps
===============================

flow/grade_paths.tcl opened the tile's final database with its SPEF under constraints/tile_fast.func.sdc,
and the ECO engine's final database with the tile's release views under constraints/engine_fast.func.sdc,
each at SS alone, and wrote the worst path of every endpoint below 400 ps of slack.
scripts/path_classes.py grouped them by the class of their start and end points. The classes that fail, and
those that the timing plan names, are listed below, with the cells on failing paths and the most stages on
one of them.

======  ====================  ==========  ========  =====  ======
Level   Class                 Worst (ps)  Failing   Cells  Stages
======  ====================  ==========  ========  =====  ======
tile    weight times value    -58.5       166       867    27
tile    dot product           -58.5       47        385    23
tile    softmax               -51.5       9         81     20
tile    drain buffer          -15.1       22        91     18
tile    accumulators          -7.5        19        98     18
tile    ports                 +45.2       0         0      0
engine  normalizer            -61.8       83        698    28
engine  output ready          -23.1       89        304    14
engine  sequencer             -22.9       1         20     20
engine  ingress to sequencer  -20.2       11        37     17
engine  ring address          +38.4       0         0      0
engine  ring read             +185.5      0         0      0
engine  K and V feed          +260.4      0         0      0
======  ====================  ==========  ========  =====  ======

The worst tile path runs from the feed register's value data through 20 cells, of which 2 are SLVT and
most are LVT full adders and AO32 gates, into the weight-times-value product. The release tile has 3.9%
SLVT cells, so the plan of the specification, section 17.3, started from synthesis at 800 ps with the three
flavours and the flow's repair, and kept regions and pin-facing in reserve. The plan was written into the
specification while the first runs of both levels were under way, and those runs applied its first fix
only.

3 Run 13: Layouts of the Grade
==============================

3.1 Tile
--------

The first tile was synthesized and laid out at 800 ps with the release settings and the release outline. It
met timing (+6.5 ps at SS after routing in the flow's own report) but filled 59.08% of the tile, over the
band of 58% +- 1 of the project's targets check, because synthesis at 800 ps gave 32.5 um2 more cells than
at 888.9 ps, which carried through to routing. Two remedies were tried:

===================================================  ============  ===========  ===========
Attempt                                              Synth (um2)   Routed tile  Setup (ps)
===================================================  ============  ===========  ===========
release settings at 800 ps                           3,254.5       4,059.9      +6.5
power and area recovery after setup repair (100%)    3,254.5       4,059.4      +15.3
synthesis goal area (kept)                           3,245.0       4,045.8      +16.2
===================================================  ============  ===========  ===========

The recovery step gave back only 0.5 um2 and was taken out again. With the area goal the tile fills 58.88%
of its outline by the targets check's count, and meets setup with more margin than before, since fewer and
smaller cells also shorten the wires. Raising effort to max or lowering synthesis's own derate to the
constraints' 5% changed the area by less than 1 um2.

3.2 Engine
----------

The engine met timing at the first run on each tile (+20.9 ps and +19.9 ps at SS after routing), with the
release settings, the outline held and synthesis at 800 ps. A power run at FF then gave a static drop of
1.89% on VSS against the engine's share of 1.8%, at the centre of every tile (13.4 to 14.6 mV):

    fail drop/VSS: 1.8939 % (at most 1.8), 14.6 mV at u_tile_7 (660.526, 65.88)

Release 1.2's engine had 1.70% there at 188.2 mW. The grade draws 205.8 mW at FF, and every tile 15.0 mW.
Three grids were tried, each as a full layout of the engine and a power run at FF:

==============================  ========  ========  ==========  ========  ==============================
Grid                            VDD (%)   VSS (%)   Setup (ps)  Routing   Abstract against release 1.2
==============================  ========  ========  ==========  ========  ==============================
release (M7 and M8 at 10.8 um)  1.67      1.89      +19.9       clean     equal below the banner
M8 at 5.4 um                    1.15      1.52      +17.0       clean     48 more M8 supply pin shapes
M7 and M8 at 5.4 um             0.79      1.17      +11.1       clean     not written
M7 at 5.4 um (kept)             1.17      1.45      +30.2       clean     equal below the banner
==============================  ========  ========  ==========  ========  ==============================

The abstract writer gives the ends of the M8 straps at the east and west edges as supply pin shapes, so a
denser M8 adds pin shapes, where the M7 ends are not pins. With M7 at half the pitch the abstract equals
release 1.2's, the M9 supply pins and every signal pin stay as they are, and the drop keeps 0.35 points of
the engine's share. The denser M7 takes tracks over the tiles, and routing stayed clean. The setup figures
are the flow's own after routing. They differ between grids mostly because each grid is a new placement.

4 Classes after Run 13
======================

The same scripts on the grade's final databases with the flow's own parasitics, and with the tile's fast
views at the engine, give the classes below at SS. Every class meets 800 ps. The engine is the one with the
grid that was kept. The flow's parasitics read a few picoseconds worse than sign-off's own extraction, which
gave +21.3 ps (tile) and +32.9 ps (engine).

======  ====================  ============  ==========
Level   Class                 Release 1.2   Grade
======  ====================  ============  ==========
tile    dot product           -58.5         +16.2
tile    weight times value    -58.5         +17.9
tile    softmax               -51.5         +24.5
tile    drain buffer          -15.1         +27.3
tile    accumulators          -7.5          +41.3
tile    ports                 +45.2         +42.3
engine  normalizer            -61.8         +32.6
engine  output ready          -23.1         +30.2
engine  sequencer             -22.9         +70.9
engine  ingress to sequencer  -20.2         +152.2
engine  ring address          +38.4         +112.9
engine  ring read             +185.5        +140.4
engine  K and V feed          +260.4        +253.3
======  ====================  ============  ==========

No class needed a placement region, pin-facing, a clock tree change or an RTL change.

5 Sign-off
==========

Both levels were judged by the sign-off command with ``--record`` on commit 7575eca, which wrote their rows
of runs/signoff.csv. The tile was judged on the same layout before that commit::

    SIGNOFF PASS tile_fast: 29 passed; not applicable: macros, antenna, levels, faults, record
    SIGNOFF PASS engine_fast: 31 passed; not applicable: antenna, faults, record
    PASS  frozen       4 of 4 items passed, 114 s

The figures of the two runs are listed below. Power and drop are at TT, the configurations' corner.

=================================  ===============  ===============
Figure                             tile_fast        engine_fast
=================================  ===============  ===============
setup slack at SS                  +21.3 ps         +32.9 ps
hold slack at FF                   +8.8 ps          +10.3 ps
power at TT, workload              11.48 mW         174.80 mW
static IR drop at TT (worst rail)  0.25%            1.34% (VSS)
cells placed                       21,205           23,921 (own)
cell area                          4,045.8 um2      3,318.1 um2 (own)
SLVT share of the cells            5.2%             5.6%
coverage, lines and branches       100%, 100%       100%, 99.44%
mutants caught (all, control)      30/30, 19/20     29/30, 19/20
=================================  ===============  ===============

The project's own checks passed on both levels (make check-own-fast, on the same databases)::

    check-flat-timing: PASS, 0 failures, 18384 pin slacks compared, largest model difference -0.7 ps at u_tile_0/drain_out_data[21] (SS setup) (limit 10, model minus flat), groups in build/fast/checks/timing/compare.txt, 6_final with propagated clocks
    check-engine-models: PASS, 0 failures, 1806 port slacks compared, largest model difference -2.8 ps at s_axis_tdata[10] (TT setup) (limit 10, model minus flat), groups in build/fast/checks/models/compare.txt
    PASS  tile utilization over the tile: 58.88% of 6944 um2 (target 58% +- 1 when routed, 6_final)
    PASS  engine utilization over the west region: 52.42% of 29371 um2 (target 52% +- 1 when routed, 6_final)
    PASS  SS engine root to flop latency (clk): 593.6 ps (limit 600, budget 580 exceeded) at u_tile_7/u_drain_buffer.g_group[6].group_value[146]$_DFF_P_/CLK
    PASS  IR drop on VSS: tile 0.25% + engine 1.34% = 1.59% (limit 3%)
    check-targets: PASS, 26 of 26 targets met (tile 6_final, engine 6_final)
    check-own: PASS

The engine's clock reaches its latest flop 593.6 ps after the root at SS, 6.4 ps inside the 600 ps limit and
over the project's own budget of 580 ps (release 1.2: 561.7 ps). The root reaches tile 7's clock pin in
361.3 ps, against 340 ps budgeted, and the tile adds 231.5 ps. The first engine of the grade, on the
release grid, reached the same pin in 347.5 ps. The tree was not changed for the grade, and the causes of
the rise were not analysed.

The survivors are those of release 1.2: tile mutant 103 and the engine's normalizer and slot-free mutants
(Engine Testbench, sections 4 and 5).

The first run of tile_fast, on the tile with the default synthesis goal, was stopped once that tile was
replaced, and its results were not used. The runs of engine_fast on the first grids were stopped for the
same reason.

6 Release 1.2 Unchanged
=======================

The flow changes of the grade (settings hooks, a fixed outline when a grade asks for it, per-level
synthesis goals, grid pitches as settings, stamps that take the grade's files) leave the release levels as
they were. After each change the release levels were rebuilt, and their final DEF, netlist and SPEF kept the
checksums below (SHA-256, first 16 digits), as did the three synthesis netlists.

=========================  ================  ================  ================
Level                      6_final.def       6_final.v         6_final.spef
=========================  ================  ================  ================
tile                       38477a017a2c4d0a  ce5a77658fe58126  7a823e64c177b0ee
engine (frozen)            bf4ac3ec99bd4d6d  8be4a7b596ef6590  25d0e7d793117bdb
ECO engine                 3ec63ede8c72e0a1  8a729eed77a7718d  be02c1b9e68991e9
=========================  ================  ================  ================
