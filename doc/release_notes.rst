==========================
Holyhead-SWA Release Notes
==========================

1 Releases
==========

Holyhead-SWA is a sliding-window attention engine with sink tokens, hardened as an ASAP7 macro for a 1.125 GHz
core clock, with a second speed grade of 1.25 GHz on the same outline and pins. Release 1.0 signed off the
tile and the engine, and the later releases added an ECO engine, the 1.25 GHz grade, an engine in two rows, a
spare-cell base with a metal-only revision, an engine with its ring buffers in 256x256 SRAMs, and an
area-recovered tile and engine beside them.

Release 1.8 holds:

* the 1.125 GHz grade of release 1.2 (the tile, the frozen engine of release 1.1 and the ECO engine with the
  error clear), rebuilt unchanged, with the final DEF, netlist and SPEF of run 11;
* the 1.25 GHz grade (tile_fast and engine_fast) of release 1.4 (section 6), rebuilt unchanged with the final
  DEF, netlist and SPEF of run 17;
* engine_fold (section 5), a drop-in for the ECO engine by its port list in another outline, with the release
  tile in orientations N and FN, rebuilt unchanged with the final DEF, netlist and SPEF of run 20; and
* engine_spare and engine_metal (section 4), the ECO engine with a pool of spare cells, and revision 2 of the
  register file made on it in metal alone, rebuilt unchanged with the final DEF, netlist and SPEF of run 22;
  and
* engine_wide (section 3), a drop-in for the ECO engine's slot with revision 2's function and each ring
  buffer in two 256x256 SRAMs, rebuilt unchanged with the final DEF, netlist and SPEF of run 25; and
* tile_compact and engine_compact (section 2), the tile at the same function in an outline 2.592 um
  narrower, and engine_wide built from eight of them.

The RTL of release 1.1 is frozen at commit 13b3aca. The error clear of release 1.2 is a patch to it, from
which the ECO engine and the 1.25 GHz grade are built. The bench of release 1.3 adds the review findings of
release 1.2 as a further patch (Engine Testbench, section 5.7), which the configurations of the ECO engine and
of both fast levels run, and which release 1.4 locks. The grade's clock gates are two further patches,
eco/power_tile.patch and eco/power_engine.patch, applied for the grade only. engine_fold is built from the ECO
engine's patched sources without them. Revision 2 is a further pair of patches on the ECO engine's sources,
eco/metal_rtl.patch and eco/metal_tb.patch, from which engine_metal is built, and engine_wide is built from
revision 2's sources with eco/wide_rtl.patch and eco/wide_tb.patch. tile_compact and engine_compact are built
from engine_wide's sources with eco/compact_rtl.patch.

Release 1.4 (tag v1.4) signed off the power revision of the 1.25 GHz grade in its release run (run 18, commit
3812302, Run 18: Release 1.4), and its first revision, release 1.3 (section 7), is kept at tag v1.3. The
release table in Runs is the record of each release's run and commits, and the record of each release run is
listed below.

=======  ======================================================
Release  Record of the release run
=======  ======================================================
1.0      Runs 5 and 6: Release 1.0 Runs
1.1      Run 8: Abstract Obstructions and Routing from Outside
1.2      Run 11: Release 1.2
1.3      Run 14: Release 1.3
1.4      Run 18: Release 1.4
1.5      Run 21: Release 1.5
1.6      Run 23: Release 1.6
1.7      Run 26: Release 1.7
1.8      Run 28: Release 1.8
=======  ======================================================

2 Release 1.8: Area-Recovered Tile and Engine
=============================================

.. image:: images/engine_compact_routed.png
   :alt: Routed engine_compact

tile_compact is the tile rebuilt for area at the same function, ports, pin order, clock and targets, in 50.112
x 131.76 um in place of 52.704 x 131.76 um, 4.9% less die area. engine_compact is engine_wide's top with
eight of these tiles, 672.192 x 131.76 um, with every signal pin at engine_wide's place. The picture shows the
routed engine_compact, drawn from the final DEF of run 27 by flow/lib/final_picture.tcl and scaled down for
the documents, with the ring pairs and sink pair in the west region and the tiles as abstracts.

* The tile takes the platform's small-drive cells in synthesis, holds one weight and shift copy for all eight
  lanes in place of one per lane, and registers the 14-bit product fields in the dot product's align stage in
  place of the 37-bit terms, with the shift after the register (Holyhead-SWA Engine Specification, section
  21). It has 310 registers fewer at the same latency.
* Every west-edge pin of the tile keeps its released place and its east-edge partner the same height, so
  tiles abut as before. clk and scan_en move 1.296 um west with the middle of the north edge.
