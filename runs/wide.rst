=================================================
Run 25: Ring Buffers in 256x256 SRAMs
=================================================

1 Purpose
=========

Run 25 built engine_wide, the strip engine with each ring buffer in two 256x256 SRAMs (fakeram7_256x256) in
place of four 256x128 SRAMs, with revision 2's function, the ECO engine's outline, ports and pins, and the
release tile as it is (Holyhead-SWA Engine Specification, section 20). It decided the read plan, the pin
placement, the ring channel and the clock tree, and it recorded the derivative's sign-off figures. Every
layout was made in main's build folder on the release 1.6 build of the other levels, whose final DEF,
netlist and SPEF the changed shared scripts rebuilt unchanged (18 checksums compared before and after).

2 Function
==========

The RTL patch (eco/wide_rtl.patch) changes the ring controller, a new wrapper and the ring instances.
Revision 2's bench passed all twelve runs on it in two and four states, with the workload's block at 1,208
cycles. The derivative's cases (eco/wide_tb.patch, Holyhead-SWA Engine Testbench, section 7) add 32,137
cycles (6.2%) to the bench and pass on the derivative and on revision 2 with the released memories (make
sim-wide-cross, 146 s, 12 of 12 runs each way). Each of the five planted faults of the ring controller fails
the bench, three of them only through the new cases.

Synthesis gave 14,071 cells (revision 2: 14,210) with 3,476 registers, and met 888.9 ps by its own estimate
with 2 ps to spare. The read plan of section 20.4 adds no register, and the write path keeps one 128-bit
buffer per ring.

3 Layouts
=========

Each layout went from the floorplan to GDS in about 80 s (PNR_THREADS = 3). The four layouts and what each
decided are listed below. Clock figures are those of the project's targets check at SS (make check-targets
on the wide's view), other figures the flow's own at the routed stage.

=====  ==================================  ===========  ===========  ==========  ==========  =====================
Trial  Change                              Tile pin     Root to      Setup SS    Hold FF     Decision
                                           (ps, SS)     flop (ps)    (ps)        (ps)
=====  ==================================  ===========  ===========  ==========  ==========  =====================
A      floorplan of section 20.6, pins     not          not          +38.8       +9.6        rejected: 126 south
       spread over the strip's spans       measured     measured                             pins off the strip's
B      every pin from the strip's          357.2        591.8        +23.5       +10.2       budgets of 340 and
       floorplan                                                                             580 ps exceeded
C      B with leaf clusters of 30 um       343.0        575.5        +26.6       +11.4       tile pin over 340 ps
D      C with SLVT clock tree cells        305.5        537.9        +44.4       +10.2       kept
=====  ==================================  ===========  ===========  ==========  ==========  =====================

In trial A the pins took the strip's spans, as the plan said, and still 126 of s_axis_tdata and both
s_axis_tuser pins moved by up to 1.9 um. The pin placer leaves out every M5 track that a supply strap blocks,
and the macro grid's M5 straps over the ring macros lie elsewhere in the narrower row, so other tracks were
free. The floorplan now reads every signal pin's layer, edge and offset from the strip's floorplan DEF
(build/engine/2_floorplan.def) and makes it again, and the final DEF's PINS section equals the ECO engine's
in all 308 entries.

In trial B the builder had padded the branch to the tiles with three BUFx8 stages that ran back and forth
over tile 0 (clkbuf_3_0_0 at x = 335.7 um, clkbuf_4_0_0 at 279.6 um, clkbuf_6_1_0 at 337.9 um), and the root
buffer stood 25 um inside the west edge. The 1.25 GHz grade had met the same padding (Holyhead-SWA Engine
Specification, section 17.6), and its two settings were taken over: leaf clusters of at most 30 um (trial C)
and clock buffers and clock gates of the SLVT flavour (trial D). The SLVT share of the engine's cells rose
from 5.7% to 6.5%, against the 35% limit.

4 Memory Plan, Before and After
===============================

The figures of the plan (section 20) are set against trial D below.

=====================================  ===========================  ======================================
Figure                                 Plan                         Trial D
=====================================  ===========================  ======================================
SRAM area                              11,894.3 um2                 11,894.3 um2 (LEF)
ring row, channel                      181.872 um, 24.0 um          181.872 um, 24.044 um between macros
west region, placed                    about 51.8% routed           51.0% placed, 51.73% routed
nets across a channel's south end      about 790 at 56% of tracks   526 (K pair) and 514 (V pair), 22 nets
                                                                    per um, 36% of the tracks
strip's busiest channel                409 in 12.0 um               (release 1.6 build, K banks 2 and 3)
global route                           no overflow                  2 tracks after the first pass, 0 at
                                                                    the end; tightest area 117% at the K
                                                                    channel's mouth (54.7, 46.7 um)
second beat's wait                     at most one cycle            bench: every odd beat refused at most
                                                                    once (Engine Testbench, section 7)
