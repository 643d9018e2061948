=====================================================
Run 8: Abstract Obstructions and Routing from Outside
=====================================================

1 Purpose
=========

Run 8 repeats the release run after the hand-off abstracts were cut to the outline and a check was added that
routes to every signal pin of the engine's abstract from outside it. It shows that the changed abstracts equal
a fresh build and that the layouts do not change.

2 Finding
=========

The open items of run 7 listed that no route to the engine's abstract from outside had been tried. A first
version of the routing check, run on the databases of run 5 with the abstract as the writer gives it, placed
the abstract in a block 20 um larger on every side, wired each port to a pin of that block and routed on M2
to M7. The router wired every net but left these violations in orientation N::

    FAIL  check-abstract-route R0: 306 nets, 0 without wiring, 211 violations in drc_R0.rpt
       200 violation type: Short      (M5, one at each south and north pin, with the instance's obstruction)
        11 violation type: Cut Spacing (V5, at south pins)

The writer closes every layer up to the block's bounding box, (0, -0.023) to (692.928, 131.783) um. On M5 that
box reaches 0.023 um beyond the south and north edges, over the whole width, so a wire that meets a pin on
those edges from outside crosses the obstruction. The west pins, on M4, routed clean, since nothing reaches
beyond the west edge. A reading of the final GDS showed what the layout really draws beyond the outline: the
rails' outer halves on M1 and M2 (0.009 um), the grid's via pads on M3 to M5 (up to 0.023 um) and the ends of
the M5 and M9 straps (0.009 um), all on the south and north edges and away from the pins.

3 Fix
=====

flow/abstract_edges.py cuts each metal layer's obstruction of the hand-off abstracts to the outline and adds a
box for each shape of that layer beyond it, read from the final GDS; the threshold-voltage layers keep the
writer's box. It serves both levels' hand-off abstracts, which were committed again. The engine is built from
the tile's abstract as written, so no layout changes. With the cut abstract, the check passes in orientations
N, FS, FN and S, and fault-abstract-overhang, which restores the writer's box on the metal layers, makes it
fail again with the same 211 violations in N and 200 in FS and S.

4 Run
=====

Run 8 was made from a fresh clone of commit b246b18, placed where the locked limits can be read, with an empty
build folder, as ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` followed by ``make check-faults``.
The two took 35.6 minutes.

5 Verdicts
==========

Both levels gave SIGNOFF PASS under --release, with the lock, rebuilt and record checks, and the same
figures as run 6::

    PASS  rebuilt      4 of 4 items passed, 3 s
    SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    PASS  rebuilt      4 of 4 items passed, 1 s
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults

The project's own checks passed. The lines of the new check are::

    route: engine R0 with its origin at (20.016, 20.016) in a block of 732.928 x 171.760 um
    PASS  check-abstract-route R0: 306 nets, 0 without wiring, 0 violations in build/checks/abstract_route/drc_R0.rpt
    PASS  check-abstract-route MX: 306 nets, 0 without wiring, 0 violations in build/checks/abstract_route/drc_MX.rpt
    PASS  check-abstract-route MY: 306 nets, 0 without wiring, 0 violations in build/checks/abstract_route/drc_MY.rpt
    PASS  check-abstract-route R180: 306 nets, 0 without wiring, 0 violations in build/checks/abstract_route/drc_R180.rpt
    check-abstract-route: PASS, 4 orientations
    check-engine-models: PASS, 0 failures, 1806 port slacks compared, largest model difference -3.3 ps at scan_en (SS setup) (limit 10, model minus flat), groups in build/checks/models/compare.txt
    check-targets: PASS, 26 of 26 targets met (tile 6_final, engine 6_final)
    check-own: PASS

Each of the eleven planted faults of make check-faults was caught, fault-abstract-overhang among them.

The router's rule check is not a DRC deck, and none was run on the test block. The final DEF, netlist and SPEF
of both levels and the models are byte for byte equal to those of run 7, and the hand-off abstract of the
engine equals the committed views/swa_engine.lef.
