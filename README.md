# Holyhead-SWA

Holyhead-SWA is a sliding-window attention engine with sink tokens, built as an ASAP7 hard macro for a 1.125
GHz core clock, with a second speed grade of 1.25 GHz on the same outline and pins. It computes softmax(Q K^T)
V for query blocks of eight rows with head dimension 64, with Q, K and V in FP8 E4M3 and BF16 results. Eight
identical hardened tiles (`swa_tile`, one query row each) sit west to east in a 5:1 strip. The top
(`swa_engine`) holds the 128-bit AXI4-Stream ingress, the K and V ring buffers (eight 256x128 SRAMs), the sink
memories (two 128x64 SRAMs), the sequencer, a table-based normalizer, the 64-bit AXI4-Stream output and APB
registers in their own clock domain.

![Routed engine](doc/images/engine_routed.png)

The picture shows the routed engine (692.9 x 131.8 um), with the ring SRAMs in four facing pairs along the
north side of the west region, the sink pair in the south band, the top logic, and the eight tiles as
abstracts. The routed tile is in [doc/images/tile_routed.png](doc/images/tile_routed.png). Both are drawn from
the final DEF of run 4, the layout of release 1.1, by flow/lib/final_picture.tcl (0.5 um a pixel for the
engine, 0.2 um for the tile) and scaled down for the documents.

![Routed engine of the 1.25 GHz grade](doc/images/engine_fast_routed.png)

The 1.25 GHz grade's engine (engine_fast) has the same floorplan, with its own placement and its M7 straps
at half the release pitch. Its tile is in [doc/images/tile_fast_routed.png](doc/images/tile_fast_routed.png).
Both are drawn in the same way from the final DEF of run 17 (commit adc9506), the layout of release 1.4's
grade, and scaled down for the documents.

## 1 Status

Release 1.5 (tag v1.5) is **signed off**. It adds engine_fold, the 1.125 GHz engine in two rows of four
tiles for a near-square slot (section 2): release 1.2's function, ports and tile in an outline of 346.68 x
270.0 um (1.28:1, 93,604 um2), with the released levels unchanged. Its release run (run 21, commit 38f2a05)
was made from a fresh clone with an empty build folder by `make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=5`, followed by `make check-faults`, and took 140.7 minutes. It gave SIGNOFF PASS on all six
configurations: the tile (29 checks), the frozen engine (31), the ECO engine (32), tile_fast (30),
engine_fast (32) and engine_fold (32), with the locked limits compared, the goals met, the views in views/,
views/eco/, views/fast/ and views/fold/ equal to a fresh build, and the recorded figures matched. The
project's own checks passed on all four engines, and each of the eighteen planted faults was caught. The
record is [Run 21: Release 1.5](runs/release_1_5.rst).

Release 1.5 holds:

- the 1.125 GHz grade of release 1.2 (the tile, the frozen engine of release 1.1 and the ECO engine with
  the error clear), rebuilt unchanged, with the final DEF, netlist and SPEF of run 11;
- the 1.25 GHz grade (tile_fast and engine_fast) of release 1.4 (section 3), rebuilt unchanged with the
  final DEF, netlist and SPEF of run 17; and
- engine_fold (section 2), a drop-in for the ECO engine by its port list in another outline, with the
  release tile in orientations N and FN.

Release 1.4 (tag v1.4) signed off the power revision of the 1.25 GHz grade in its release run (run 18, commit
3812302, [Run 18: Release 1.4](runs/release_1_4.rst)), and its first revision, release 1.3 (section 4), is
kept at tag v1.3.

The tags are a convenience that a clone may lack, and the release table in [Runs](runs/README.rst) is the
record of each release's run and commits.

The RTL of release 1.1 is frozen at commit 13b3aca. The error clear of release 1.2 is a patch to it, from
which the ECO engine and the 1.25 GHz grade are built. The bench of release 1.3 adds the review findings of
release 1.2 as a further patch (Engine Testbench, section 5.7), which the configurations of the ECO engine and
of both fast levels run, and which release 1.4 locks. The grade's clock gates are two further patches,
eco/power_tile.patch and eco/power_engine.patch, applied for the grade only. engine_fold is built from the
ECO engine's patched sources without them. tb/pending is empty at tag v1.5.

