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
abstracts. It is drawn from the final DEF of run 4, the layout of release 1.1, by flow/lib/final_picture.tcl
(0.5 um a pixel) and scaled down for the documents.

## 1 Status

Release 1.8 (tag v1.8) is **signed off**. It adds tile_compact, the tile rebuilt for area at the same function,
ports, pin order, clock and targets in 50.112 x 131.76 um (4.9% less die area), and engine_compact,
engine_wide's top with eight of these tiles in 672.192 x 131.76 um
([Holyhead-SWA Release Notes, section 2](doc/release_notes.rst#release-1-8-area-recovered-tile-and-engine)).
The released levels are unchanged. Its release run (run 28, commit 2402855) was made from a fresh clone with an
empty build folder by one unattended `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5` and `make
check-faults`, in 3 h 58 min. It gave SIGNOFF PASS on all eleven configurations: the tile (29 checks), the
frozen engine (31), the ECO engine (32), tile_fast (30), engine_fast (32), engine_fold (32), engine_spare (32),
engine_metal (33), engine_wide (33), tile_compact (30) and engine_compact (33, its seven planted faults
caught), with the locked limits compared, the goals met, the views in views/ and its seven subfolders equal to
a fresh build, and the recorded figures matched. The project's own checks passed on all eight engines, and
each of the thirty-one planted faults of `make check-faults` was caught:
[Run 28: Release 1.8](runs/release_1_8.rst). The figures in this README come from runs 11, 25, 27 and 28 as
each line says.

The figures of release 1.8 in this README hold at commit 47eac8d. There, with the flow's
unconstrained-endpoint gate counting every tile pin at placement, Run 29 rebuilt every level from a fresh
clone in the same way as run 28 and gave SIGNOFF PASS on all eleven configurations, with every layout equal to
release 1.8's, the own checks passed on all eight engines and all thirty-one planted faults caught: [Run 29:
Endpoint Gate Without Exemptions](runs/endpoint_gate.rst). The commits after it change documents and records
only.

Every release, with its pictures, changes and figures, is described in the
[Holyhead-SWA Release Notes](doc/release_notes.rst). The tags are a convenience that a clone may lack, and the
release table in [Runs](runs/README.rst) is the record of each release's run and commits.

## 2 Targets and Measured Results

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

engine_wide meets the same targets on the strip's outline, by its recorded run and own checks (run 25): setup
+44.9 ps at SS, hold +10.1 ps at FF, west region 51.73% routed, SLVT 6.5%, root to any flop 537.9 ps at SS,
skew 34.8 ps, worst VSS drop 1.70% at FF, tile models within 0.7 ps and engine models within 3.2 ps of flat
timing, and 148.27 mW at TT against engine_metal's 160.40 mW
([Run 25: Ring Buffers in 256x256 SRAMs](runs/wide.rst)).

tile_compact and engine_compact meet the same targets in less area, by their recorded runs and own checks (run
27): tile 6,602.8 um2 at 58.25% routed against 6,944.3 um2 at 58.56%, engine 88,568 um2 against 91,300 um2,
setup +42.9 and +37.3 ps at SS, hold +8.3 and +9.9 ps at FF, 8.819 mW and 136.53 mW at TT against 10.2945 mW
and 148.27 mW, SLVT 4.8% and 6.1%, tile pin to latest flop 234.1 ps and root to latest flop 565.1 ps at SS,
worst drop VDD 1.56% at SS, tile models within 0.8 ps and engine models within 1.9 ps of flat timing
([Run 27: Area-Recovered Tile and Engine](runs/compact.rst)).

## 3 Levels

The levels of release 1.8 are listed below, one for each grade and derivative, with the section of the release
notes that describes it.

| Level | Clock | Configuration | Views | Release notes |
|---|---|---|---|---|
| Tile (`swa_tile`), one query row | 1.125 GHz | signoff/tile.toml | views/ | [section 9](doc/release_notes.rst#releases-1-0-and-1-1-tile-and-frozen-engine) |
| Frozen engine (`swa_engine`), the engine of release 1.1 | 1.125 GHz | signoff/engine.toml | views/ | [section 9](doc/release_notes.rst#releases-1-0-and-1-1-tile-and-frozen-engine) |
| ECO engine, the error clear of release 1.2 on the frozen engine | 1.125 GHz | signoff/engine_eco.toml | views/eco/ | [section 8](doc/release_notes.rst#release-1-2-error-clear-eco) |
| 1.25 GHz grade (tile_fast and engine_fast), power revision of release 1.4 | 1.25 GHz | signoff/tile_fast.toml, signoff/engine_fast.toml | views/fast/ | [section 6](doc/release_notes.rst#release-1-4-power-revision-of-the-1-25-ghz-grade), [section 7](doc/release_notes.rst#release-1-3-speed-grade-of-1-25-ghz) |
| Engine in two rows (engine_fold) for a near-square slot | 1.125 GHz | signoff/engine_fold.toml | views/fold/ | [section 5](doc/release_notes.rst#release-1-5-engine-in-two-rows) |
| Spare-cell base (engine_spare), the ECO engine with a pool of spare cells | 1.125 GHz | signoff/engine_spare.toml | views/spare/ | [section 4](doc/release_notes.rst#release-1-6-spare-cell-base-and-revision-2-in-metal) |
| Revision 2 in metal (engine_metal) on the spare-cell base | 1.125 GHz | signoff/engine_metal.toml | views/metal/ | [section 4](doc/release_notes.rst#release-1-6-spare-cell-base-and-revision-2-in-metal) |
| Ring buffers in 256x256 SRAMs (engine_wide), revision 2 in the strip's slot with six macros | 1.125 GHz | signoff/engine_wide.toml | views/wide/ | [section 3](doc/release_notes.rst#release-1-7-ring-buffers-in-256x256-srams) |
| Area-recovered tile (tile_compact) and engine (engine_compact), 50.112 um tiles in engine_wide's top | 1.125 GHz | signoff/tile_compact.toml, signoff/engine_compact.toml | views/compact/ | [section 2](doc/release_notes.rst#release-1-8-area-recovered-tile-and-engine) |

## 4 Tools

The project needs the installed synthesis, layout, simulation and equivalence tools (their versions and the
step that each runs are in [tools/README.rst](tools/README.rst)), OpenROAD for pictures, KLayout's Python
module for the GDS merge, Python 3, and the sign-off command `signoff`, which is the project's sign-off. Only
its SIGNOFF PASS verdict counts as signed off. FLOW_HOME must name the flow folder that holds the ASAP7
platform (platforms/asap7), unless PLATFORM_DIR is given, and make stops at once without it for every target
but `make model-test`, `make tables-check` and `make power-groups-fast`.

## 5 Building and Testing

The commands that a new user runs are listed below. Every make target, with the steps of continuous
integration and of sign-off, is described in [Holyhead-SWA Build Commands](doc/commands.rst).

| Command | What it does |
|---|---|
| `make ci` | Runs the steps of continuous integration, which .ci/run calls on every landing. |
| `make signoff` | Builds every level to GDS and runs sign-off on all eleven configurations, the nine released and the two compact levels, with the project's own checks on every engine. |
| `make handoff` | Writes the hand-off views of the tile and the frozen engine into build/handoff. |
| `make check-own` | Runs the project's own checks on the tile and the frozen engine. |
| `make sim` | Runs every bench run of the engine's RTL in two states and in four states. |

## 6 Closed and Open Items

The items below are closed.

- All eleven configurations gave SIGNOFF PASS under the release bars in run 28, which admit no open item.
- tile_compact meets its die-area goal (6,602.8 um2, at most 6,603) and power goal (8.819 mW at TT, at most
  10.2945), and engine_compact its own (88,568 um2, at most 88,600; 136.53 mW, at most 148.267), with every
  other target of the specification met by the sign-off runs and own checks.
- A lockstep testbench compares the released tile with tile_compact in every cycle, over all 65,536 code
  pairs on every lane, and catches two planted faults of the patch.
- The project's own checks passed on all eight engines, and each of the thirty-one planted faults was
  caught.
- Continuous integration runs its 30 steps in three groups side by side, in 9.2 minutes beside run 28.
- tb/pending is empty at tag v1.8.
- The unconstrained-endpoint gate skips only the scan inputs at the floorplan, which stay open until the
  chains are stitched, and nothing at placement. It passes in every engine level in continuous integration's
  30 steps on a fresh clone of 47eac8d (839 s beside run 29), and it stops the floorplan on a tile model
  without an arrival at feed_in_mask[7] (Run 29, section 4).

The items below stay open. All but the last four are described in the Holyhead-SWA Engine Integration Notes,
section 14, the next two in Run 27: Area-Recovered Tile and Engine, the gate's in Run 29: Endpoint Gate Without
Exemptions, and the last one here.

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
- The spare-cell base's worst hold at FF is a scan link between two spare flip-flops, 5.6 ps against the ECO
  engine's 8.5 ps, and its longer chains 8 and 9 have no test patterns. A second metal change on engine_metal
  has been mapped only as a dry run, without routing or sign-off (Holyhead-SWA Engine Integration Notes,
  sections 16.4 and 16.5).
- In engine_wide a core reset that left a lone beat in a ring's buffer would pass the bench, because the START
  that must follow any core reset empties it. Its SRAM figures rest on the 256x256 macro's typical view, which
  charges the same energy on every clock edge (Run 25: Ring Buffers in 256x256 SRAMs).
- In the 1.25 GHz grade the tile's drain buffer (0.76 mW of the tile's 10.695 mW in release 1.4) keeps the
  power of its registers' data pins, which follow the accumulators' sum on every cycle, since a gate on each
  data bit does not fit the tile's utilization band. The tile's latest flop stands 238.1 ps from its pin at
  SS, 1.9 ps inside its 240 ps budget.
- engine_compact's top draws 0.066 mW more than engine_wide's at TT (10.705 against 10.639 mW), though its
  netlist is the same. The repair after global routing put 1,590 buffers into the shorter die against 339,
  around the ring SRAMs' channels. A trial that placed the top's cells where engine_wide has them gave the
  same repair, and why the step finds more long wires is not known (Run 27: Area-Recovered Tile and Engine,
  section 9).
- The sign-off mutant check drew one mutant in the tile's changed logic, which was caught. The lockstep
  testbench and two planted faults of the patch stand in for a larger draw.
- The flow's unconstrained-endpoint gate stops on a tile input that has a check but no arrival, but not on
  one whose model lacks its setup and hold arcs, since such a pin is no endpoint. It counts the report's
  lines that hold a pin name alone, so a report in another form would count none.
- The bounds of the configuration transfer in the Holyhead-SWA Interface Specification, section 4.4 (20 and
  40 pclk cycles), rest on the handshake's cycle count at the listed periods. No bench or sign-off check
  measures them, and the bench's crossings have no cell delays.

## 7 Repository Layout

The folders of the repository are listed below.

| Folder | Contents |
|---|---|
| rtl/ | the RTL of the tile, the top and the wrappers of SRAMs, clock gates and synchronizers |
| models/ | behavioural model of the 128x64 SRAM for simulation |
| tb/ | the testbench ([Engine Testbench](tb/README.rst)) and its pending list |
| model/ | the [Reference Model](model/README.rst) and its unit tests |
| tests/ | test inputs (cases) and the planted faults of the project's own checks (faults) |
| constraints/ | constraints of each level by mode |
| flow/ | floorplan, pin order, power grid, placement, clock tree, routing, ECO, GDS merge and hand-off scripts |
| eco/ | the RTL and bench patches of release 1.2 with the list of the registers that they change or add, the bench patch of release 1.3, the grade's clock gates of release 1.4, the RTL and bench patches of revision 2 and of the 256x256 derivative, and the area-recovery patch of the tile |
| signoff/ | sign-off configurations and limits of every level |
| scripts/ | the project's own checks and the steps of continuous integration |
| tools/ | all that names the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| views/ | released abstracts and timing models ([Holyhead-SWA Release Views](views/README.rst)) |
| doc/ | the [Holyhead-SWA Engine Specification](doc/specification.rst), the [Holyhead-SWA Interface Specification](doc/interface.rst), the [Holyhead-SWA Design Review](doc/design_review.rst), the [Holyhead-SWA Engine Integration Notes](doc/integration.rst) and the [Holyhead-SWA Release Notes](doc/release_notes.rst) |
| runs/ | the run table and release table ([Runs](runs/README.rst)) with a record of each run |
