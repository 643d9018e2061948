=============================================
Run 29: Endpoint Gate Without Exemptions
=============================================

1 Purpose
=========

Run 29 checks the flow's unconstrained-endpoint gate after commit 47eac8d took the tiles' feed_in_mask[7],
feed_in_qsel[7] and feed_in_dsel[7] out of its exemptions. It runs continuous integration, whose flow steps
place every engine level, shows the gate failing on a tile model that leaves one of these pins without an
arrival, and rebuilds and signs off every level from a fresh clone of 47eac8d.

2 The Change
============

The gate is check_endpoints in flow/lib/common.tcl. It writes the unconstrained endpoints that the timer
reports at the floorplan and at placement, and it stops the stage if any is left after the pins that match
its pattern. Up to commit 84c9dbf, flow/engine/setup.tcl set a pattern for bit 7 of the three per-row vectors,
and the engine's floorplan and placement and the floorplans of the two-row and wide-ring levels passed it to
the gate. It covered 24 pins, three on each of the eight tiles, in every engine level: the frozen engine,
engine_fast, engine_fold, engine_wide and engine_compact, which runs engine_wide's scripts. The ECO levels
derive from routed databases and do not run these stages.

The pattern's reason was that bit 7 left each tile as a constant 0, so that the next tile's input had no
arrival. That stopped being true when the tile's feed register came to rotate the three vectors
(Holyhead-SWA Engine Specification, section 8.2): the released tile model has setup and hold arcs on
feed_in_mask[7] and a clock-to-output arc on feed_out_mask[7], and the vectors into u_tile_0 come from the
top's registers. Commit 47eac8d deletes the pattern and its uses. The floorplan keeps the scan inputs
(/SI$) out of the count, because the chains are stitched after placement. No layout step changed.

3 Continuous Integration
========================

.ci/run passed 30 of 30 steps on a fresh clone of 47eac8d with an empty HOME, in 839 s (14 minutes), at a
lower priority beside the sign-off run of section 5. The gate's reports of that run are listed below, as
counted from the reports in its build folder.

===============================  ==================  =============  ======================  ================
Level                            Floorplan: listed   of them /SI    feed_in_*[7] listed     Placement: listed
===============================  ==================  =============  ======================  ================
tile                             6,810               6,810          0                       0
engine (frozen)                  3,457               3,457          0                       0
tile_fast                        6,810               6,810          0                       0
engine_fast                      3,462               3,462          0                       0
engine_fold                      3,462               3,462          0                       0
engine_wide                      3,457               3,457          0                       0
tile_compact                     6,500               6,500          0                       0
engine_compact                   3,457               3,457          0                       0
===============================  ==================  =============  ======================  ================

At the floorplan every listed pin is a scan input, and at placement none is listed, so every engine level
passed the gate with no pin of the tiles exempted.

4 The Gate on a Bad Tile Model
==============================

The engine's floorplan was run again in a scratch folder from the synthesized engine of the CI run, with a
copy of the tile's abstract views edited in all three corners, once at 47eac8d and once at 84c9dbf. Neither
the edits nor the scratch script are committed. The model as built passes at 47eac8d (section 3).

=============================================  ====================================  =========================
Tile model                                     47eac8d                               84c9dbf (with pattern)
=============================================  ====================================  =========================
no clock-to-output arc on feed_out_mask[7]     stops: 7 unconstrained endpoints,     passes
                                               u_tile_1 to u_tile_7/feed_in_mask[7]
no setup or hold arc on feed_in_mask[7]        passes                                passes
=============================================  ====================================  =========================

A model that drives the bit without an arc, as one written without the rotated bit would, now stops the
floorplan, as its own run printed::

    FLOW-FAIL: 7 unconstrained endpoint(s), see .../engine/2_floorplan.endpoints.rpt

u_tile_0's pin is driven by the top's register and stays timed. A model that drops an input's own setup and
hold arcs is not seen: the pin then has no check, so the timer does not count it as an endpoint at all
(section 6).

5 Rebuild and Sign-Off
======================

Run 29 was made from a fresh clone of commit 47eac8d, placed where the locked limits can be read, with an
empty build folder, as ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` followed by ``make
check-faults``, with no step run by hand. make wrote the wall time of each stage to build/signoff/stages.txt,
listed below. Continuous integration ran beside its first stage.

=====  ====================================================  =========  =========  ========
Stage  What ran                                              Start      End        Time (s)
=====  ====================================================  =========  =========  ========
1      build of the nine released levels with their views    06:30:02   06:46:37   995
2      power corners of the tile and frozen engine           06:46:37   07:02:06   929
3      power corners of the 1.25 GHz grade                   07:02:06   07:18:01   955
4      power corners of engine_fold                          07:18:01   07:27:11   550
5      power corners of engine_spare                         07:27:11   07:35:22   491
6      power corners of engine_metal                         07:35:22   07:43:58   516
7      power corners of engine_wide                          07:43:58   07:53:11   553
8      sign-off of tile and tile_fast                        07:53:11   08:14:27   1,276
9      sign-off of engine, engine_eco and engine_fast        08:14:27   08:50:21   2,154
10     sign-off of engine_fold, engine_spare, engine_metal   08:50:21   09:35:34   2,713
11     sign-off of engine_wide                               09:35:34   10:14:24   2,330
12     power of the 1.25 GHz grade by group                  10:14:24   10:14:29   5
13     own checks of the seven released engines              10:14:29   10:25:21   652
14     build of the compact levels with their views          10:25:21   10:28:46   205
15     power corners of the compact levels                   10:28:46   10:43:29   883
16     sign-off of tile_compact                              10:43:29   11:01:21   1,072
17     sign-off of engine_compact                            11:01:21   11:45:19   2,638
18     own checks of the compact levels                      11:45:19   11:47:00   101
19     make check-faults                                     11:47:00   11:52:53   353
=====  ====================================================  =========  =========  ========

``make signoff`` took 5 h 17 min and ended with ``signoff: all 60 runs and steps ended with status 0``, and
the whole run 5 h 23 min. Every configuration gave SIGNOFF PASS under --release, with the lock, rebuilt and
record checks::

    SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS tile_fast: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS engine_eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS engine_fast: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS engine_fold: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS engine_spare: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS engine_metal: 33 passed; not applicable: antenna
    SIGNOFF PASS engine_wide: 33 passed; not applicable: antenna
    SIGNOFF PASS tile_compact: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS engine_compact: 33 passed; not applicable: antenna

The project's own checks passed on all eight engines, and each of the thirty-one planted faults of make
check-faults was caught (check-faults: PASS). Every level came out with release 1.8's final DEF, netlist and
SPEF (SHA-256, first 16 digits, listed in Run 28: Release 1.8, sections 4 and 5), so the change left every
layout as it was, and the recorded figures matched.

6 Not Checked
=============

* The gate does not see a tile input whose own setup and hold arcs are missing, because such a pin is no
  endpoint (section 4). Only a missing arrival at a checked pin stops it.
* The gate counts the report's lines that hold one pin name alone. A report written in another form would
  count as no endpoint.
