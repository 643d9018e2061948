=====================================
Runs 15 and 16: Power of the Grade
=====================================

The power revision of the 1.25 GHz grade (release 1.4) lowers the workload power of tile_fast and
engine_fast with the same function, SRAMs, outline, pins and timing limits. Run 15 measured release 1.3 and
the trial layouts of each fix. Run 16 built both levels with the fixes that were kept (commit 16f7c3c to
d7e3cbc) and started their sign-off runs. No release run of 1.4 has been made, so the goals stay in
tb/pending and the grade's views in views/fast are still those of release 1.3.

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

Open
====

- No release run of 1.4, so neither level is signed off, and views/fast, the README's targets and the
  integration notes still give release 1.3.
- Root-to-flop latency of the engine is still over the 580 ps budget (586.4 ps in the analysis). The tile's
  clock gates add 6.1 ps to its latest flop, which the engine has not yet been measured with.
- The drain input hold saves 0.76 mW by itself and needs 36 um2 that the tile does not have.
- The release engine was rebuilt after the clock-tree stage changed (make final-engine): its clock-tree
  database came out the same, and its final DEF, netlist and SPEF keep release 1.2's checksums
  (bf4ac3ec99bd4d6d, 8be4a7b596ef6590, 25d0e7d793117bdb). The tile and the ECO engine were not rebuilt.
- Equivalence, gate-level simulation, IR drop at each corner, scan and the four-state checks have not run
  on the patched layouts.
