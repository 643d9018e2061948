=======================================
Runs 15 to 17: Power of the Grade
=======================================

The power revision of the 1.25 GHz grade (release 1.4) lowers the workload power of tile_fast and engine_fast
with the same function, SRAMs, outline, pins and timing limits. Run 15 measured release 1.3 and the trial
layouts of each fix. Run 16 built both levels with the fixes that were kept (commit 16f7c3c to d7e3cbc) and
started their sign-off runs. Run 17 brought the engine's clock latency back within the project's budget, tried
the release grid, and signed off both levels with --record on the build of commit adc9506. The release run of
1.4 is recorded in Run 18: Release 1.4.

Measurement
===========

Every figure is the sign-off power check at TT over the workload test of the locked bench, split by
scripts/power_groups.py. The measurement is that of release 1.3: the tile's ports are driven by BUFx4 and
loaded with 10 fF, tile 0 gives the tile's activity, and the workload window is the bench's own. The
activity comes from a simulation without cell delays, so glitch power is not counted. Release 1.3 was
measured with the same script on its own layouts (the final databases of run 14, whose checksums match
runs/release_1_3.rst): 11.480 mW in the tile and 11.837 mW in the engine's own cells. The script stopped
with an error on an activity line that it did not parse (the trailer of the activity file) before that
line was handled, and on instances missing from the netlist.

Trials (run 15)
===============

Each trial is one layout of the grade and one power run. The tile's trials are listed below.

==========================================  ===========  ===============  ===========  ===========  ========
Trial                                       Power (mW)   Cell area (um2)  Utilization  Setup (SS)   Kept
==========================================  ===========  ===============  ===========  ===========  ========
release 1.3                                 11.480       4,045.8          58.88%       +21.3 ps     base
power recovery at global route (margin 12)  11.432       4,049.5          59.0%        +15.7 ps     no
drain input held between blocks             10.718       4,081.9          59.4%        +32.1 ps     no
clock gates on own load conditions          10.695       4,040.1          58.79%       +25.2 ps     yes
gates without the read stage, drain input   not run      4,077.8          59.3%        +9.0 ps      no
==========================================  ===========  ===============  ===========  ===========  ========

The router's power recovery gave 0.05 mW for 5.6 ps of setup slack, because nearly all of its swaps are of
threshold flavour and the tile's leakage is 0.02 mW. Holding the shared drain input (256 AND gates on the
accumulators' sum, open only when a group drains) took the drain buffer from 0.817 to 0.265 mW and the
repair buffers from 1.347 to 0.978 mW, but added 36 um2 and left the utilization band. With the clock gates
as well, the tile filled 59.3%, kept only +9.0 ps at SS and put its latest flop 250.5 ps from the clock pin,
so that combination was dropped without a power run.

The clock gates that were kept add 16 gates of the clock-gate wrapper, each with scan_en, and turn 111
enable multiplexers into gates (net -5.7 um2). Each change and the report line that calls for it are listed
at the head of eco/power_tile.patch. Power by group moved as below (trial layout, run folder pw_tile_1).

=========================  ===========  ===========
Tile group                 1.3 (mW)     Trial (mW)
=========================  ===========  ===========
registers outside gates    3.450        0.179
registers behind a gate    1.547        4.351
other combinational        3.220        3.175
clock tree                 1.462        1.469
repair buffers             1.347        1.070
=========================  ===========  ===========

The tile's latest flop moved from 232.0 to 238.2 ps at SS (u_accumulators.shifted[255]), inside the 240 ps
budget, and hold at FF stayed at +8.8 ps. One mutant survives in the tile (the query group's load term
stuck at 1), which only loads the query group on every cycle as release 1.3 did.