The table below sets the targets of the specification against the measured figures of the 1.125 GHz grade's
engine, ECO engine and tile, in run 11. Runs 14, 18 and 21 rebuilt these levels with the final DEF, netlist
and SPEF of run 11, and gave the same sign-off figures. The models' rows are bounds of the project's own.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 888.9 ps, extracted, 5% OCV | no violation | tile +35.7 ps, engine +25.6 ps | sign-off slack |
| Hold at SS and FF, every mode | no violation | tile +8.1 ps, engine +8.5 ps (FF), neighbour ports +63.0 ps flat (FF) | sign-off slack, check-flat-timing |
| Throughput, block_cycles x lanes / (64 x 151) | at most 1.05 | 1.000 (1,208 cycles, 8 lanes) | bench workload run |
| Tile die area | at most 7,270 um2 | 6,944 um2 (52.704 x 131.76 um) | sign-off goals |
| Engine die area | at most 94,500 um2 | 91,300 um2 (692.928 x 131.76 um) | sign-off goals |
| Tile size | 26,000 cells estimated | 17,883 synthesized, 21,126 placed | sign-off size |
| Engine's own logic | 15,000 cells estimated | 14,209 synthesized (patched RTL), 22,597 placed | sign-off size |
| Tile utilization, routed | 58% within one point | 58.56% | check-targets |
| Top utilization over the west region, routed | 52% within one point | 52.05% | check-targets |
| Channels between tiles | at most 10 um | 6.05 um | check-targets |
| SLVT cells per level | at most 35% | tile 3.9%, engine 2.5% | check-targets |
| Tile pin to any tile flop | at most 350 ps (budget 240) | 232.6 ps (SS), 137.7 ps (FF) | check-targets |
| Engine root to any flop | at most 600 ps (budget 580) | clk 561.7 ps (SS), 359.0 ps (FF); pclk 124.0 ps (SS) | check-targets |
| Skew within a tile / across the engine | 80 / 100 ps | 16.5 / 36.8 ps (SS) | check-targets |
| Static IR drop per rail | 3% (1.2% tile, 1.8% engine) | VDD 0.18% + 1.39%, VSS 0.17% + 1.58% (bumps 40 x 30 um) | sign-off ir, check-targets |
| Tile models against flat timing | within 10 ps | 0.8 ps at most, 3,064 pins, SS, TT and FF, setup and hold | check-flat-timing |
| Engine models against flat timing | within 10 ps | 3.3 ps at most, 302 ports, SS, TT and FF, setup and hold | check-engine-models |
| Power, workload, func | none | tile 10.29 mW, engine 160.30 mW at TT; engine 142.85 mW at SS, 188.23 mW at FF | sign-off power, power corners |
| Static IR drop per rail at SS and FF | 3% (1.2% tile, 1.8% engine) | worst VSS 0.18% + 1.70% at FF | power corners (release 1.1 layouts) |
| ECO change against the frozen engine | goals of the ECO | 107 cells added, 0 moved, 241 nets rerouted | sign-off goals |
| Sign-off (`signoff run --release`) | SIGNOFF PASS per level | tile PASS, frozen engine PASS, ECO engine PASS | release run |

Figures that rest on the SRAMs' typical-only views (SRAM paths, power, IR drop) are estimates.

The items below stay open. Each is described in the Holyhead-SWA Engine Integration Notes, section 14.

- The hand-off constraints as written call a procedure of the sign-off command. Their resolved copies of both
  modes need none but serve timing of the engine netlist only.
- The SRAMs have typical views only and no layout, so their cells in the engine's GDS are empty.
- The engine has been built and signed off in orientation N only; its abstract has been routed to in
  orientations N, FS, FN and S inside a test block, by the router and its own rule check only. The tile has
  been signed off in N in the strip and in FN in engine_fold; FS and S have not been built.
- Both modes hold scan_en constant, so sign-off times no change of it; the integration notes give its window
  from flat timing. There are no test patterns or fault coverage.