* A lockstep testbench runs the released tile and tile_compact side by side over 7.4 million cycles in two
  and four states, with every weight and value code pair on every lane, and finds no difference.
* The engine's bumps keep their pitches on the shorter outline, with one VDD column fewer (Holyhead-SWA
  Engine Integration Notes, section 18.4).

The tile's routed cells are listed below by cause, released against compact, from scripts/area_by_unit.py
(Run 27: Area-Recovered Tile and Engine, section 5).

=====================================  ==========  ============
Cause (um2)                            Released    tile_compact
=====================================  ==========  ============
registers and clock gates              2,488.5     2,375.7
synthesized logic                      1,198.2     1,104.8
setup and slew repair                  104.9       119.1
gates remapped by repair               47.7        14.1
hold buffers                           57.8        64.7
port buffers                           58.1        56.5
clock tree                             68.2        68.6
taps and row ends                      42.7        42.7
total                                  4,066.2     3,846.4
utilization of the core                58.56%      58.25%
=====================================  ==========  ============

The sign-off figures of both levels are listed below against the released ones, from the recorded runs and
power runs of run 27.

==================================  =============  =============  =============  ==============
Figure                              tile           tile_compact   engine_wide    engine_compact
==================================  =============  =============  =============  ==============
Die area                            6,944.3 um2    6,602.8 um2    91,300 um2     88,568 um2
Setup at SS, func                   +35.7 ps       +42.9 ps       +44.9 ps       +37.3 ps
Hold at FF, func and shift          +8.1 ps        +8.3 ps        +10.1 ps       +9.9 ps
Power at TT                         10.2945 mW     8.8194 mW      148.27 mW      136.53 mW
Top's own power at TT                                             10.639 mW      10.705 mW
Worst static drop, engine                                         VSS 1.70% FF   VDD 1.56% SS
==================================  =============  =============  =============  ==============

The top's own power is 0.066 mW above engine_wide's, from repair buffers around the ring SRAMs after global
routing in the shorter die, and is left open (Run 27, section 10). Release 1.8's run (run 28, commit 2402855)
gave SIGNOFF PASS on all eleven configurations, from a fresh clone in one unattended make. The records are Run 27: Area-Recovered
Tile and Engine, and Run 28: Release 1.8. The plan's reviews are in the Holyhead-SWA Design Review, section
8, and what the chip sees in the Holyhead-SWA Engine Integration Notes, section 18.

3 Release 1.7: Ring Buffers in 256x256 SRAMs
============================================

.. image:: images/engine_wide_routed.png
   :alt: Routed engine_wide

engine_wide is the strip engine with each ring buffer in two 256x256 SRAMs (fakeram7_256x256) in place of
four 256x128 SRAMs: six macros in the engine in place of ten. It drops into the ECO engine's slot, with the
ECO engine's outline, ports, pins and pin order, the release tile as it is, and revision 2's function. The
picture shows the routed engine_wide, drawn from the final DEF of run 25 by flow/lib/final_picture.tcl (0.25 um
a pixel) and scaled down for the documents, with the two ring pairs along the north side of the west region,
the sink pair in the south band and the tiles as abstracts.

* Bank c of a ring holds beats 2c and 2c + 1 of a key as one word, written whole, since the macro has no
  write mask. Beat 2c waits in a one-beat buffer, and beat 2c + 1 is taken in a cycle without a read of its
  bank, at most one cycle late. A held beat is never a pending write, and a taken START or a core reset
  discards it, so a sequence dropped inside a ring packet cannot hold the ingress (Holyhead-SWA Engine
  Specification, section 20.3).
* Each bank is read twice per key period into the 128-bit read register, so no register is added and the
  feed schedule, the value gap and the 1,208-cycle block are the strip's.
* The ring pairs face each other across 24 um channels, derived from the strip's routed channel, in a row of
  181.872 um. Every pin takes the strip's place from the strip's floorplan, and the sink pair keeps its place.
* The clock tree takes the 1.25 GHz grade's 30 um leaf clusters and SLVT clock cells, which bring the root's
  latest flip-flop from 591.8 ps to 537.9 ps at SS, within the 580 ps budget.
* Four fewer macros take 12.5 mW off the engine at TT, because the SRAMs' views charge the same energy on
  every clock edge. The views give no access energy, so the read plan shows no power figure.
* The bench of revision 2 passes unchanged on the derivative, and the derivative's cases (a START inside a
  ring packet, a core reset inside a ring word, stalls, second beats against reads, the shortest read after a
  write) pass on revision 2 with the released memories. Five planted faults of the ring controller fail it.

The figures of engine_wide are listed below against engine_metal's, from the sign-off and power runs of run
25 (Run 25: Ring Buffers in 256x256 SRAMs).

