=====================================
Run 2: First Placement of Both Levels
=====================================

1 Purpose
=========

The first placement checks that the floorplans fit the synthesized netlists, that scan can be swapped and
stitched, and that setup after placement lies within 5% of the period (44.4 ps) at SS.

2 Results
=========

Both levels were floorplanned and placed with make layout (3 threads), with timing-driven global placement,
design repair and detailed placement, but no timing repair. The figures are listed below.

==============================  ====================  =======================================
Figure                          Tile                  Engine
==============================  ====================  =======================================
Die                             48.816 x 131.760 um   648.864 x 131.760 um (4.92:1)
Cells, synthesized to placed    17,812 to 20,036      14,264 to 20,745 (own logic)
Utilization                     61.2% (target 58%)    54.5% of the west region (target 52%)
Worst setup slack at SS         +36.7 ps              -39.1 ps
Total negative slack            0                     -137.3 ps
Scan                            16 half-chains of     chain 8: 3,397 core flops,
                                425 and 426 flops     chain 9: 60 APB flops
SLVT share                      8.6%                  3.2%
==============================  ====================  =======================================

The floorplan check passed on both levels. Equivalence of the placed netlists with the RTL, with scan_en
held at 0 and the scan outputs removed, passed on both levels.

3 Failing Paths and Fixes
=========================

The worst engine path ran from the last chain flop in tile 0 to the scan_out[1] port, in the functional
mode::

    u_tile_0/scan_out_w[1] (swa_tile)        137.1  137.1 ^
    max_length8373/Y (BUFx2_ASAP7_75t_R)      51.8  189.0 ^
    ...
    scan_out[1] (out)                          0.8  456.6 ^
    output external delay                   -444.5  417.5
                                                    -39.1   slack (VIOLATED)

The scan ports carry no data in that mode, and their budget there served only to keep them timed and
hold-checked. The budget was set to half a period, which left about 420 ps for a 210 um route from tile 0
to the west edge. It is now a fifth of the period. The shift-mode budget of 3 ns is unchanged.

The next three paths are in the normalizer's 32 x 17 multiplier (-25.1, -21.6, -20.6 ps), a chain of full
adders between two of its pipeline registers. Timing repair after the clock tree is expected to close them,
since the placement stage ran none. They stay on the list until a routed run shows them closed.

4 Not Checked
=============

No clock tree, hold repair, routing or sign-off run was made in this run. The tile abstract that the engine
read came from the placed tile with ideal clocks.
