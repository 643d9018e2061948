# Holyhead-SWA

Holyhead-SWA is a sliding-window attention engine with sink tokens, built as an ASAP7 hard macro for a
1.125 GHz core clock. It computes softmax(Q K^T) V for query blocks of eight rows with head dimension 64,
with Q, K and V in FP8 E4M3 and BF16 results. Eight identical hardened tiles (`swa_tile`, one query row
each) sit west to east in a 5:1 strip. The top (`swa_engine`) holds the 128-bit AXI4-Stream ingress, the
K and V ring buffers (eight 256x128 SRAMs), the sink memories (two 128x64 SRAMs), the sequencer, a
table-based normalizer, the 64-bit AXI4-Stream output and APB registers in their own clock domain.

![Routed engine](doc/images/engine_routed.png)

The picture shows the routed engine (648.9 x 131.8 um): the ring SRAMs in four facing pairs along the north
side of the west region, the sink pair in the south band, the top logic, and the eight tiles as abstracts.
It is drawn from build/engine/6_final.def by flow/lib/final_picture.tcl at 0.5 um a pixel.

## Status

The design is **not signed off**. Both levels give SIGNOFF PASS from the sign-off command (tile 26 checks,
engine 30 checks), but two of the project's own checks still fail and stand in `signoff/pending`: the routed
tile fills 64.9% of its core against 58%, and the tile models differ from flat timing by up to 37.6 ps on
scan port paths (feed and drain paths agree within 0.8 ps). The RTL is frozen at commit e7c8351; later RTL
changes need a reason from a report, a review or a failing test. The figures below come from the runs of
commit e754b46 (tile layout of commit 95b2896); runs/ holds the records and runs/signoff.csv the recorded
sign-off figures.

The table below sets the targets of the specification against the measured figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 888.9 ps, extracted, 5% OCV | no violation | tile +32.1 ps, engine +24.3 ps | sign-off slack |
| Hold at SS and FF, every mode | no violation | tile +6.0 ps, engine +9.6 ps (FF); flat neighbour hold +65.6 ps (FF) | sign-off slack, check-flat-timing |
| Throughput, block_cycles x lanes / (64 x 151) | at most 1.05 | 1.000 (1,208 cycles, 8 lanes) | bench workload run |
| Tile size | 26,000 cells estimated | 17,883 synthesized, 22,512 placed | sign-off size, placement |
| Engine's own logic | 15,000 cells estimated | 14,187 synthesized, 22,601 placed | sign-off size, placement |
| Tile utilization | 58% | 57.8% at the floorplan, 64.9% routed | check-targets (open) |
| Top utilization over the west region | 52% | 51.9% at the floorplan, 55.2% routed | check-targets |
| Channels between tiles | at most 10 um | 6.05 um | check-targets |
| SLVT cells per level | at most 35% | tile 2.8%, engine 4.1% | check-targets |
| Tile pin to any tile flop | at most 350 ps | 231 ps (SS), 135 ps (FF) | check-targets |
| Engine root to any flop | at most 600 ps | 534 ps (SS), 334 ps (FF) | check-targets |
| Skew within a tile / across the engine | 80 / 100 ps | 24 / 38 ps (SS) | check-targets |
| Static IR drop per rail | 3% (1.2% tile, 1.8% engine) | VDD 0.25% + 1.45%, VSS 0.21% + 1.59% (bumps 40 x 30 um) | sign-off ir, check-targets |
| Tile models against flat timing | within 10 ps | feed and drain within 0.8 ps; scan ports up to 37.6 ps | check-flat-timing (open) |
| Sign-off (`signoff run`) | SIGNOFF PASS per level | tile PASS, engine PASS | sign-off runs |

Figures that rest on the SRAMs' typical-only views (SRAM paths, power, IR drop) are estimates.

## Using the repository

The project needs the installed synthesis, layout, simulation and equivalence tools (their versions and the
step that each runs are in [tools/README.rst](tools/README.rst)), OpenROAD for pictures, KLayout's Python
module for the GDS merge, Python 3, and the sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration: model tests, table check, sign-off lock, design, bench, coverage and mutants, both levels through placement with the floorplan check, equivalence of the placed netlists, and the early sign-off of both levels |
| `make signoff` | both levels from their sources to GDS, the sign-off command on each, and the project's own checks (`make check-own`) |
| `make synth-tile`, `make synth-engine` | synthesis into build/LEVEL/1_synth.v |
| `make layout` | floorplan and placement of both levels, tile abstract, floorplan checks |
| `make final-tile`, `make views-tile`, `make final-engine` | clock tree, routing, GDS, and the tile's LEF and Liberty views |
| `make sim`, `make sim-random` | every bench run in two and four states; the reset runs from random start states |
| `make model-test` | unit tests of the reference model |

build/ is where every result goes. Make a link from build/ to a folder under /var/cache to keep results
between checkouts.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic, schedule, resets, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, streams and registers
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [model/README.rst](model/README.rst) and [tb/README.rst](tb/README.rst): reference model and testbench
- [runs/](runs/): run table and records