==================================  =========================  =========================
Figure                              engine_metal               engine_wide
==================================  =========================  =========================
SRAMs                               8 x 256x128, 2 x 128x64    4 x 256x256, 2 x 128x64
Setup at SS, func                   +25.3 ps                   +44.9 ps
Hold at FF, func and shift          +5.6 ps                    +10.1 ps
Root to latest flip-flop at SS      561.8 ps                   537.9 ps
Power at SS, TT, FF                 142.95, 160.40, 188.37 mW  130.97, 148.27, 176.37 mW
Worst static drop (VSS)             1.70% at FF                1.70% at FF
Utilization of the west region      52.50%                     51.73%
Cells placed, own                   24,053                     22,585
==================================  =========================  =========================

The records are Run 25: Ring Buffers in 256x256 SRAMs, and Run 26: Release 1.7. The derivation is in the
Holyhead-SWA Engine Specification, section 20, the plan's review in the Holyhead-SWA Design Review, section
7, and what the chip sees in the Holyhead-SWA Engine Integration Notes, section 17.

Release 1.7 also moves the README's list of make targets into the Holyhead-SWA Build Commands, and records a
dry run of a second metal-only change on engine_metal (Run 24: Second Metal-Only Change, Dry Run, and the
Holyhead-SWA Engine Integration Notes, section 16.5). Nothing released changed.

4 Release 1.6: Spare-Cell Base and Revision 2 in Metal
======================================================

.. image:: images/engine_metal_west.png
   :alt: West region of engine_metal with its spare cells

engine_spare is the ECO engine of release 1.2 with a pool of spare cells in free sites of its west region, the
base revision from which a chip tapes out from now on. engine_metal is revision 2 of the register file made
on that base in wires and vias alone. The picture shows the west region of engine_metal, drawn from the final
DEF of run 22 by flow/lib/spare_picture.tcl (0.2 um a pixel, make picture-metal), with the ring SRAMs along its
north side, the eight spare clusters in green, and the 79 spares that revision 2 took in red, in cluster 1 by
the APB registers and two in cluster 2.

* The pool's masters are 16 logic cells at a small drive in the regular flavour, the design's scan flip-flop
  and the plain flip-flop for a synchronizer's first stage. Each of the eight clusters holds 161 spares, the
  count of each master from a synthesis of release 1.2's ECO onto those masters alone, so that one change of
  release 1.2's size finds a spare of its own master for each gate in one cluster (Holyhead-SWA Engine
  Specification, section 19). 168 tie cells hold every spare input low, and gate outputs stay open.
* The clusters stand on a grid of 36 um along the south band and 38 um up the logic zone. Every register of
  the top's logic in the west region lies within 37.3 um of a cluster with each master. The eight turn
  registers in the east margin are outside that reach.
* The spare flip-flops take the leaf net of their nearest registers' clock, and the scan ones sit on chain 9
  (cluster 1, pclk) or chain 8, so scan stays full and a taken flip-flop needs no clock or chain wiring.
* No cell of the ECO engine moved or went. The pool adds 1,456 cells and 133.9 um2, and the west region is at
  52.50%. Its leakage at TT is 0.17 uW, and its 56 flip-flops take 0.082 mW of clock power.
* Revision 2 reads ID 0x5357_4102, adds CAPS at 0x010 (0x0840_1080) and the sticky STATUS.apb_error, set by
  every refused access (Holyhead-SWA Interface Specification, sections 4.6 and 4.7). The registers that
  differ were found by comparing both syntheses register by register, and the 78 gates of their cones took
  79 spares with the new register, 161 nets routed again, no cell added, removed, resized or moved.
* The ECO engine's abstract stands for both levels, and their models have the same pins and arcs with new
  values. The bench keeps its twelve runs with revision 2's cases in three of them, in 8.6 s.

The figures of both levels are listed below against the ECO engine's, from the sign-off runs of run 23 and
its power corners (Run 23: Release 1.6), which rebuilt the databases of run 22.

==================================  ===================  ===================  ===================
Figure                              ECO engine           engine_spare         engine_metal
==================================  ===================  ===================  ===================
Setup at SS, func                   +25.6 ps             +25.4 ps             +25.3 ps
Hold at FF, func and shift          +8.5 ps              +5.6 ps              +5.6 ps
Power at SS, TT, FF                 160.30 mW at TT      142.95, 160.40,      142.95, 160.40,
                                                         188.37 mW            188.37 mW
