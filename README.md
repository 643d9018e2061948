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
DEF of run 4 by flow/lib/final_picture.tcl (0.5 um a pixel for the engine, 0.2 um for the tile) and scaled
down for the documents.

## 1 Status

Release 1.1 (tag v1.1) is **signed off**. Its release run (run 8, commit b246b18) was made from a fresh
clone with an empty build folder by `make signoff SIGNOFF_FLAGS=--release`, followed by `make check-faults`.
It gave SIGNOFF PASS on the tile (29 checks) and the engine (31 checks), with the locked limits compared, the
views in views/ equal to a fresh build, and the recorded figures matched. The project's own checks passed,
and each of the eleven planted faults was caught. signoff/pending is empty. The tag v1.1 differs from commit
b246b18 only in records and documents. The RTL is frozen at commit 13b3aca. Each run has a record in runs/.

Release 1.1 is release 1.0 (tag v1.0, run 6 of commit 0fd8d00, recorded in [Runs 5 and 6: Release 1.0
Runs](runs/release.rst)) with its abstracts cut to the outline and to the shapes that the layout draws beyond
it, since the abstracts of release 1.0 shut in the pins on the south and north edges for a router outside
the engine. The final layouts, netlists, parasitics and models of runs 4 to 8 are byte for byte equal. Run 7
(commit 61950b1, [Run 7: Engine Model and Minimum Reset Checks](runs/checks_added.rst)) added the engine's
models against flat timing and the four-state reset check at the minimum reset lengths. Run 8 ([Run 8:
Abstract Obstructions and Routing from Outside](runs/abstract_route.rst)) added the check that routes to every
pin of the engine's abstract from outside, in four orientations.

The table below sets the targets of the specification against the measured figures of run 8, which equal
those of run 6. The engine models' row is a bound of the project's own.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 888.9 ps, extracted, 5% OCV | no violation | tile +35.7 ps, engine +25.7 ps | sign-off slack |
| Hold at SS and FF, every mode | no violation | tile +8.1 ps, engine +8.5 ps (FF), neighbour ports +63.0 ps flat (FF) | sign-off slack, check-flat-timing |
| Throughput, block_cycles x lanes / (64 x 151) | at most 1.05 | 1.000 (1,208 cycles, 8 lanes) | bench workload run |
| Tile die area | at most 7,270 um2 | 6,944 um2 (52.704 x 131.76 um) | sign-off goals |
| Engine die area | at most 94,500 um2 | 91,300 um2 (692.928 x 131.76 um) | sign-off goals |
| Tile size | 26,000 cells estimated | 17,883 synthesized, 21,126 placed | sign-off size |
| Engine's own logic | 15,000 cells estimated | 14,225 synthesized, 22,496 placed | sign-off size |
| Tile utilization, routed | 58% within one point | 58.56% | check-targets |
| Top utilization over the west region, routed | 52% within one point | 52.01% | check-targets |
| Channels between tiles | at most 10 um | 6.05 um | check-targets |
| SLVT cells per level | at most 35% | tile 3.9%, engine 2.5% | check-targets |
| Tile pin to any tile flop | at most 350 ps (budget 240) | 232.6 ps (SS), 137.7 ps (FF) | check-targets |
| Engine root to any flop | at most 600 ps (budget 580) | 561.9 ps (SS), 359.0 ps (FF) | check-targets |
| Skew within a tile / across the engine | 80 / 100 ps | 16.5 / 36.8 ps (SS) | check-targets |
| Static IR drop per rail | 3% (1.2% tile, 1.8% engine) | VDD 0.18% + 1.39%, VSS 0.17% + 1.58% (bumps 40 x 30 um) | sign-off ir, check-targets |
| Tile models against flat timing | within 10 ps | 0.8 ps at most, 3,064 pins, SS, TT and FF, setup and hold | check-flat-timing |
| Engine models against flat timing | within 10 ps | 3.3 ps at most, 302 ports, SS, TT and FF, setup and hold | check-engine-models |
| Power at TT, workload, func | none | tile 10.29 mW, engine 160.29 mW | sign-off power |
| Sign-off (`signoff run --release`) | SIGNOFF PASS per level | tile PASS, engine PASS | release run |

Figures that rest on the SRAMs' typical-only views (SRAM paths, power, IR drop) are estimates.

The items below stay open. Each is described in the Holyhead-SWA Engine Integration Notes, section 12.

- The hand-off constraints as written call a procedure of the sign-off command. Their resolved copies of both
  modes need none but serve timing of the engine netlist only.
- The SRAMs have typical views only and no layout, so their cells in the engine's GDS are empty.
- Only orientation N has been built and signed off. The engine's abstract has been routed to in
  orientations N, FS, FN and S inside a test block, by the router and its own rule check only.
- Both modes hold scan_en constant, so sign-off times no change of it; the integration notes give its window
  from flat timing. There are no test patterns or fault coverage.
- The ECO stage has found nothing to fix on the sign-off layouts, so its repair path has run only on copies
  with planted misses.
- Three mutants survive (one in the tile, two in the engine). None of them changes a port value, for the
  reasons given in the Engine Testbench, section 4.

## 2 Using the Repository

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

## 3 Documents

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
  release 1.0 are recorded in [Runs 5 and 6: Release 1.0 Runs](runs/release.rst), and that of release 1.1 in
  [Run 8: Abstract Obstructions and Routing from Outside](runs/abstract_route.rst).