The engine's patch adds 34 gates on the top's own load conditions and on the valids of the normalizer,
drain and ingress stages (eco/power_engine.patch). With release 1.3's tile its own cells fell from 11.82 to
6.12 mW, and the engine from 174.80 to 169.11 mW. Setup at SS fell from +32.9 to +16.0 ps, hold at FF rose
from +10.3 to +11.9 ps, and port skew rose from 10.9 to 19.4 ps against 20 ps. The first layout hung two
SRAM clock pins on leaf buffers behind the new gates, and the workload failed on its netlist. The clock
tree stage now hangs SRAM clock pins only on leaves that no clock gate feeds (::sram_ungated_leaves, set by
the grade).

The engine's clock latency was analysed on release 1.3's placement. The trunk from the root is the same as
release 1.2's (256 against 257 ps, and 250 against 247 um of M7), so the half-pitch M7 straps did not move
it. The rise to tile 7's clock pin (328.6 to 361.3 ps) is a BUFx4 and BUFx8 pair that the builder added to
balance the branch against leaf clusters of about 31 registers. Clusters of at most 30 um removed the pair
(tile 7's pin 347.9 ps) and took root-to-flop latency from 593.6 to 586.4 ps, with setup +22.8 ps and hold
+9.7 ps at FF. The latest flop is then a top register, so the 580 ps budget is still missed. The M7 grid
was kept, and IR drop at FF was not run on that layout.

Build (run 16)
==============

Run 16 built both levels from commit d7e3cbc with the kept fixes (make final-fast). The flow's final reports
are listed below. The sign-off run of tile_fast on this layout passed 27 checks. Its goal of 10.8 mW was met
(10.695 mW), so its pending row was removed. It failed only rebuilt, because views/fast still holds release
1.3's views, and record, because runs/signoff.csv holds release 1.3's figures. Both stand in tb/pending until
the release run. Its figures were setup +25.2 ps at SS, hold +8.8 ps at FF (+7.9 ps at TT), utilization
58.79%, mean clock arrival 209.5 ps at SS, skew 16.4 ps and port skew 8.2 ps. The sign-off run of
engine_fast was started after it and stopped unfinished at the end of the session.

=============  ================  ============  ============  ==================
Level          Cell area (um2)   Setup (SS)    Hold (FF)     Clock at SS (ps)
=============  ================  ============  ============  ==================
tile_fast      4,040.0           +20.2 ps      +9.4 ps       184.1 to 255.5
engine_fast    3,216.2 own       +26.4 ps      +9.8 ps       297.1 to 653.4
=============  ================  ============  ============  ==================

Clock Latency and Grid (run 17)
===============================

The sign-off run of engine_fast on run 16's layouts finished in run 17. It measured 163.35 mW at TT against
the 169.0 mW goal (its own cells 6.657 mW), setup +25.9 ps at SS and hold +9.5 ps, and failed only levels
(the tile's run of run 16 had failed on its open rows), goals (the pending row that the met goal no longer
needed), rebuilt and record. check-targets on the same layouts gave 596.6 ps from the root to the latest flop
at SS, at u_tile_7/u_accumulators.shifted[255]: tile 7's clock pin at 358.4 ps and the tile's own 238.1 ps.
The top's registers reached 562.7 to 593.4 ps.

The tile's tree is balanced to its latest gated branch: the accumulators' read stage (256 flops) and the
query register's in-use bits (512 flops) all stand at 238.1 ps, so taking away one gate would not move it.
In the engine the builder balances the top's registers against the tiles' flops, that is a tile pin plus
the 238 ps of the tile's model. The routed tree, traced buffer by buffer, reached tile 0's pin, 223 um east
of the root, through nine buffers by way of a branch point at x = 338 um, in 339.4 ps without padding, and
tile 7's pin in 358.4 ps with two pairs of side-by-side buffers (about 58 ps) that balance it to the others.
A BUFx12f stage over about 117 um of M6 takes 40 to 50 ps at SS. Four trials followed, each a layout of the
engine (trial D also of its power and IR drop at FF).

==========================================  ==============  ==============  ============  ============  ======
Trial                                       Tile pins (ps)  Latest flop     Setup (SS)    Power         Kept
==========================================  ==============  ==============  ============  ============  ======
run 16 (LVT tree)                           339.4 to 358.4  596.6 ps        +25.9 ps      6.657 mW      base
A: own trunk to the tile pins               344.5 to 357.3  636.7 ps        not run       not run       no
B: SLVT tree and gates in tile and engine   299.9 to 311.3  530.6 ps        +22.7 ps      tile 10.928   no
C: SLVT tree and gates in the engine only   294.7 to 317.0  555.1 ps        +32.5 ps      6.365 mW      yes
D: C on the release grid (M7 at 10.8 um)    280.7 to 292.3  539.8 ps        +54.9 ps      not run       no
==========================================  ==============  ==============  ============  ============  ======

Pins and latest flop are check-targets figures at SS, power the engine's own cells at TT, setup the sign-off
timing check for C and the flow's final report for B and D.

- A: repeaters along the north edge and a binary tree with a leaf buffer for each pair of tiles in the
  channels, kept out of the builder by -skip_nets. It was no faster than the builder's tree over the same
  distance, and the top's registers, balanced against it, came later.
- B: the tile's latest flop came at 206.0 ps, but the tile drew 10.928 mW, over its 10.8 mW goal: its clock
  tree rose from 1.469 to 1.718 mW (421 tree cells in place of 354).
- C: the engine's tree and its clock gates on SLVT cells, the tile's on LVT. The engine's tree fell from 376
  to 319 cells and from 2.172 to 1.902 mW, its hold buffers from 2,903 to 2,091, and hold at FF rose to
  +11.1 ps. Commit 6c5841b.
- C, built in main at commit 6c5841b: the project's own checks then measured 561.6 ps from the root to the
  latest flop at SS, but the tile clock pins 22.3 ps apart, over the specification's 20 ps budget. Tile 7's
  pin came last because its leaf buffer, sized before the turn registers' clock chain was hung on tile 7's
  net, also drove the chain's first buffer by the southmost turn register, 130 um down the east margin.
  Commit adc9506 puts the chain by the northmost turn register, next to tile 7's pin: the tile pins then
  came at 294.4 to 303.5 ps at SS (spread 9.1 ps, 5.2 ps at FF) and the top's flops at 488.0 to 542.6 ps.
  The flow's worst setup slack at SS went from +30.8 to +17.0 ps (a normalizer path, after the repairs that
  the new tree led to).