Worst static drop (VSS)             1.58% at TT          1.70% at FF          1.70% at FF
Cells placed, own                   22,597               24,053               24,053
Cells added, removed, moved         107, 6, 0            1,456, 0, 0          0, 0, 0, none resized
Nets rerouted                       241                  301                  161
Sign-off                            PASS                 PASS, 32 checks      PASS, 33 checks
==================================  ===================  ===================  ===================

The records are Run 22: Spare-Cell Base and Metal-Only Change, and Run 23: Release 1.6. The derivation is in
the Holyhead-SWA Engine Specification, section 19, the plan's review in the Holyhead-SWA Design Review, section
6, and what the chip sees in the Holyhead-SWA Engine Integration Notes, section 16.

5 Release 1.5: Engine in Two Rows
=================================

.. image:: images/engine_fold_routed.png
   :alt: Routed engine in two rows

engine_fold is the 1.125 GHz engine for a near-square slot: release 1.2's function, ports and hardened tile in
an outline of 346.68 x 270.0 um (1.28:1, 93,604 um2), with the tiles in two rows of four beside a west region
of full height. The north row holds u_tile_0 to u_tile_3 from west to east in the released orientation, and
the south row u_tile_4 to u_tile_7 from east to west, mirrored about the y axis (FN), so that the feed and
drain turn once, between tiles 3 and 4, in an east margin of 8.64 um. The picture is drawn from the final DEF
of run 20 by flow/lib/final_picture.tcl (0.25 um a pixel) and scaled down for the documents; it shows the ring
SRAMs in two tiers at the north end of the west region, the sink pair and the ingress in its south band, the
logic zone between the rings and tile 0, and the U-turn wiring and its buffers in the east margin.

* The engine is synthesized and laid out afresh from the ECO engine's sources (rtl/ with eco/rtl.patch) at
  888.9 ps; the grade's power patches are not applied. The ECO engine's bench covers this RTL.
* The tiles are the release tile as it is: its GDS, abstract and models, with its final DEF and netlist
  checksums unchanged. The router and the sign-off command accept the mirrored tile without a symmetry
  statement in its abstract, so the released abstract is read unchanged.
* signoff/engine_fold.toml includes the locked engine limits as they stand and has a [frozen] table that keeps
  the port list against the ECO engine's final DEF, so the fold is a drop-in by its ports. Its pins stand on
  the same edges in the strip's order, at new offsets (Holyhead-SWA Engine Integration Notes, section 15.2).
* Every tile pin lands on its layer's routing track: the central channel is a multiple of eight rows (6.48
  um), and the south row stands 0.216 um east of the 0.432 um grid, half an M5 pitch, so that the mirrored M5
  pins land on their tracks. The fold's floorplan check tests all 6,128 tile pins on M4 and M5.
* The 382 U-turn nets stay as routed until the repair after routing, which found 28 slew misses against the
  tile's 320 ps transition limit and fixed them with 1,213 new or changed cells in the east margin. It
  buffered all 382 nets, the 355 within the limit against crosstalk, which no limit asks for (Runs 19 and 20:
  Engine in Two Rows). The grid
  has M7 straps at half the release pitch, which keeps the drop within the engine's share at FF.
* The flow's scripts of the fold stand in flow/fold (floorplan, pin order, floorplan check) and its settings
  in flow/engine/settings_fold.tcl; the strip's scripts are shared and build the released levels as before.
  ``make final-fold`` builds it under build/fold from the release tile's folder, ``make handoff-fold`` writes
  its hand-off, and any engine target runs for it as ``make fold-TARGET``.

The derivation of the outline, the track rule and the clock budgets are in the Holyhead-SWA Engine
Specification, section 18, the plan's review in the Holyhead-SWA Design Review, section 5, and the trials in
Runs 19 and 20: Engine in Two Rows. The table below sets the targets against the figures of run 20 (commit
9e9f357), the sign-off run with --record, and of check-own-fold on the same build.

