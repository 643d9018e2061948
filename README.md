# Holyhead-SWA

Holyhead-SWA is a sliding-window attention engine with sink tokens, built as an ASAP7 hard macro for a
1.125 GHz core clock. It computes softmax(Q K^T) V for query blocks of eight rows with head dimension 64,
with Q, K and V in FP8 E4M3 and BF16 results. Eight identical hardened tiles (`swa_tile`, one query row
each) sit west to east in a 5:1 strip. The top (`swa_engine`) holds the 128-bit AXI4-Stream ingress, the
K and V ring buffers (eight 256x128 SRAMs), the sink memories (two 128x64 SRAMs), the sequencer, a
table-based normalizer, the 64-bit AXI4-Stream output and APB registers in their own clock domain.

![Engine after placement](doc/images/engine_placed.png)

The picture shows the engine after placement: the ring SRAMs in four facing pairs along the north side of
the west region, the sink pair in the south band, top logic, and the eight tiles (placed as abstracts).

## Status

The design is **not signed off**. The RTL, testbench, constraints and the flow through placement exist for
both levels. Clock trees, routing, GDS and the full sign-off run are open. The figures below come from the
runs of commit 4647a2d (RTL of 8f3182a); runs/ holds the records.

The table below sets the targets of the specification against the measured figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS after placement | within 5% of 888.9 ps (-44 ps) | tile WNS 0 ps (worst +36.7 ps), engine -39.1 ps, ideal clocks | placement runs |
| Throughput, block_cycles x lanes / (64 x 151) | at most 1.05 | 1.000 (1,208 cycles, 8 lanes) | bench workload run |
| Tile size | 26,000 cells estimated | 17,812 synthesized, 20,036 placed | synthesis, placement |
| Engine's own logic | 15,000 cells estimated | 14,264 synthesized, 20,745 placed | synthesis, placement |
| Tile utilization | 58% | 61.2% at placement | floorplan check |
| Top utilization over the west region | 52% | 54.5% at placement | floorplan check |
| Channels between tiles | at most 10 um | 6.05 um | floorplan |
| SLVT cells per level | at most 35% | tile 8.6%, engine 3.2% | placement |
| Clock latency and skew | 350/600 ps, 80/100 ps | not measured (no clock tree yet) | open |
| Hold at FF, neighbour paths | no violation | not measured | open |
| Static IR drop per rail | 3% (1.2% tile, 1.8% engine) | not measured | open |
| Tile models against flat timing | within 10 ps | not measured | open |
| Sign-off (`signoff run`) | SIGNOFF PASS per level | lock, design and bench pass; the rest not run | sign-off runs |

Open items stand in `signoff/pending` once the full sign-off has run.

## Using the repository

The project needs the installed synthesis, layout, simulation and equivalence tools (versions and the step
that each runs are in [tools/README.rst](tools/README.rst)), OpenROAD for pictures, Python 3, and the
sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration: model tests, table check, sign-off lock, design, bench and mutants, both levels through placement with the floorplan check, equivalence of the placed netlists, and the early sign-off of both levels |
| `make synth-tile`, `make synth-engine` | synthesis into build/LEVEL/1_synth.v |
| `make layout` | floorplan and placement of both levels, tile abstract, floorplan checks |
| `make sim` | every bench run in two and four states |
| `make model-test` | unit tests of the reference model |

build/ is where every result goes. Make a link from build/ to a folder under /var/cache to keep results
between checkouts.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic, schedule, resets, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, streams and registers
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [model/README.rst](model/README.rst) and [tb/README.rst](tb/README.rst): reference model and testbench
- [runs/](runs/): run table and records