- D: with the revision's lower power the release grid held the engine's drop at FF to 1.765% on VSS (13.6 mV
  at u_tile_7) and 1.556% on VDD, within the 1.8% share by 0.035 points, with the engine at 191.31 mW at FF.
  The grid keeps M7 at half the pitch, where the share keeps a wider margin. A first IR run of this trial
  left the tile's lvs check out, so the engine counted no power in the tiles; its figure (1.12%) was
  discarded.

Sign-off Runs (run 17)
======================

Both levels were signed off with --record on the build of commit adc9506, tile_fast first, since the
engine's levels check reads the tile's run. Their views were copied into views/fast and their figures into
runs/signoff.csv (commits 66a7db1 and 3812302). tile_fast's layout is run 16's.

===========  ============  ===========  ============  ==============  ============  ==========
Level        Verdict       Power (TT)   Setup (SS)    Hold            Cell area     Run time
===========  ============  ===========  ============  ==============  ============  ==========
tile_fast    PASS, 29      10.695 mW    +25.2 ps      +7.9 ps (TT)    4,040.0 um2   17 min
engine_fast  PASS, 31      163.05 mW    +27.7 ps      +10.7 ps (FF)   3,130.2 own   23 min
===========  ============  ===========  ============  ==============  ============  ==========

Slack before and after the revision, at SS for setup and at the worst corner for hold, is tile +21.3 to +25.2
ps and +8.8 (FF) to +7.9 ps (TT), engine +32.9 to +27.7 ps and +10.3 to +10.7 ps (FF). Both keep the
grade's margin of +10 ps at SS. The project's own checks passed on that build (make check-own-fast): every
scan chain shifts, every control output is known after reset at normal and minimum reset lengths, the tile
models agree with flat timing to 0.7 ps and the engine models to 1.8 ps, the abstract routes from outside in
four orientations, and all 26 targets are met. Among them:

=====================================  ================  ==============  ============
Figure (check-targets)                 SS                FF              Budget at SS
=====================================  ================  ==============  ============
clk pin to the tile clock pins         294.4 to 303.5    up to 210.6     340
spread of the tile clock pins          9.1               5.2             20
tile clock pin to tile flip-flops      up to 238.1       up to 141.0     240
clk pin to the top's flip-flops        488.0 to 542.6    313.9 to 362.7
clk pin to any flip-flop               542.6             362.7           580
skew across the engine, clk            54.6              48.8            80
skew within a tile                     16.8              14.3            60
static drop, tile + engine, VDD (TT)   0.22% + 1.14%                     3%
static drop, tile + engine, VSS (TT)   0.23% + 1.25%                     3%
utilization, tile / west region        58.79% / 51.79%                   58% / 52% +- 1
SLVT share, tile / engine              7.0% / 6.6%                       35%
=====================================  ================  ==============  ============

The power by group of both levels at TT, before (release 1.3) and after, is listed below. The engine's rows
are of its own cells; its figure adds eight tiles (85.56 mW), the SRAMs' views (35.14 mW) and the SRAM
budget (36.0 mW).

========================  ===============  ===============  ===============  ===============
Group                     Tile, 1.3 (mW)   Tile, 1.4 (mW)   Engine, 1.3      Engine, 1.4
========================  ===============  ===============  ===============  ===============
registers outside gates   3.450            0.179            5.630            1.010
registers behind a gate   1.547            4.351            none             1.044
other combinational       3.220            3.175            1.048            0.841
clock tree                1.462            1.469            3.328            1.894
repair buffers            1.347            1.070            1.692            1.379
port buffers              0.349            0.353            0.037            0.044
hold buffers              0.106            0.098            0.102            0.141
total                     11.480           10.695           11.837           6.353
========================  ===============  ===============  ===============  ===============

By unit, in the same runs (the engine's ports and SRAM macros left out, since release 1.3's split counted
the macros with the ports):

==================  ============  ============  ====================  ============  ============
Tile unit           1.3 (mW)      1.4 (mW)      Engine unit           1.3 (mW)      1.4 (mW)
==================  ============  ============  ====================  ============  ============
accumulators        4.078         3.816         clock tree            3.328         1.894
dot product         2.774         2.741         normalizer            2.104         1.058
clock tree          1.462         1.469         sequencer             1.355         1.068
weight times value  0.873         0.826         output                1.070         0.139
drain buffer        0.817         0.757         key ring              0.930         0.548
feed register       0.657         0.414         value ring            0.847         0.414
ports               0.545         0.547         ingress               0.749         0.408
softmax             0.255         0.109         key and value sinks   0.702         0.117
query register      0.018         0.016         drain collector       0.213         0.145
==================  ============  ============  ====================  ============  ============

Open
====

- The drain input hold saves 0.76 mW by itself and needs 36 um2 that the tile does not have.
- The tile's tree stays on LVT cells, so its latest flop is still 238.1 ps from its pin at SS, 1.9 ps inside
  its 240 ps budget.
- The release engine was rebuilt after the clock-tree stage changed in run 16 (make final-engine): its final
  DEF, netlist and SPEF kept release 1.2's checksums (bf4ac3ec99bd4d6d, 8be4a7b596ef6590, 25d0e7d793117bdb).
  The release run of 1.4 rebuilt all three release levels (Run 18: Release 1.4).