+----------------------------+----------------------+------------------------------------------+----------------------+
| Target                     | Limit                | Measured                                 | Source               |
+============================+======================+==========================================+======================+
| Setup at SS, 888.9 ps,     | no violation         | +39.9 ps, in the normalizer              | sign-off slack       |
| extracted, 5% OCV          |                      |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Hold at SS and FF, every   | no violation         | +10.9 ps (FF), neighbour ports +67.0 ps  | sign-off slack,      |
| mode                       |                      | flat (FF)                                | check-flat-timing    |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Throughput, block_cycles x | at most 1.05         | 1.000 (1,208 cycles, 8 lanes)            | bench workload run   |
| lanes / (64 x 151)         |                      |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Engine die area            | at most 94,500 um2   | 93,604 um2 (346.68 x 270.0 um)           | sign-off goals,      |
|                            |                      |                                          | check-targets        |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Outline                    | 1.3:1 within 0.1     | 1.284:1                                  | check-targets,       |
|                            |                      |                                          | floorplan check      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Ports                      | the ECO engine's     | unchanged                                | sign-off frozen      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Channels between tiles,    | at most 10 um        | 6.048, 6.480 and 8.856 um                | check-targets        |
| central channel, east      |                      |                                          |                      |
| margin                     |                      |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Every tile pin on its      | all                  | 6,128 of 6,128 pins on M4 and M5, in N   | floorplan check      |
| layer's track              |                      | and FN                                   |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Top utilization over the   | 52% within one point | 52.55% of 29,393 um2                     | check-targets        |
| west region, routed        |                      |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| SLVT cells per level       | at most 35%          | tile 3.9%, engine 6.0%                   | check-targets        |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Worst U-turn slew at SS    | 320 ps and the tile  | 110.0 ps at u_tile_4/feed_in_didx[1],    | check-targets        |
|                            | models' largest slew | after the repair of 28 slew misses       |                      |
|                            | index (319.9 ps)     |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Tile pin to any tile flop  | at most 350 ps       | 232.6 ps (SS), 137.7 ps (FF)             | check-targets        |
|                            | (budget 240)         |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Engine root to the tile    | budget 300 ps;       | 259.8 ps (SS); spread 7.2 ps (SS),       | check-targets        |
| clock pins, their spread   | spread at most 20 ps | 6.2 ps (FF)                              |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Engine root to any flop    | at most 600 ps       | clk 496.1 ps (SS), 309.0 ps (FF); pclk   | check-targets        |
|                            | (budget 560)         | 97.9 ps (SS)                             |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Skew within a tile /       | 80 / 100 ps          | 16.5 / 34.3 ps (SS)                      | check-targets        |
| across the engine          |                      |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Static IR drop per rail at | 3% (1.2% tile, 1.8%  | worst VDD 0.20% + 1.59% at FF, VSS 0.18% | sign-off ir, power   |
| SS, TT and FF              | engine)              | + 1.60% at FF                            | corners              |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Tile models against flat   | within 10 ps         | 1.1 ps at most, 3,064 pins, the U-turn   | check-flat-timing    |
| timing                     |                      | pair and the turn into tile 7 included,  |                      |
|                            |                      | SS, TT and FF, setup and hold            |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Engine models against flat | within 10 ps         | 3.5 ps at most, 302 ports, SS, TT and    | check-engine-models  |
| timing                     |                      | FF, setup and hold                       |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Scan shift, four-state     | every chain; every   | 10 of 10 chains; known after reset at    | check-scan,          |
| reset, routing to the      | control output; four | normal and minimum lengths; N, FS, FN    | check-xprop,         |
| abstract                   | orientations         | and S with no violation                  | check-abstract-route |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Power, workload, func      | none (strip          | 161.68 mW at TT, 144.06 mW at SS,        | sign-off power,      |
|                            | 160.30 mW at TT)     | 189.94 mW at FF                          | power corners        |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Sign-off (``signoff run``, | SIGNOFF PASS         | engine_fold PASS, 31 checks in run 20    | runs 20 and 21       |
| ``--release``)             |                      | and 32 under --release in run 21; the    |                      |
|                            |                      | tile PASS, 29 checks                     |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+

6 Release 1.4: Power Revision of the 1.25 GHz Grade
===================================================

.. image:: images/engine_fast_routed.png
   :alt: Routed engine of the 1.25 GHz grade

.. image:: images/tile_fast_routed.png
   :alt: Routed tile of the 1.25 GHz grade

The 1.25 GHz grade's engine (engine_fast, first picture) has the same floorplan, with its own placement and
its M7 straps at half the release pitch. Its tile is in the second picture. Both are drawn by
flow/lib/final_picture.tcl, as in section 9, from the final DEF of run 17 (commit adc9506), the layout of
release 1.4's grade, and scaled down for the documents.

Release 1.4 lowers the workload power of the 1.25 GHz grade with the same function, SRAMs, outline, pin
positions, pin order and timing limits, and replaces the grade's views in views/fast. The locked limits give
tile_fast a goal of 10.8 mW and engine_fast one of 169.0 mW at TT in the workload of the locked bench, against
release 1.3's 11.48 mW and 174.80 mW. The measurement is release 1.3's: the tile's ports driven by BUFx4 and
loaded with 10 fF, tile 0's activity, the workload test and its window, and activity from a simulation without
cell delays. The Engine Specification, section 17.5, gives the breakdown of release 1.3 by group and unit
(scripts/power_groups.py, ``make power-groups-fast``) with each class's cause and fix.