- The repair stage has found nothing to fix on the sign-off layouts, the ECO and fast engines' included, so
  its repair path has run only on copies with planted misses.
- The bench checks the edge at which a clear lands against its own crossing model, which is exact without
  cell delays. A new clear never waits for an interrupted acknowledge after an APB reset in simulation, so
  that wait is checked only through a queued clear.
- Three mutants survive in release 1.1's draw (one in the tile, two in the engine), and two in the ECO and
  fast engines' draws. The Engine Testbench, sections 4, 5.5 and 5.10, gives the reasons.
- In the 1.25 GHz grade the tile's drain buffer (0.76 mW of the tile's 10.695 mW in release 1.4) keeps the
  power of its registers' data pins, which follow the accumulators' sum on every cycle, since a gate on each
  data bit does not fit the tile's utilization band. The tile's latest flop stands 238.1 ps from its pin at
  SS, 1.9 ps inside its 240 ps budget.

## 2 Release 1.5: Engine in Two Rows

![Routed engine in two rows](doc/images/engine_fold_routed.png)

engine_fold is the 1.125 GHz engine for a near-square slot: release 1.2's function, ports and hardened tile
in an outline of 346.68 x 270.0 um (1.28:1, 93,604 um2), with the tiles in two rows of four beside a west
region of full height. The north row holds u_tile_0 to u_tile_3 from west to east in the released
orientation, and the south row u_tile_4 to u_tile_7 from east to west, mirrored about the y axis (FN), so
that the feed and drain turn once, between tiles 3 and 4, in an east margin of 8.64 um. The picture is drawn
from the final DEF of run 20 by flow/lib/final_picture.tcl (0.25 um a pixel) and scaled down for the
documents; it shows the ring SRAMs in two tiers at the north end of the west region, the sink pair and the
ingress in its south band, the logic zone between the rings and tile 0, and the U-turn wiring and its
buffers in the east margin.

- The engine is synthesized and laid out afresh from the ECO engine's sources (rtl/ with eco/rtl.patch) at
  888.9 ps; the grade's power patches are not applied. The ECO engine's bench covers this RTL.
- The tiles are the release tile as it is: its GDS, abstract and models, with its final DEF and netlist
  checksums unchanged. The router and the sign-off command accept the mirrored tile without a symmetry
  statement in its abstract, so the released abstract is read unchanged.
- signoff/engine_fold.toml includes the locked engine limits as they stand and has a [frozen] table that
  keeps the port list against the ECO engine's final DEF, so the fold is a drop-in by its ports. Its pins
  stand on the same edges in the strip's order, at new offsets (Holyhead-SWA Engine Integration Notes,
  section 15.2).
- Every tile pin lands on its layer's routing track: the central channel is a multiple of eight rows (6.48
  um), and the south row stands 0.216 um east of the 0.432 um grid, half an M5 pitch, so that the mirrored
  M5 pins land on their tracks. The fold's floorplan check tests all 6,128 tile pins on M4 and M5.
- The 382 U-turn nets stay as routed until the repair after routing, which found 28 slew misses against the
  tile's 320 ps transition limit and fixed them with 1,213 new or changed cells in the east margin. The grid
  has M7 straps at half the release pitch, which keeps the drop within the engine's share at FF.
- The flow's scripts of the fold stand in flow/fold (floorplan, pin order, floorplan check) and its settings
  in flow/engine/settings_fold.tcl; the strip's scripts are shared and build the released levels as before.
  `make final-fold` builds it under build/fold from the release tile's folder, `make handoff-fold` writes its
  hand-off, and any engine target runs for it as `make fold-TARGET`.

