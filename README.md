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
Both are drawn in the same way from the final DEF of run 13, the layout of release 1.3's grade.

## 1 Status

Release 1.4, a power revision of the 1.25 GHz grade, is **in progress and not signed off**. Its goals are
10.8 mW for tile_fast and 169.0 mW for engine_fast at TT in the workload, against release 1.3's 11.48 mW and
174.8 mW. Main from commit dc3d8cc builds the grade with clock gates on the tile's and the engine's own load
conditions (eco/power_tile.patch, eco/power_engine.patch) and a grade-only clock-tree setting. On trial layouts
the tile drew 10.695 mW and the engine's own cells 6.12 mW in place of 11.82 mW (run 15, in
[Runs 15 and 16: Power of the Grade](runs/power_fast.rst)). A sign-off run of tile_fast on the build of
commit d7e3cbc (run 16) met its 10.8 mW goal at 10.695 mW and failed only its rebuilt views and recorded
figures. No release run of 1.4 has been made, so the engine's goal, the grade's rebuilt views and its
recorded figures stand in tb/pending, views/fast still holds release
1.3's views, and the engine's clock latency is still over the project's 580 ps budget. The 1.125 GHz grade is
unchanged. Tag v1.3 holds the signed-off grade, described below.

Release 1.3 (tag v1.3) is **signed off** in both grades. Its release run (run 14, commit 2e95fec) was made
from a fresh clone with an empty build folder by `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`,
followed by `make check-faults`, and took 96 minutes. It gave SIGNOFF PASS on all five configurations: the
tile (29 checks), the frozen engine (31), the ECO engine (32), tile_fast (30) and engine_fast (32), with the
locked limits compared, the views in views/, views/eco/ and views/fast/ equal to a fresh build, and the
recorded figures matched. The project's own checks passed on all three engines, and each of the eleven planted
faults was caught. The record is [Run 14: Release 1.3](runs/release_1_3.rst).

Release 1.3 holds two grades of the same engine:

- the 1.125 GHz grade of release 1.2 (the tile, the frozen engine of release 1.1 and the ECO engine with
  the error clear), rebuilt unchanged, with the final DEF, netlist and SPEF of a build of tag v1.2; and
- the 1.25 GHz grade (tile_fast and engine_fast, section 2), a drop-in with the function, SRAMs, outline,
  pin positions and pin order of release 1.2.

The RTL of release 1.1 is frozen at commit 13b3aca. The error clear of release 1.2 is a patch to it, from
which the ECO engine and the 1.25 GHz grade are built. The bench of release 1.3 adds the review findings of
release 1.2 as a further patch (Engine Testbench, section 5.7), which the configurations of the ECO engine and
of both fast levels run. tb/pending was empty at tag v1.3. The tag v1.3 differs from commit 2e95fec only in records and
documents.

The table below sets the targets of the specification against the measured figures of the 1.125 GHz grade's
engine, ECO engine and tile, in run 11. Run 14 rebuilt these levels with the final DEF, netlist and SPEF of a
build of tag v1.2, and gave the same sign-off figures. The models' rows are bounds of the project's own.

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
- Only orientation N has been built and signed off. The engine's abstract has been routed to in
  orientations N, FS, FN and S inside a test block, by the router and its own rule check only.
- Both modes hold scan_en constant, so sign-off times no change of it; the integration notes give its window
  from flat timing. There are no test patterns or fault coverage.
- The repair stage has found nothing to fix on the sign-off layouts, the ECO and fast engines' included, so
  its repair path has run only on copies with planted misses.
- The bench checks the edge at which a clear lands against its own crossing model, which is exact without
  cell delays. A new clear never waits for an interrupted acknowledge after an APB reset in simulation, so
  that wait is checked only through a queued clear.
- Three mutants survive in release 1.1's draw (one in the tile, two in the engine), and two in the ECO and
  fast engines' draws. The Engine Testbench, sections 4, 5.5 and 5.10, gives the reasons.