* Clock gates on the registers' own load conditions and on pipeline valids: 16 in each tile
  (eco/power_tile.patch) and 34 in the top (eco/power_engine.patch), patches after the locked ones, each
  change with the report line that calls for it. The grade builds from its own patched tree (build/grade/src);
  the release levels keep theirs. No register stage or cycle count moved, and the locked bench passes
  unchanged.
* The engine's clock tree on SLVT buffers and clock gates, and the turn registers' clock chain next to tile
  7's clock pin (Engine Specification, section 17.6). This brought the root's latency to the latest flop from
  593.6 ps back to 542.6 ps at SS, within the project's 580 ps budget, which release 1.3 exceeded.
* The SRAM clocks stay ungated, the grid keeps M7 at half the release pitch, and the tile's tree keeps LVT
  cells.

Trials that were measured and not kept, the analysis of the engine's clock latency and the release grid's drop
at FF with the lower power (1.765% on VSS against the 1.8% share) are in Runs 15 to 17: Power of the Grade.

The table below sets the grade's targets against the figures of run 18, the release run of commit 3812302.

+----------------------------+----------------------+------------------------------------------+----------------------+
| Target                     | Limit                | Measured                                 | Source               |
+============================+======================+==========================================+======================+
| Power at TT, workload of   | tile at most         | tile 10.695 mW, engine 163.05 mW         | sign-off goals       |
| the locked bench           | 10.8 mW, engine at   | (release 1.3: 11.48 and 174.80 mW)       |                      |
|                            | most 169.0 mW        |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Power at SS and FF,        | none                 | tile 8.75 and 13.95 mW, engine 146.50    | power corners        |
| workload                   |                      | and 190.99 mW                            |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Setup at SS, 800 ps,       | no violation, +10 ps | tile +25.2 ps, engine +27.7 ps (release  | sign-off slack       |
| extracted, 5% OCV          | kept as the grade's  | 1.3: +21.3 and +32.9 ps)                 |                      |
|                            | margin               |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Hold at SS, TT and FF,     | no violation         | tile +7.9 ps (TT), engine +10.7 ps (FF)  | sign-off slack       |
| every mode                 |                      | (release 1.3: +8.8 and +10.3 ps)         |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Throughput, block_cycles x | at most 1.05         | 1.000 (1,208 cycles, 8 lanes)            | bench workload run   |
| lanes / (64 x 151)         |                      |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Outline, pins, pin order   | those of release 1.2 | unchanged at both levels                 | sign-off frozen      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Tile utilization, routed   | 58% within one point | 58.79%                                   | check-targets        |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Top utilization over the   | 52% within one point | 51.79%                                   | check-targets        |
| west region, routed        |                      |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| SLVT cells per level       | at most 35%          | tile 7.0%, engine 6.6%                   | check-targets        |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Tile pin to any tile flop  | at most 350 ps       | 238.1 ps (SS), 141.0 ps (FF)             | check-targets        |
|                            | (budget 240)         |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Engine root to the tile    | budgets 340 ps and   | 303.5 ps and 9.1 ps (SS)                 | check-targets        |
| clock pins, their spread   | 20 ps                |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Engine root to any flop    | at most 600 ps       | clk 542.6 ps (SS), 362.7 ps (FF); pclk   | check-targets        |
|                            | (budget 580)         | 85.2 ps (SS)                             |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Skew within a tile /       | 80 / 100 ps          | 16.8 / 54.6 ps (SS)                      | check-targets        |
| across the engine          |                      |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Static IR drop per rail at | 3% (1.2% tile, 1.8%  | VDD 0.22% + 1.14%, VSS 0.23% + 1.25%     | sign-off ir,         |
| TT                         | engine)              |                                          | check-targets        |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Static IR drop per rail at | 3% (1.2% tile, 1.8%  | worst VDD 0.21% + 1.41% at SS; VSS 0.25% | power corners        |
| SS and FF                  | engine)              | + 1.35% at FF                            |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Tile models against flat   | within 10 ps         | 0.7 ps at most, 3,064 pins, SS, TT and   | check-flat-timing    |
| timing                     |                      | FF, setup and hold                       |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Engine models against flat | within 10 ps         | 1.8 ps at most, 302 ports, SS, TT and    | check-engine-models  |
| timing                     |                      | FF, setup and hold                       |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Coverage and mutants on    | the sign-off bars    | tile 100% of lines and branches, mutants | sign-off coverage,   |
| the patched RTL            |                      | 30 of 30 and 19 of 20; engine 100% of    | mutants              |
|                            |                      | lines, 99.38% of branches, mutants 29 of |                      |
|                            |                      | 30 and 19 of 20                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Sign-off (``signoff run    | SIGNOFF PASS per     | tile_fast PASS (30 checks), engine_fast  | release run (run 18) |
| --release``)               | level                | PASS (32 checks)                         |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+

The grade's views stand in views/fast under the release names. The Holyhead-SWA Engine Integration Notes,
section 13.5, list what changed for the chip: the clock insertion delays and arcs of the models, power and IR
drop, and the SLVT share.

7 Release 1.3: Speed Grade of 1.25 GHz
======================================

This section describes the grade's first revision, release 1.3, kept at tag v1.3. Section 3 gives the power
revision of release 1.4, which replaces its views.

The 1.25 GHz grade runs clk at 800 ps and drops into the chip's strip in place of the 1.125 GHz engine: it has
release 1.2's function, SRAMs, outline, pin positions and pin order at both levels, and its abstracts equal
release 1.2's below their banners. Its levels are tile_fast and engine_fast, configured in
signoff/tile_fast.toml and signoff/engine_fast.toml on the locked limits of the grade, each with a [frozen]
table on the released layout of its level (the tile's and the ECO engine's final DEF). engine_fast hardens
eight copies of tile_fast. ``make final-fast`` builds both under build/fast from the tile's RTL and the ECO's
patched sources with constraints/tile_fast.func.sdc, constraints/engine_fast.func.sdc and
constraints/engine_fast.shift.sdc, the release outline held by flow/tile/settings_fast.tcl and
flow/engine/settings_fast.tcl, and any release target runs for the grade as ``make fast-TARGET``.

Timed at 800 ps, release 1.2's layouts missed by 58.5 ps in the tile (weight-times-value product and dot
product) and by 61.8 ps in the engine (normalizer), with the output stream's ready input 23.1 ps short (run
12). Synthesis at 800 ps with all three threshold flavours and the flow's own repair closed every class, so no
region, pin-facing, tree change or RTL change was needed (Engine Specification, section 17). The tile is
synthesized for area, which keeps it inside its utilization band, and the engine's grid has M7 straps at half
the release pitch, which keeps the VSS drop at FF inside the engine's share. The record is Runs 12 and 13:
Speed Grade of 1.25 GHz.

