====================================
Runs 19 and 20: Engine in Two Rows
====================================

The derivative engine_fold lays out the ECO engine's RTL with the release tile in two rows of four tiles
beside a west region of full height (Holyhead-SWA Engine Specification, section 18). Run 19 is the floorplan
and its five trial layouts, A to E, each from the same synthesis (the ECO engine's, whose stamp matched).
Run 20 is the sign-off run of layout E with --record, on commit 9e9f357. The release run of 1.5 is recorded
in Run 21: Release 1.5.

Floorplan
=========

The floorplan script derives the outline from the synthesized top and the macro sizes, and printed the
lines below for every trial.

::

    engine outline: 346.680 x 270.000 um (1.28:1), west region 108.864 um, cells 2403.1 um2, SRAMs 11958.1 um2
    engine west region utilization: 48.9%

Every tile pin landed on its layer's track at the floorplan of trial A, 766 pins in each of the eight
tiles, with the south row at x = 109.08 + 58.752 k um (0.216 um east of the 0.432 um grid). The figures of
the Holyhead-SWA Engine Specification, section 18.2, follow from the strip's routed west region, and the
script's own derivation from the synthesized cells gives the same grid step.

Trials (run 19)
===============

Each trial is one layout from the floorplan to the final database. Slack is the flow's own at the final
stage, with extracted parasitics. The trials are listed below.

=====  ========================================  ==========  ==========  =============  =============
Trial  Change                                    Setup (SS)  Hold (FF)   Tile pin       IR drop at FF
                                                                         spread (SS)
=====  ========================================  ==========  ==========  =============  =============
A      first layout, release grid                +24.4 ps    +11.5 ps    11.4 ps        1.95%
B      A, U-turn nets open to repair at          -19.0 ps    +9.8 ps     90.5 ps        not run
       placement
C      A, U-turn nets open to the repair after   +24.4 ps    +11.5 ps    11.4 ps        not run
       routing
D      C, M7 straps at half the pitch            +70.7 ps    +10.9 ps    6.0 ps         1.60%
E      D, the turn registers' last clock buffer  +33.8 ps    +11.2 ps    5.7 ps         1.60%
       at their centre
=====  ========================================  ==========  ==========  =============  =============

Trial A routed with no router marker, but its repair after routing found 22 tile input pins over their
slew limit, all on U-turn nets between tiles 3 and 4, which the flow keeps out of the repair as it keeps
every net between tiles. The worst lines of the slew report at SS were as follows.

::

    Pin                                   Limit   Slew  Slack
    u_tile_4/feed_in_kdata[47]            319.9  346.8  -26.9 (VIOLATED)
    u_tile_3/drain_in_data[39]            319.8  345.2  -25.4 (VIOLATED)
    u_tile_4/feed_in_qdata[81]            319.9  336.8  -16.9 (VIOLATED)

Global routing of trial A began with 75,983 tracks of overflow on 4,305 gcell edges, nearly all in the east
margin, and ended with 6 after its repair, so the router detours some U-turn nets well beyond their
straight run. The power run of trial A at FF gave 1.916% on VDD and 1.951% on VSS, at tile 0, over the
engine's 1.8% share. The fold has the strip's power over fewer bumps at the same pitch (405 feed points
per rail against 414 and 391 in the strip).

Trial B left the 382 U-turn nets to the repair from placement on. The placement repair added 4,800 cells,
the routed design had 32,907 cells and missed setup by 19.0 ps, and the south row's clock pins came 357 to
372 ps after the root at SS against 281 to 289 ps in the north row. It was dropped without a power run.

Trial C keeps the U-turn nets as routed until the repair after routing, which releases them. The repair
added 1,238 BUFx2 cells, every one of them in the east margin, and routed the 1,620 changed nets with no
marker. Its lines were as follows.

::

    5_eco: 382 nets between the rows released to the repair
    5_eco violations on the routed database: setup SS 0, hold FF 0, hold SS 0, max_slew 22, ...
    5_eco repair: 1238 new or changed cells, 1620 nets to route again
    5_eco violations after the fix: setup SS 0, hold FF 0, hold SS 0, max_slew 0, ...

Trial D adds M7 straps at 5.4 um, as in the 1.25 GHz grade. Its placement differs from C's, and the
repair after routing found 36 slew misses on U-turn nets and again added 1,238 buffers in the margin. The
power run at FF gave 189.98 mW, and drops of 1.591% on VDD at u_tile_2 and 1.599% on VSS at u_tile_1.
Trial C was laid out at three threads and gave trial A's figures at every stage, which A had reached at
four to eight threads.

A sign-off run of trial D without its prerequisites found two faults, and passed every other check that it
ran. The clocks check found the turn registers' clock pins at 67.0 ps of transition at TT, against 60 ps, in
both modes: the chain's last buffer stood by the northmost register and drove the wire down the column of
eight. The lvs check found u_tile_4 to u_tile_7 one tile width west of their places in the GDS. The GDS merge
passed the tile's abstract by a relative path, which the DEF reader counts from the DEF's folder, so the
abstract was lost and the reader placed the tile as a macro of no size; in orientation N that gives the right
place, in FN not. The merge now passes every LEF by its absolute path. The frozen engine's GDS written with the
fix has the same cells, shapes and instances as before it (layout compare), and the release levels kept the
checksums of their final DEF and netlist (Runs 12 and 13: Speed Grade of 1.25 GHz, section 6).

Trial E places the chain's last buffer at the turn registers' centre and is the layout that was kept, built
at the default three threads from a clean build folder. The repair after routing found 28 slew misses on
U-turn nets and added 1,213 cells in the margin; its lines were as follows.

::

    5_eco: 382 nets between the rows released to the repair
    5_eco violations on the routed database: setup SS 0, hold FF 0, hold SS 0, max_slew 28, ...
    5_eco repair: 1213 new or changed cells, 1595 nets to route again
    5_eco violations after the fix: setup SS 0, hold FF 0, hold SS 0, max_slew 0, ...
    6_final clock tiles at SS: latency 225.3, 225.2, 224.4, 224.2, 220.5, 220.4, 222.4, 226.1 ps, spread 5.7 ps

Its worst setup path at SS in the flow's own report runs inside the normalizer, from u_normalizer.row_recip
to a partial product register, with 33.8 ps of slack.

Buffers of the repair after routing
-----------------------------------

The 1,213 cells that the repair of trial E added are all new BUFx2 buffers (88.4 um2), and a comparison of
the routed and the repaired database by net places every one of them in the east margin (x = 338.4 to 340.0
um) on a U-turn net. Each of the 382 U-turn nets got buffers, 50 nets two, 217 three, 113 four and 2 five.
The 28 slew misses lie on 27 of these nets, because u_tile_4/drain_out_data[17] and
u_tile_3/drain_in_data[17] are the two ends of one net, and these 27 got three or four buffers each. The
1,595 nets routed again are the 382 U-turn nets and the 1,213 new nets between buffers. No other net was
buffered.

The other 355 nets broke no limit before the repair, as the violation report on the routed database shows.

::

    class            corner    count      worst  unit
    setup            SS            0       33.8  ps
    hold             FF            0       11.2  ps
    hold             SS            0       34.1  ps
    max_slew         all          28      -61.6  ps
    max_capacitance  all           0       18.1  fF
    max_fanout       all           0       none  loads

Their buffers come from the router's repair itself, which by default also buffers nets that enter or pass
over a hardened block against crosstalk from switching neighbours. Its summary counted all 382 released nets
as long wires, although the flow sets no wire length, and 355 of them as nets into or over blocks that need
sharper edges. The repair of the routing stage had already named 382 tile pins as open to crosstalk, while
the U-turn nets were still kept out of it. Neither the Holyhead-SWA Engine Specification nor the sign-off
sets a limit on crosstalk, so these buffers serve no target of the fold.

The fold was not built again. To size the saving, the repair was repeated outside the build on trial E's
routed database, with the crosstalk buffering turned off and the flow's repair otherwise unchanged. It added
one buffer on each of the 27 nets over the limit and met every limit after routing and extraction, with
setup and hold as in trial E. Its lines were as follows.

::

    trial repair: 27 new or changed cells, 54 nets to route again
    trial routing: 0 router markers, 0 antenna violations
    trial design: 24165 cells, cell area 3336.1 um2, utilization 76.1%
    trial violations after the fix: setup SS 0, hold FF 0, hold SS 0, max_slew 0, max_capacitance 0, ...

The unbuffered U-turn nets keep their routed slew, and in the trial the worst of them
(u_tile_3/drain_in_data[28], 319.7 ps) ended 0.1 ps inside its limit. The next revision should therefore
repair the U-turn nets to a slew margin. At 10% of the limit, 96 U-turn nets of trial E's routed layout are
over it and would take one buffer each. The expected saving is listed below. The power is taken from the power
corner of run 20 at TT (161.68 mW), which lists every instance. The buffers take 0.580 mW there, of which
0.463 mW is the switching of the wire that they drive. That wire still switches without them, driven from the
tile pin, so a removed buffer saves only its own power, which is its internal power, its leakage and the
switching of its input pin (0.53 fF, its share of each segment's extracted capacitance), 0.121 uW on average.
The saving comes to about 1,190 cells, 86 um2 and 0.14 mW with no margin, and about 1,120 cells, 81 um2 and
0.135 mW with it, less than 0.1% of the power at TT. The sign-off figure would fall by more, up to 0.57 mW,
because the power run counts each tile at its own run's figure and so leaves out the wire that a tile pin
drives.

=====================================  ====================  ====================  ====================
Figure                                 Trial E (run 20)      Slew misses only      10% slew margin
                                                             (trial)               (estimate)
=====================================  ====================  ====================  ====================
Buffers in the east margin             1,213                 27                    about 96
Cells placed, own                      25,351                24,165                about 24,234
Cell area, own                         3,422.6 um2           3,336.1 um2           about 3,341.2 um2
Buffers' own power at TT               0.147 mW              about 0.003 mW        about 0.012 mW
=====================================  ====================  ====================  ====================

The overflow of trial E's global route was located by repeating that route outside the build on the clock
tree database, which gave the stage's overflow at every round. The third extra round ended with 5 tracks of
overflow on 5 horizontal gcell edges in one column (x = 90.6 to 91.2 um, y = 181.8 to 190.4 um), at the east
edge of u_kring_bank_3, where the read data of K ring banks 2 and 3 run east to the bank multiplexer cells.
The east margin held one overflowed edge, by tile 3, after the first extra round only. The fourth round
cleared the overflow, and the final congestion report gave none on any layer. The route after the stage's
repair stops on any overflow and went through, so detailed routing started with none. The tightest area of
the global route stood at the same bank, (87.8, 196.1) to (90.1, 198.4) um, at 117% of what detailed routing
can fill.

Sign-off (run 20)
=================

Run 20 is the sign-off run of trial E in main's build, on commit 9e9f357, after the tile's own sign-off run
(SIGNOFF PASS tile, 29 checks, the figures of release 1.2) and the fold's power corners (make
power-corners-fold), as ``signoff run signoff/engine_fold.toml -j 5 --record``. It gave::

    PASS  frozen       1 of 1 items passed, 130 s
    PASS  macros       15 of 15 items passed, 735 s
    PASS  lvs          7 of 7 items passed, 415 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS engine_fold: 31 passed; not applicable: antenna, faults, record

Setup at SS is +39.9 ps, from u_normalizer.row_recip[0][8] to a partial product register, hold at FF +10.9
ps, on a scan path of the output register, and both modes hold at SS, TT and FF. The main figures are listed
below, with the ECO engine's of release 1.2 beside them, from runs/signoff.csv. The ECO engine had no power
corners of its own, so its rows at SS and FF and of the worst drop give the frozen engine's (run 11).

=====================================  ====================  ====================
Figure                                 ECO engine (run 11)   engine_fold (run 20)
=====================================  ====================  ====================
Outline                                692.928 x 131.76 um   346.68 x 270.0 um
Die area                               91,300 um2            93,604 um2
Setup slack, SS                        +25.6 ps              +39.9 ps
Hold slack, FF                         +8.5 ps               +10.9 ps
Power at TT, workload                  160.30 mW             161.68 mW
Power at SS / FF, frozen engine's      142.85 / 188.23 mW    144.06 / 189.94 mW
Worst drop, share, frozen engine's     1.70% VSS (FF)        1.60% VSS (FF)
Cells placed, own                      22,597                25,351
Cell area, own                         3,209.9 um2           3,422.6 um2
Wire length, signal nets               245,927 um            357,253 um
=====================================  ====================  ====================

Power and static drop at each corner, from the power corners of run 20, each engine run beside the tile's run
of the same corner, whose power it took (8.366, 10.29 and 13.42 mW):

======  ==========  ===========  ==============  ==============  ==============  ==============
Corner  Tile (mW)   Engine (mW)  Tile VDD (%)    Tile VSS (%)    Engine VDD (%)  Engine VSS (%)
======  ==========  ===========  ==============  ==============  ==============  ==============
SS      8.366       144.06       0.180           0.163           1.482           1.489
TT      10.295      161.68       0.183           0.166           1.477           1.484
FF      13.418      189.94       0.199           0.181           1.591           1.599
======  ==========  ===========  ==============  ==============  ==============  ==============

A first start of the power corners ran with the tile's sign-off run moved to a folder beside the corners'
folders under build/signoff, where each engine run took it (10.29 mW, the tile at TT) at every corner. It
was stopped, the tile's run was moved out of build/signoff, and the power corners were run again; the
figures above are from that second run.

The project's own checks on the same build (make check-own-fold) are recorded in the Holyhead-SWA Engine
Integration Notes, section 15.7, and again in the release run (Run 21: Release 1.5). Each of the fold's seven
planted faults was caught (make check-faults-fold)::

    fault fault-floorplan-fold-track: caught
    fault fault-floorplan-fold-margin: caught
    fault fault-targets-fold-aspect: caught
    fault fault-targets-fold-uturn: caught
    fault fault-targets-fold-slew-index: caught
    fault fault-targets-fold-spread: caught
    fault fault-timing-fold-uturn: caught
