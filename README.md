# Holyhead-SWA

Holyhead-SWA is a sliding-window attention engine with sink tokens, built as an ASAP7 hard macro for a
1.125 GHz core clock. It computes softmax(Q K^T) V for query blocks of eight rows with head dimension 64,
with Q, K and V in FP8 E4M3 and BF16 results. Eight identical hardened tiles (`swa_tile`, one query row
each) sit west to east in a 5:1 strip. The top (`swa_engine`) holds the 128-bit AXI4-Stream ingress, the
K and V ring buffers (eight 256x128 SRAMs), the sink memories (two 128x64 SRAMs), the sequencer, a
table-based normalizer, the 64-bit AXI4-Stream output and APB registers in their own clock domain.

![Routed engine](doc/images/engine_routed.png)

The picture shows the routed engine (692.9 x 131.8 um), with the ring SRAMs in four facing pairs along the
north side of the west region, the sink pair in the south band, the top logic, and the eight tiles as abstracts.
The routed tile is in [doc/images/tile_routed.png](doc/images/tile_routed.png). Both are drawn from the final
DEF of run 4, the layout of release 1.1, by flow/lib/final_picture.tcl (0.5 um a pixel for the engine, 0.2 um for the tile) and scaled
down for the documents.

## 1 Status

Release 1.2 (tag v1.2) is **signed off**. Its release run (run 11, commit b3d8482) was made from a fresh
clone with an empty build folder by `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`, followed by
`make check-faults`, and took 73 minutes. It gave SIGNOFF PASS on the tile (29 checks), the frozen
engine (31 checks) and the ECO engine (32 checks), with the locked limits compared, the views in views/ and
views/eco/ equal to a fresh build, and the recorded figures matched. The project's own checks passed on both
engines, and each of the eleven planted faults was caught. tb/pending is empty. The record is [Run 11:
Release 1.2](runs/release_1_2.rst). The tag v1.2 differs from commit b3d8482 only in records and documents. The RTL of release 1.1 is frozen at commit 13b3aca, and the change of
release 1.2 is a patch to it (section 2).

Release 1.2 is the engine of release 1.1 (tag v1.1, run 8 of commit b246b18) with one register function
added by an ECO: software can clear STATUS.protocol_error with an APB write. The tile and the frozen engine
of run 11 are release 1.1's, with the same final DEF, netlist and SPEF. Run 9 ([Run 9: Power and IR Drop at
the SS and FF Corners](runs/power_corners.rst)) took power and IR drop of both levels at SS and FF as well as
TT, and make signoff now repeats it.

The table below sets the targets of the specification against the measured figures of the delivered
engine, the ECO engine, and of the tile, in run 11. The models' rows are bounds of the project's own.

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

The items below stay open. Each is described in the Holyhead-SWA Engine Integration Notes, section 13.

- The hand-off constraints as written call a procedure of the sign-off command. Their resolved copies of both
  modes need none but serve timing of the engine netlist only.
- The SRAMs have typical views only and no layout, so their cells in the engine's GDS are empty.
- Only orientation N has been built and signed off. The engine's abstract has been routed to in
  orientations N, FS, FN and S inside a test block, by the router and its own rule check only.
- Both modes hold scan_en constant, so sign-off times no change of it; the integration notes give its window
  from flat timing. There are no test patterns or fault coverage.
- The repair stage has found nothing to fix on the sign-off layouts, the ECO engine's included, so its
  repair path has run only on copies with planted misses.
- At the edge where a clear lands, the ports cannot show whether the clear or a stream error acts first. RTL
  assertions judge that tie in the bench; mutants are drawn without assertions.
- The bench does not reach a clear still queued when an APB reset sets apb_rst, nor a new clear that waits
  for an interrupted acknowledge at the minimum APB reset length.
- Three mutants survive in release 1.1's draw (one in the tile, two in the engine), and two in the ECO
  engine's draw. The Engine Testbench, sections 4 and 5, gives the reasons.

## 2 Release 1.2: Error Clear ECO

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

## 3 Using the Repository

The project needs the installed synthesis, layout, simulation and equivalence tools (their versions and the
step that each runs are in [tools/README.rst](tools/README.rst)), OpenROAD for pictures, KLayout's Python
module for the GDS merge, Python 3, and the sign-off command `signoff`, which is the project's sign-off.
The make targets are listed below.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration, which runs the model tests, table check, sign-off lock, design, bench, coverage and mutants, the lock, design and bench of the ECO engine's configuration, both levels through placement with the floorplan check, equivalence of the placed netlists, and the early sign-off of both levels |
| `make signoff` | both levels and the ECO engine from their sources to GDS, the hand-off views, power and IR drop at SS, TT and FF, the sign-off command on the tile, the frozen engine and the ECO engine, and the project's own checks on both engines, with `SIGNOFF_FLAGS=--record` or `--release` passed to the sign-off command |
| `make check-own`, `make check-own-eco`, `make check-faults` | the project's own checks (scan shift, four-state reset, flat timing of the tile models, the engine models against flat timing, routing to the engine's abstract, targets) on the routed databases of the frozen and of the ECO engine, and the planted faults that each must catch |
| `make synth-tile`, `make synth-engine` | synthesis into build/LEVEL/1_synth.v |
| `make layout` | floorplan and placement of both levels, tile abstract, floorplan checks |
| `make final-tile`, `make views-tile`, `make final-engine` | clock tree, routing, ECO stage, GDS, and the tile's LEF and Liberty views |
| `make handoff` | every hand-off view of both levels in build/handoff: GDS, abstract, netlist, SPEF, func and shift constraints, Liberty models at SS, TT and FF, the pin-order file and notes on each view |
| `make final-eco`, `make handoff-eco` | the ECO engine: synthesis of the patched RTL, the change on the frozen engine's final database, repair, final database, GDS, and its hand-off views in build/eco/handoff (section 2) |
| `make views-commit-eco` | copies the ECO engine's abstract and models into views/eco |
| `make power-corners` | power and IR drop of both levels at SS, TT and FF, one folder for each corner |
| `make views-commit` | copies the abstracts and models of build/handoff into views/, which sign-off compares with every fresh build |
| `make sim`, `make sim-random` | every bench run in two and four states, and the reset runs from random start states; `make sim-eco` and `make sim-random-eco` do the same on the patched RTL and bench |
| `make model-test` | unit tests of the reference model |

build/ is where every result goes. Make a link from build/ to a folder under /var/cache to keep results
between checkouts.

## 4 Documents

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
  [Run 8: Abstract Obstructions and Routing from Outside](runs/abstract_route.rst), and that of release 1.2 in
  [Run 11: Release 1.2](runs/release_1_2.rst).
- The change of release 1.2 stands as patches in eco/ (RTL and bench), with the list of the registers that
  it changes or adds.