The derivation of the outline, the track rule and the clock budgets are in the Holyhead-SWA Engine
Specification, section 18, the plan's review in the Holyhead-SWA Design Review, section 5, and the trials in
[Runs 19 and 20: Engine in Two Rows](runs/fold.rst). The table below sets the targets against the figures of
run 20 (commit 9e9f357), the sign-off run with --record, and of check-own-fold on the same build.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 888.9 ps, extracted, 5% OCV | no violation | +39.9 ps, in the normalizer | sign-off slack |
| Hold at SS and FF, every mode | no violation | +10.9 ps (FF), neighbour ports +67.0 ps flat (FF) | sign-off slack, check-flat-timing |
| Throughput, block_cycles x lanes / (64 x 151) | at most 1.05 | 1.000 (1,208 cycles, 8 lanes) | bench workload run |
| Engine die area | at most 94,500 um2 | 93,604 um2 (346.68 x 270.0 um) | sign-off goals, check-targets |
| Outline | 1.3:1 within 0.1 | 1.284:1 | check-targets, floorplan check |
| Ports | the ECO engine's | unchanged | sign-off frozen |
| Channels between tiles, central channel, east margin | at most 10 um | 6.048, 6.480 and 8.856 um | check-targets |
| Every tile pin on its layer's track | all | 6,128 of 6,128 pins on M4 and M5, in N and FN | floorplan check |
| Top utilization over the west region, routed | 52% within one point | 52.55% of 29,393 um2 | check-targets |
| SLVT cells per level | at most 35% | tile 3.9%, engine 6.0% | check-targets |
| Worst U-turn slew at SS | 320 ps and the tile models' largest slew index (319.9 ps) | 110.0 ps at u_tile_4/feed_in_didx[1], after the repair of 28 slew misses | check-targets |
| Tile pin to any tile flop | at most 350 ps (budget 240) | 232.6 ps (SS), 137.7 ps (FF) | check-targets |
| Engine root to the tile clock pins, their spread | budget 300 ps; spread at most 20 ps | 259.8 ps (SS); spread 7.2 ps (SS), 6.2 ps (FF) | check-targets |
| Engine root to any flop | at most 600 ps (budget 560) | clk 496.1 ps (SS), 309.0 ps (FF); pclk 97.9 ps (SS) | check-targets |
| Skew within a tile / across the engine | 80 / 100 ps | 16.5 / 34.3 ps (SS) | check-targets |
| Static IR drop per rail at SS, TT and FF | 3% (1.2% tile, 1.8% engine) | worst VDD 0.20% + 1.59% at FF, VSS 0.18% + 1.60% at FF | sign-off ir, power corners |
| Tile models against flat timing | within 10 ps | 1.1 ps at most, 3,064 pins, the U-turn pair and the turn into tile 7 included, SS, TT and FF, setup and hold | check-flat-timing |
| Engine models against flat timing | within 10 ps | 3.5 ps at most, 302 ports, SS, TT and FF, setup and hold | check-engine-models |
| Scan shift, four-state reset, routing to the abstract | every chain; every control output; four orientations | 10 of 10 chains; known after reset at normal and minimum lengths; N, FS, FN and S with no violation | check-scan, check-xprop, check-abstract-route |
| Power, workload, func | none (strip 160.30 mW at TT) | 161.68 mW at TT, 144.06 mW at SS, 189.94 mW at FF | sign-off power, power corners |
| Sign-off (`signoff run`, `--release`) | SIGNOFF PASS | engine_fold PASS, 31 checks in run 20 and 32 under --release in run 21; the tile PASS, 29 checks | runs 20 and 21 |

## 3 Release 1.4: Power Revision of the 1.25 GHz Grade

Release 1.4 lowers the workload power of the 1.25 GHz grade with the same function, SRAMs, outline, pin
positions, pin order and timing limits, and replaces the grade's views in views/fast. The locked limits give
tile_fast a goal of 10.8 mW and engine_fast one of 169.0 mW at TT in the workload of the locked bench,
against release 1.3's 11.48 mW and 174.80 mW. The measurement is release 1.3's: the tile's ports driven by
BUFx4 and loaded with 10 fF, tile 0's activity, the workload test and its window, and activity from a
simulation without cell delays. The Engine Specification, section 17.5, gives the breakdown of release 1.3 by
group and unit (scripts/power_groups.py, `make power-groups-fast`) with each class's cause and fix.

- Clock gates on the registers' own load conditions and on pipeline valids: 16 in each tile
  (eco/power_tile.patch) and 34 in the top (eco/power_engine.patch), patches after the locked ones, each
  change with the report line that calls for it. The grade builds from its own patched tree (build/grade/src);
  the release levels keep theirs. No register stage or cycle count moved, and the locked bench passes
  unchanged.