- In the 1.25 GHz grade the engine's clock reaches its latest flop in 593.6 ps at SS, inside the 600 ps
  limit and over the project's own 580 ps budget.

## 2 Release 1.3: Speed Grade of 1.25 GHz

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

The grade's views stand in views/fast under the release names. The Holyhead-SWA Engine Integration Notes,
section 13, list what differs for the chip: the timing models' arcs, power and IR drop, and the SLVT share.

## 3 Release 1.2: Error Clear ECO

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

## 4 Using the Repository

The project needs the installed synthesis, layout, simulation and equivalence tools (their versions and the
step that each runs are in [tools/README.rst](tools/README.rst)), OpenROAD for pictures, KLayout's Python
module for the GDS merge, Python 3, and the sign-off command `signoff`, which is the project's sign-off.
The make targets are listed below.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration, which runs the model tests, table check, sign-off lock, design, bench, coverage and mutants, the lock, design and bench of the ECO engine's configuration, the lock and design of both fast levels' configurations, both release levels through placement with the floorplan check, equivalence of the placed netlists, and the early sign-off of both release levels and both fast levels. The fast engine runs the ECO engine's bench on the same RTL, so CI runs that bench once, in the ECO engine's configuration. |
| `make signoff` | every level of both grades (tile, frozen engine, ECO engine, tile_fast, engine_fast) from its sources to GDS, the hand-off views, power and IR drop at SS, TT and FF, the sign-off command on all five configurations, and the project's own checks on each engine, with `SIGNOFF_FLAGS=--record` or `--release` passed to the sign-off command |
| `make check-own`, `make check-own-eco`, `make check-own-fast`, `make check-faults` | the project's own checks (scan shift, four-state reset, flat timing of the tile models, the engine models against flat timing, routing to the engine's abstract, targets) on the routed databases of the frozen, the ECO and the fast engine, and the planted faults that each must catch |
| `make synth-tile`, `make synth-engine` | synthesis into build/LEVEL/1_synth.v |
| `make layout` | floorplan and placement of both levels, tile abstract, floorplan checks |
| `make final-tile`, `make views-tile`, `make final-engine` | clock tree, routing, ECO stage, GDS, and the tile's LEF and Liberty views |
| `make handoff` | every hand-off view of both levels in build/handoff: GDS, abstract, netlist, SPEF, func and shift constraints, Liberty models at SS, TT and FF, the pin-order file and notes on each view |
| `make final-eco`, `make handoff-eco` | the ECO engine: synthesis of the patched RTL, the change on the frozen engine's final database, repair, final database, GDS, and its hand-off views in build/eco/handoff (section 3) |
| `make views-commit-eco` | copies the ECO engine's abstract and models into views/eco |
| `make power-corners`, `make power-corners-fast` | power and IR drop of both levels of a grade at SS, TT and FF, one folder for each corner |
| `make final-fast`, `make fast-TARGET` | both levels of the 1.25 GHz grade with every hand-off view in build/fast (section 2), and any release target, such as `fast-place-tile` or `fast-views-commit`, run for the grade |
| `make views-commit` | copies the abstracts and models of build/handoff into views/, which sign-off compares with every fresh build |
| `make sim`, `make sim-random` | every bench run in two and four states, and the reset runs from random start states; `make sim-eco` and `make sim-random-eco` do the same on the patched RTL and bench |
| `make model-test` | unit tests of the reference model |

build/ is where every result goes. Make a link from build/ to a folder under /var/cache to keep results
between checkouts.

## 5 Documents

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
  [Run 11: Release 1.2](runs/release_1_2.rst), and that of release 1.3 in [Run 14: Release
  1.3](runs/release_1_3.rst).
- The change of release 1.2 stands as patches in eco/ (RTL and bench), with the list of the registers that
  it changes or adds, and the bench of release 1.3 adds eco/tb_review.patch after them.
- Continuous integration runs .ci/run, which calls `make ci`.
