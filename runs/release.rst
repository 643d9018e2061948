======================
Run 5: Release 1.0 Run
======================

1 Purpose
=========

The release run signs off both levels for release 1.0 under the release bars of the sign-off command, with
nothing pending. It also checks that the committed views equal a fresh build and that the figures match the
recorded ones of run 4.

2 Run
=====

The run was made from a fresh clone of commit cd6d8bd, placed where the locked limits can be read, with an
empty build folder, as ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` at the committed thread
counts. That target builds both levels, the hand-off views, runs the sign-off command on each level and ends
with the project's own checks. A second ``make check-own`` and then ``make check-faults`` were run in the same
build. The three took 32.2 minutes and 55 s.

The commits after cd6d8bd change only records and documents (README, doc/, runs/) and add
scripts/routed_cells.py, which no build step reads.

3 Verdicts
==========

Both levels gave SIGNOFF PASS under --release. The lock, rebuilt and record checks ran this time, as the lines
below show::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_block_cycles=1208 bench_lanes=8 synth_cells=17883 die_area_um2=6944.3 core_area_um2=6944.3 cell_area_um2=4023.5 wire_length_um=1.3445e+05 power_mw=10.295 period_ns=0.8889 setup_slack_ns=0.03566 hold_slack_ns=0.008128 timed_endpoints=28048 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_block_cycles=1208 bench_lanes=8 synth_cells=14225 die_area_um2=91300 core_area_um2=91300 cell_area_um2=3200 wire_length_um=2.45e+05 power_mw=160.29 period_ns=0.8889 setup_slack_ns=0.025743 hold_slack_ns=0.008504 timed_endpoints=22530 exceptions=12 excepted_endpoints=60 max_delays_ns=0.8889 block_cycles_ratio=1
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults

The checks that did not apply are frozen (nothing is frozen), antenna (the kit has no antenna rules), faults
(the project's faults run under make check-faults, not as entries of the configuration), and, for the tile,
macros and levels (the tile holds no macro).

The project's own checks passed with the same lines as in run 4. The 16 tile half-chains and 10 engine
chains shift correctly, every control output is known after reset on the RTL and both netlists, the tile
models agree with flat timing within 0.8 ps, and 26 of 26 targets are met. Each of the six planted faults of
make check-faults was caught by the check it targets::

    fault fault-scan-swap: caught
    fault fault-scan-cut: caught
    fault fault-scan-turn: caught
    fault fault-xprop-reset: caught
    fault fault-timing-model: caught
    fault fault-targets-pin: caught
    check-faults: PASS

4 Comparison with Run 4
=======================

The final DEF, netlist and SPEF of both levels are byte for byte equal to those of run 4, and so are the
abstracts and models, which the rebuilt check compared with views/. The GDS files differ only in the date in
their header. Every figure in the record of run 4 therefore holds for the release, and the README's table
is taken from this run.

5 Not Checked
=============

The items that stay open are listed in the Holyhead-SWA Engine Integration Notes, section 12. The floorplan
check's tracing of the turn registers has no planted fault of its own. The targets check's one-point band was
seen to fail on the layouts of run 3, but has no planted fault in make check-faults.