The table below sets the grade's targets against the figures of run 13, which run 14 reproduced with the same
final DEF, netlist and SPEF at both levels.

+----------------------------+----------------------+------------------------------------------+----------------------+
| Target                     | Limit                | Measured                                 | Source               |
+============================+======================+==========================================+======================+
| Setup at SS, 800 ps,       | no violation         | tile +21.3 ps, engine +32.9 ps           | sign-off slack       |
| extracted, 5% OCV          |                      |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Hold at SS and FF, every   | no violation         | tile +8.8 ps, engine +10.3 ps (FF)       | sign-off slack       |
| mode                       |                      |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Throughput, block_cycles x | at most 1.05         | 1.000 (1,208 cycles, 8 lanes)            | bench workload run   |
| lanes / (64 x 151)         |                      |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Outline, pins, pin order   | those of release 1.2 | unchanged at both levels                 | sign-off frozen      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Tile utilization, routed   | 58% within one point | 58.88%                                   | check-targets        |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Top utilization over the   | 52% within one point | 52.42%                                   | check-targets        |
| west region, routed        |                      |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| SLVT cells per level       | at most 35%          | tile 5.2%, engine 5.6%                   | check-targets        |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Tile pin to any tile flop  | at most 350 ps       | 231.5 ps (SS), 133.7 ps (FF)             | check-targets        |
|                            | (budget 240)         |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Engine root to any flop    | at most 600 ps       | clk 593.6 ps (SS), 369.5 ps (FF); pclk   | check-targets        |
|                            | (budget 580)         | 128.2 ps (SS)                            |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Skew within a tile /       | 80 / 100 ps          | 29.9 / 44.6 ps (SS)                      | check-targets        |
| across the engine          |                      |                                          |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Static IR drop per rail at | 3% (1.2% tile, 1.8%  | VDD 0.24% + 1.18%, VSS 0.25% + 1.34%     | sign-off ir,         |
| TT                         | engine)              |                                          | check-targets        |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Static IR drop per rail at | 3% (1.2% tile, 1.8%  | worst VSS 0.27% + 1.45% at FF; VDD 0.24% | power corners of run |
| SS and FF                  | engine)              | + 1.44% at SS                            | 14                   |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Tile models against flat   | within 10 ps         | 0.7 ps at most, 3,064 pins, SS, TT and   | check-flat-timing    |
| timing                     |                      | FF, setup and hold                       |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Engine models against flat | within 10 ps         | 2.8 ps at most, 302 ports, SS, TT and    | check-engine-models  |
| timing                     |                      | FF, setup and hold                       |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Power, workload, func      | none                 | tile 11.48 mW, engine 174.80 mW at TT;   | sign-off power,      |
|                            |                      | engine 155.30 mW at SS, 206.14 mW at FF  | power corners of run |
|                            |                      |                                          | 14                   |
+----------------------------+----------------------+------------------------------------------+----------------------+
| Sign-off (``signoff run    | SIGNOFF PASS per     | tile_fast PASS (30 checks), engine_fast  | release run (run 14) |
| --release``)               | level                | PASS (32 checks)                         |                      |
+----------------------------+----------------------+------------------------------------------+----------------------+