- The engine's clock tree on SLVT buffers and clock gates, and the turn registers' clock chain next to tile
  7's clock pin (Engine Specification, section 17.6). This brought the root's latency to the latest flop from
  593.6 ps back to 542.6 ps at SS, within the project's 580 ps budget, which release 1.3 exceeded.
- The SRAM clocks stay ungated, the grid keeps M7 at half the release pitch, and the tile's tree keeps LVT
  cells.

Trials that were measured and not kept, the analysis of the engine's clock latency and the release grid's
drop at FF with the lower power (1.765% on VSS against the 1.8% share) are in [Runs 15 to 17: Power of the
Grade](runs/power_fast.rst).

The table below sets the grade's targets against the figures of run 18, the release run of commit 3812302.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Power at TT, workload of the locked bench | tile at most 10.8 mW, engine at most 169.0 mW | tile 10.695 mW, engine 163.05 mW (release 1.3: 11.48 and 174.80 mW) | sign-off goals |
| Power at SS and FF, workload | none | tile 8.75 and 13.95 mW, engine 146.50 and 190.99 mW | power corners |
| Setup at SS, 800 ps, extracted, 5% OCV | no violation, +10 ps kept as the grade's margin | tile +25.2 ps, engine +27.7 ps (release 1.3: +21.3 and +32.9 ps) | sign-off slack |
| Hold at SS, TT and FF, every mode | no violation | tile +7.9 ps (TT), engine +10.7 ps (FF) (release 1.3: +8.8 and +10.3 ps) | sign-off slack |
| Throughput, block_cycles x lanes / (64 x 151) | at most 1.05 | 1.000 (1,208 cycles, 8 lanes) | bench workload run |
| Outline, pins, pin order | those of release 1.2 | unchanged at both levels | sign-off frozen |
| Tile utilization, routed | 58% within one point | 58.79% | check-targets |
| Top utilization over the west region, routed | 52% within one point | 51.79% | check-targets |
| SLVT cells per level | at most 35% | tile 7.0%, engine 6.6% | check-targets |
| Tile pin to any tile flop | at most 350 ps (budget 240) | 238.1 ps (SS), 141.0 ps (FF) | check-targets |
| Engine root to the tile clock pins, their spread | budgets 340 ps and 20 ps | 303.5 ps and 9.1 ps (SS) | check-targets |
| Engine root to any flop | at most 600 ps (budget 580) | clk 542.6 ps (SS), 362.7 ps (FF); pclk 85.2 ps (SS) | check-targets |
| Skew within a tile / across the engine | 80 / 100 ps | 16.8 / 54.6 ps (SS) | check-targets |
| Static IR drop per rail at TT | 3% (1.2% tile, 1.8% engine) | VDD 0.22% + 1.14%, VSS 0.23% + 1.25% | sign-off ir, check-targets |
| Static IR drop per rail at SS and FF | 3% (1.2% tile, 1.8% engine) | worst VDD 0.21% + 1.41% at SS; VSS 0.25% + 1.35% at FF | power corners |
| Tile models against flat timing | within 10 ps | 0.7 ps at most, 3,064 pins, SS, TT and FF, setup and hold | check-flat-timing |
| Engine models against flat timing | within 10 ps | 1.8 ps at most, 302 ports, SS, TT and FF, setup and hold | check-engine-models |
| Coverage and mutants on the patched RTL | the sign-off bars | tile 100% of lines and branches, mutants 30 of 30 and 19 of 20; engine 100% of lines, 99.38% of branches, mutants 29 of 30 and 19 of 20 | sign-off coverage, mutants |
| Sign-off (`signoff run --release`) | SIGNOFF PASS per level | tile_fast PASS (30 checks), engine_fast PASS (32 checks) | release run (run 18) |

The grade's views stand in views/fast under the release names. The Holyhead-SWA Engine Integration Notes,
section 13.5, list what changed for the chip: the clock insertion delays and arcs of the models, power and IR
drop, and the SLVT share.

