=====================================
Run 1: First Synthesis and Lane Count
=====================================

1 Purpose
=========

The first synthesis of the full design counts the cells of each level and sets LANES. The specification
plans 26,000 cells per tile and 15,000 for the top's own logic, and takes the lane count (8 or 4) whose tile
comes nearest the tile estimate.

2 Results
=========

Both levels were synthesized at SS for 888.9 ps with RVT, LVT and SLVT cells, registers kept and flops
limited to those with a scan twin (make synth-tile, make synth-engine). The LANES = 4 figure comes from a
trial synthesis of the tile alone with a copy of the package set to 4 lanes, run with the same libraries,
period and cell restrictions but a simpler constraint file.

The counts are listed below.

======  =====  ======  =========  ==========  =============  =========
Level   LANES  Cells   Registers  Area (um2)  Estimate       Ratio
======  =====  ======  =========  ==========  =============  =========
tile    8      17,812  6,810      3,218.6     26,000         0.69
tile    4      14,878  6,152      2,549.6     26,000         0.57
engine  8      14,264  3,466      2,148       15,000         0.95
======  =====  ======  =========  ==========  =============  =========

The threshold mix of the tile is 83.4% RVT, 12.1% LVT and 4.5% SLVT, and of the engine 84.7%, 11.7% and
3.5%.

3 Decision
==========

LANES stays at 8, because 17,812 cells lie nearer 26,000 than 14,878. The tile still comes in 31% under
its estimate. The design is neither padded nor cut for it. The plan's estimate assumed 19,600 logic cells
beside 6,400 flops, and synthesis maps the datapath into fewer, larger cells (full adders and AOI/OAI
gates). The size limits of both levels (cells = 52,000 and 30,000) are far from binding.

4 Not Checked
=============

The LANES = 4 count rests on a trial with a different constraint file, not on the project's synthesis
script. Slack at synthesis is the tool's own estimate and is not used for any decision.