block of the workload                  1,208 cycles                 1,208 cycles
ring read path, setup at SS            today's path                 +286.3 ps (ECO engine +245.9 ps)
ring enables, setup at SS              not estimated                +136.2 ps (ECO engine +201.6 ps)
ring write data, setup at SS           not estimated                +187.1 ps (ECO engine +253.7 ps)
chain 8                                about 3,655 flip-flops       3,393 (longest chain 6,817)
=====================================  ===========================  ======================================

About half of each channel's nets leave it across the macros on M5 to M7 rather than across its south end,
so the channel carries fewer nets there than the plan's bound. The enables now come through the ingress's
accept decision, as the plan foresaw, and keep 136 ps at SS. Chain 8 shifts in 33.9 us at 100 MHz, half the
68.2 us of the longest tile chain.

5 Power and IR Drop
===================

Power and IR drop at each corner come from the power runs of trial D (make power-corners-wide), beside
engine_metal's of the release 1.6 build. The SRAMs' figures rest on their typical views, and are estimates.

==========  =======================  =======================  ======================================
Corner      engine_wide              engine_metal             Worst static drop, engine_wide
==========  =======================  =======================  ======================================
SS          130.97 mW                142.95 mW                VSS 1.58% (VDD 1.56%)
TT          148.27 mW                160.40 mW                VSS 1.58% (VDD 1.39%)
FF          176.37 mW                188.37 mW                VSS 1.70% (VDD 1.50%)
==========  =======================  =======================  ======================================

Each drop is the engine's own, within its 1.8% share, at u_tile_7 as in the strip. The SRAMs' own power at
TT, from the power run's instance table, is listed below as a group beside the rest.

=====================  ===============  ===============  =============================
Group at TT            engine_wide      engine_metal     Difference
=====================  ===============  ===============  =============================
ring SRAMs             12.940 mW (4)    25.441 mW (8)    -12.50 mW
sink SRAMs             6.332 mW (2)     6.331 mW (2)     0
of which leakage       0.773 mW         1.289 mW         -0.52 mW
rest of the engine     128.99 mW        128.63 mW        +0.37 mW
=====================  ===============  ===============  =============================

Each macro's view charges 1.345 pJ on every clock edge, about 3.03 mW at 1.126 GHz whatever its chip enable
does, so four fewer macros take 12.1 mW of internal power and 0.52 mW of leakage off the engine. No figure
shows the read plan's effect, because the views give no access energy.

6 Sign-off
==========

A first sign-off run on trial B (build/signoff/wide_try1) passed 29 checks and failed three. The frozen check
could not read the ECO engine's final DEF, which holds fakeram_256x128, a macro that the derivative does not
place. The configuration now names that macro, with the reason, and the frozen check passed its four items
(ports, pins, pin order, outline) in a run of its own. The views and the recorded figures did not yet exist.
Its mutants check drew three of its 50 mutants in the new controller and wrapper, all caught, and left the
two survivors of the strip in unchanged logic (the normalizer's leading-zero count and the ingress's slot
rule, Holyhead-SWA Engine Testbench).

The recorded run on trial D (build/signoff/engine_wide, ``signoff run signoff/engine_wide.toml --record``)
passed 31 checks and failed one, as listed below.

::

    PASS  faults       5 of 5 items passed, 360 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail swa_tile: no run of its own has judged this GDS; see 'signoff help levels'
    figures: ... setup_slack_ns=0.044858 hold_slack_ns=0.010128 ... power_mw=65.911 ...
    SIGNOFF FAIL engine_wide (not signed off): 31 passed; failed: levels; not applicable: antenna, record

The tile's own sign-off run had been removed by a power run started by hand (power_corners_release_tile
removes build/signoff/tile before the power runs of each corner) and was still running again when this run
began. Its power check therefore counted no tile, and 65.911 mW went into runs/signoff.csv. Once the tile's
run had finished, ``signoff run signoff/engine_wide.toml --record --only power,levels`` renewed the power
figure at 148.267 mW and passed the levels check, and only that figure changed in the file. The release run
(Run 26: Release 1.7) judges every check of engine_wide in one run.

The recorded figures of trial D are listed below against engine_metal's of run 23.

=======================  ===============  ===============
Figure                   engine_metal     engine_wide
=======================  ===============  ===============
setup slack, SS          +25.3 ps         +44.9 ps
hold slack, FF           +5.6 ps          +10.1 ps
power at TT              160.40 mW        148.27 mW
cell area, own           3,343.8 um2      3,219.5 um2
cells placed, own        24,053           22,585
synthesized cells        14,210           14,071
wire length              249,642 um       245,693 um
timed endpoints          22,640           22,462
=======================  ===============  ===============

7 Not Checked
=============

The SRAMs' views are typical only, so every figure that rests on them (SRAM paths, power, IR drop) is an
estimate. No run measured the read energy of either read plan, which the views cannot show. The channel's
track figures count wires across one line at each channel's south end, not the router's use of the whole
channel. The bench's case of a second beat during a read is established by a count at the ports and by a
probe used in development only (Holyhead-SWA Engine Testbench, section 7.2). A core reset that left the lone
beat in the buffer would pass the bench, because the START that must follow any core reset empties it.