## 4 Release 1.3: Speed Grade of 1.25 GHz

This section describes the grade's first revision, release 1.3, kept at tag v1.3. Section 3 gives the power
revision of release 1.4, which replaces its views.

The 1.25 GHz grade runs clk at 800 ps and drops into the chip's strip in place of the 1.125 GHz engine: it has
release 1.2's function, SRAMs, outline, pin positions and pin order at both levels, and its abstracts equal
release 1.2's below their banners. Its levels are tile_fast and engine_fast, configured in
signoff/tile_fast.toml and signoff/engine_fast.toml on the locked limits of the grade, each with a [frozen]
table on the released layout of its level (the tile's and the ECO engine's final DEF). engine_fast hardens
eight copies of tile_fast. `make final-fast` builds both under build/fast from the tile's RTL and the ECO's
patched sources with constraints/tile_fast.func.sdc, constraints/engine_fast.func.sdc and
constraints/engine_fast.shift.sdc, the release outline held by flow/tile/settings_fast.tcl and
flow/engine/settings_fast.tcl, and any release target runs for the grade as `make fast-TARGET`.

Timed at 800 ps, release 1.2's layouts missed by 58.5 ps in the tile (weight-times-value product and dot
product) and by 61.8 ps in the engine (normalizer), with the output stream's ready input 23.1 ps short
(run 12). Synthesis at 800 ps with all three threshold flavours and the flow's own repair closed every class,
so no region, pin-facing, tree change or RTL change was needed (Engine Specification, section 17). The
tile is synthesized for area, which keeps it inside its utilization band, and the engine's grid has M7 straps
at half the release pitch, which keeps the VSS drop at FF inside the engine's share. The record is [Runs 12
and 13: Speed Grade of 1.25 GHz](runs/grade_fast.rst).

The table below sets the grade's targets against the figures of run 13, which run 14 reproduced
with the same final DEF, netlist and SPEF at both levels.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 800 ps, extracted, 5% OCV | no violation | tile +21.3 ps, engine +32.9 ps | sign-off slack |
| Hold at SS and FF, every mode | no violation | tile +8.8 ps, engine +10.3 ps (FF) | sign-off slack |
| Throughput, block_cycles x lanes / (64 x 151) | at most 1.05 | 1.000 (1,208 cycles, 8 lanes) | bench workload run |
| Outline, pins, pin order | those of release 1.2 | unchanged at both levels | sign-off frozen |
| Tile utilization, routed | 58% within one point | 58.88% | check-targets |
| Top utilization over the west region, routed | 52% within one point | 52.42% | check-targets |
| SLVT cells per level | at most 35% | tile 5.2%, engine 5.6% | check-targets |
| Tile pin to any tile flop | at most 350 ps (budget 240) | 231.5 ps (SS), 133.7 ps (FF) | check-targets |
| Engine root to any flop | at most 600 ps (budget 580) | clk 593.6 ps (SS), 369.5 ps (FF); pclk 128.2 ps (SS) | check-targets |
| Skew within a tile / across the engine | 80 / 100 ps | 29.9 / 44.6 ps (SS) | check-targets |
| Static IR drop per rail at TT | 3% (1.2% tile, 1.8% engine) | VDD 0.24% + 1.18%, VSS 0.25% + 1.34% | sign-off ir, check-targets |
| Static IR drop per rail at SS and FF | 3% (1.2% tile, 1.8% engine) | worst VSS 0.27% + 1.45% at FF; VDD 0.24% + 1.44% at SS | power corners of run 14 |
| Tile models against flat timing | within 10 ps | 0.7 ps at most, 3,064 pins, SS, TT and FF, setup and hold | check-flat-timing |
| Engine models against flat timing | within 10 ps | 2.8 ps at most, 302 ports, SS, TT and FF, setup and hold | check-engine-models |
| Power, workload, func | none | tile 11.48 mW, engine 174.80 mW at TT; engine 155.30 mW at SS, 206.14 mW at FF | sign-off power, power corners of run 14 |
| Sign-off (`signoff run --release`) | SIGNOFF PASS per level | tile_fast PASS (30 checks), engine_fast PASS (32 checks) | release run (run 14) |