Release 1.3's views of the grade stand in views/fast at tag v1.3. The Holyhead-SWA Engine Integration Notes,
section 13, list what differs for the chip against release 1.2: the timing models' arcs, power and IR drop,
and the SLVT share.

8 Release 1.2: Error Clear ECO
==============================

A STATUS write with pwdata[3] = 1 now clears the sticky protocol_error, and a STATUS write no longer answers
pslverr. The clear crosses from pclk to clk by a four-phase handshake with a two-stage synchronizer each way,
lands three to five clk edges after the write, and loses to a stream error at the same edge (Holyhead-SWA
Interface Specification, section 4.5, and Engine Specification, section 3.3). The change was reviewed before
its patch was written (Holyhead-SWA Design Review, section 4).

The engine of release 1.1 was signed off, so the change is an ECO on its final database, and the RTL, bench
and scripts of release 1.1 stay as they are. eco/rtl.patch and eco/tb.patch are applied to a copy under
build/eco/src. ``make final-eco`` synthesizes the patched RTL, copies the fan-in cones of the registers in
eco/registers.txt (100 gates and 7 new registers) into the frozen engine's final database, sweeps the 6 gates
that then drive nothing, places the new cells with every frozen cell locked, connects each new flip-flop to
the nearest clock leaf and scan chain of its own clock, routes the changed nets, and runs the engine's repair
and final stages. The base has no spare cells, so this is an all-layer ECO. The tile is not touched.
signoff/engine_eco.toml signs the result off with the engine's limits, a [frozen] table on the frozen final
DEF and goals on the size of the change, and ``make check-own-eco`` runs the project's own checks on it. The
figures of the change in run 11 are listed below.

+------------------------------------+----------------------+----------------------+------------------------------+
| Figure                             | Frozen engine        | ECO engine           | Bound                        |
+====================================+======================+======================+==============================+
| Setup at SS / hold at FF           | +25.7 / +8.5 ps      | +25.6 / +8.5 ps      | no violation                 |
+------------------------------------+----------------------+----------------------+------------------------------+
| Cells added / removed / moved      |                      | 107 / 6 / 0          | at most 160 added, 0 moved   |
+------------------------------------+----------------------+----------------------+------------------------------+
| Nets rerouted                      |                      | 241                  | at most 294                  |
+------------------------------------+----------------------+----------------------+------------------------------+
| Top cells placed, cell area        | 22,496, 3,200.0 um2  | 22,597, 3,209.9 um2  |                              |
+------------------------------------+----------------------+----------------------+------------------------------+
| Scan chains 8 and 9                | 3,397 and 60         | 3,399 and 63         | full scan                    |
+------------------------------------+----------------------+----------------------+------------------------------+
| Ports, pins, pin order, outline,   |                      | unchanged            | [frozen]                     |
| placement of frozen cells          |                      |                      |                              |
+------------------------------------+----------------------+----------------------+------------------------------+

The abstract equals that of release 1.1 below its banner. The models keep their pins and arcs; the APB and
pclk arcs moved, by 31.7 ps at most at SS (Holyhead-SWA Engine Integration Notes, section 12). The record of
the stage is Run 10: Error Clear ECO on the Frozen Engine.

9 Releases 1.0 and 1.1: Tile and Frozen Engine
==============================================

.. image:: images/tile_routed.png
   :alt: Routed tile

Release 1.0 signed off the tile (swa_tile) and the engine (swa_engine) at 1.125 GHz. Release 1.1 rebuilt the
same layouts with the hand-off abstracts cut to the outline and to the shapes drawn beyond it, and its engine
is the frozen engine on which the ECO of release 1.2 is made (section 8). The Holyhead-SWA Engine Integration
Notes describe release 1.1.

The picture shows the routed tile. It is drawn from the final DEF of run 4, the layout of release 1.1, by
flow/lib/final_picture.tcl (0.2 um a pixel) and scaled down for the documents. The targets of the 1.125 GHz
grade against the figures of run 11, for the tile, the frozen engine and the ECO engine, are tabled in the
README.