Release 1.3's views of the grade stand in views/fast at tag v1.3. The Holyhead-SWA Engine Integration Notes,
section 13, list what differs for the chip against release 1.2: the timing models' arcs, power and IR drop,
and the SLVT share.

## 5 Release 1.2: Error Clear ECO

A STATUS write with pwdata[3] = 1 now clears the sticky protocol_error, and a STATUS write no longer answers
pslverr. The clear crosses from pclk to clk by a four-phase handshake with a two-stage synchronizer each way,
lands three to five clk edges after the write, and loses to a stream error at the same edge (Holyhead-SWA
Interface Specification, section 4.5, and Engine Specification, section 3.3). The change was reviewed
before its patch was written (Holyhead-SWA Design Review, section 4).

The engine of release 1.1 was signed off, so the change is an ECO on its final database, and the RTL,
bench and scripts of release 1.1 stay as they are. eco/rtl.patch and eco/tb.patch are applied to a copy
under build/eco/src. `make final-eco` synthesizes the patched RTL, copies the fan-in cones of the registers
in eco/registers.txt (100 gates and 7 new registers) into the frozen engine's final database, sweeps the 6
gates that then drive nothing, places the new cells with every frozen cell locked, connects each new
flip-flop to the nearest clock leaf and scan chain of its own clock, routes the changed nets, and runs the
engine's repair and final stages. The base has no spare cells, so this is an all-layer ECO. The tile is not
touched. signoff/engine_eco.toml signs the result off with the engine's limits, a [frozen] table on the
frozen final DEF and goals on the size of the change, and `make check-own-eco` runs the project's own checks
on it. The figures of the change in run 11 are listed below.

| Figure | Frozen engine | ECO engine | Bound |
|---|---|---|---|
| Setup at SS / hold at FF | +25.7 / +8.5 ps | +25.6 / +8.5 ps | no violation |
| Cells added / removed / moved | | 107 / 6 / 0 | at most 160 added, 0 moved |
| Nets rerouted | | 241 | at most 294 |
| Top cells placed, cell area | 22,496, 3,200.0 um2 | 22,597, 3,209.9 um2 | |
| Scan chains 8 and 9 | 3,397 and 60 | 3,399 and 63 | full scan |
| Ports, pins, pin order, outline, placement of frozen cells | | unchanged | [frozen] |

The abstract equals that of release 1.1 below its banner. The models keep their pins and arcs; the APB
and pclk arcs moved, by 31.7 ps at most at SS (Holyhead-SWA Engine Integration Notes, section 12). The
record of the stage is [Run 10: Error Clear ECO on the Frozen Engine](runs/eco.rst).

## 6 Using the Repository

The project needs the installed synthesis, layout, simulation and equivalence tools (their versions and the
step that each runs are in [tools/README.rst](tools/README.rst)), OpenROAD for pictures, KLayout's Python
module for the GDS merge, Python 3, and the sign-off command `signoff`, which is the project's sign-off.
FLOW_HOME must name the flow folder that holds the ASAP7 platform (platforms/asap7), unless PLATFORM_DIR is
given, and make stops at once without it for every target but `make model-test`, `make tables-check` and
`make power-groups-fast`.
The make targets are listed below.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration, which runs the model tests, table check, sign-off lock, design, bench, coverage and mutants, the lock, design and bench of the ECO engine's configuration, the lock and design of both fast levels' configurations, both release levels through placement with the floorplan check, equivalence of the placed netlists, and the early sign-off of both release levels and both fast levels; for the engine in two rows, the lock and design checks of its configuration, its placement with its own floorplan check, and its early sign-off. The fast engine and the engine in two rows run the ECO engine's RTL, whose bench CI runs once, in the ECO engine's configuration. |
| `make signoff` | every level of both grades and the engine in two rows (tile, frozen engine, ECO engine, tile_fast, engine_fast, engine_fold) from its sources to GDS, the hand-off views, power and IR drop at SS, TT and FF, the sign-off command on all six configurations, and the project's own checks on each engine, with `SIGNOFF_FLAGS=--record` or `--release` passed to the sign-off command |
| `make check-own`, `make check-own-eco`, `make check-own-fast`, `make check-own-fold`, `make check-faults` | the project's own checks (scan shift, four-state reset, flat timing of the tile models, the engine models against flat timing, routing to the engine's abstract, targets) on the routed databases of the frozen, the ECO, the fast engine and the engine in two rows, with the fold's own floorplan check and targets, and the planted faults that each must catch |
| `make synth-tile`, `make synth-engine` | synthesis into build/LEVEL/1_synth.v |
| `make layout` | floorplan and placement of both levels, tile abstract, floorplan checks |
| `make final-tile`, `make views-tile`, `make final-engine` | clock tree, routing, ECO stage, GDS, and the tile's LEF and Liberty views |
| `make handoff` | every hand-off view of both levels in build/handoff: GDS, abstract, netlist, SPEF, func and shift constraints, Liberty models at SS, TT and FF, the pin-order file and notes on each view |
| `make final-eco`, `make handoff-eco` | the ECO engine: synthesis of the patched RTL, the change on the frozen engine's final database, repair, final database, GDS, and its hand-off views in build/eco/handoff (section 5) |
| `make views-commit-eco` | copies the ECO engine's abstract and models into views/eco |
| `make power-corners`, `make power-corners-fast` | power and IR drop of both levels of a grade at SS, TT and FF, one folder for each corner |
| `make final-fast`, `make fast-TARGET` | both levels of the 1.25 GHz grade with every hand-off view in build/fast (sections 3 and 4), and any release target, such as `fast-place-tile` or `fast-views-commit`, run for the grade |
| `make final-fold`, `make handoff-fold`, `make power-corners-fold`, `make fold-TARGET` | the engine in two rows with every hand-off view in build/fold (section 2), its power and IR drop at SS, TT and FF, and any engine target, such as `fold-place-engine` or `fold-views-commit-engine`, run for it |
| `make views-commit` | copies the abstracts and models of build/handoff into views/, which sign-off compares with every fresh build |
| `make sim`, `make sim-random` | every bench run in two and four states, and the reset runs from random start states; `make sim-eco` and `make sim-random-eco` do the same on the patched RTL and bench |
| `make model-test` | unit tests of the reference model |

build/ is where every result goes. Make a link from build/ to a folder under /var/cache to keep results
between checkouts.

## 7 Documents

- The [Holyhead-SWA Engine Specification](doc/specification.rst) gives the design, its arithmetic, schedule,
  resets, floorplan and clocking.
- The [Holyhead-SWA Interface Specification](doc/interface.rst) gives the ports, streams and registers.
- The [Holyhead-SWA Design Review](doc/design_review.rst) lists the review findings and their coverage.
- The [Holyhead-SWA Engine Integration Notes](doc/integration.rst) cover the outline, pins, clocks, resets,
  scan, budgets, power and open items for the chip.
- [Holyhead-SWA Release Views](views/README.rst) describes the released abstracts and timing models.
- [Reference Model](model/README.rst) and [Engine Testbench](tb/README.rst) describe the reference model and
  the testbench.
- [Runs](runs/README.rst) holds the run table. Each run has its own record beside it. The release runs of
  release 1.0 are recorded in [Runs 5 and 6: Release 1.0 Runs](runs/release.rst), that of release 1.1 in
  [Run 8: Abstract Obstructions and Routing from Outside](runs/abstract_route.rst), that of release 1.2 in
  [Run 11: Release 1.2](runs/release_1_2.rst), that of release 1.3 in [Run 14: Release
  1.3](runs/release_1_3.rst), that of release 1.4 in [Run 18: Release 1.4](runs/release_1_4.rst), and that
  of release 1.5 in [Run 21: Release 1.5](runs/release_1_5.rst).
- The change of release 1.2 stands as patches in eco/ (RTL and bench), with the list of the registers that
  it changes or adds, and the bench of release 1.3 adds eco/tb_review.patch after them. The clock gates of
  release 1.4 are eco/power_tile.patch and eco/power_engine.patch, which only the 1.25 GHz grade applies.
- Continuous integration runs .ci/run, which calls `make ci`.
