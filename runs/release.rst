==============================
Runs 5 and 6: Release 1.0 Runs
==============================

1 Purpose
=========

The release runs sign off both levels for release 1.0 under the release bars of the sign-off command, with
nothing pending. They also check that the committed views equal a fresh build and that the figures match the
recorded ones of run 4. Run 5 was made on the first sources with the released views. Run 6 repeats it on the
release sources, after a style pass over the constraints and flow scripts, two more planted faults, the
resolved shift constraints of the hand-off and a stronger testbench. The README's figures come from run 6.

2 Run
=====

Run 5 was made from a fresh clone of commit cd6d8bd, placed where the locked limits can be read, with an
empty build folder, as ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` at the committed thread
counts. That target builds both levels, the hand-off views, runs the sign-off command on each level and ends
with the project's own checks. A second ``make check-own`` and then ``make check-faults`` were run in the same
build. The three took 32.2 minutes and 55 s.

Run 6 was made in the same way from a fresh clone of commit 0fd8d00, followed by ``make check-faults``. The
two took 35.2 minutes. The commits after 0fd8d00 change only records and documents. Between the two runs,
the same release run on commit b9892ff (the style pass alone) also gave SIGNOFF PASS on both levels.

3 Verdicts
==========

Both levels gave SIGNOFF PASS under --release in both runs, with the lock, rebuilt and record checks. The
lines below are those of run 6, and run 5 gave the same figures::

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

The project's own checks passed in both runs with the same lines as in run 4. The 16 tile half-chains and 10 engine
chains shift correctly, every control output is known after reset on the RTL and both netlists, the tile
models agree with flat timing within 0.8 ps, and 26 of 26 targets are met. Each planted fault of
make check-faults was caught by the check that it targets, six in run 5 and eight in run 6::

    fault fault-scan-swap: caught
    fault fault-scan-cut: caught
    fault fault-scan-turn: caught
    fault fault-xprop-reset: caught
    fault fault-timing-model: caught
    fault fault-targets-pin: caught
    fault fault-targets-utilization: caught
    fault fault-floorplan-turn: caught
    check-faults: PASS

The new testbench check of run 6 catches engine mutant 18, which survived run 5. Three survivors remain
(tile 103, engine 4 and 98). None of them changes a port value in any run, for the reasons given in the
Engine Testbench, section 4::

    note: survivor 103 (control): rtl/tile/swa_dot_product.sv:192: u_dot_product.chunk_control[3] inverted in 'chunk_control.valid & chunk_control.chunk_last', in the logic of u_dot_product.score_first
    note: survivor 4 (all): rtl/engine/swa_normalizer.sv:39: bit 0 of the value after 'leading_zeros48 = 6'(47 - bit_index);' stuck at 0 in 'leading_zeros48 = 6'(47 - bit_index);', in the logic of u_normalizer.g_half[0].lead_4 (Yosys's $mux, pin A, bit 0 of 5)
    note: survivor 98 (control): rtl/engine/swa_ingress.sv:269: u_ingress.key_advanced stuck at 0 as the condition of 'key_advanced ? free_next : free_now', in the logic of u_ingress.slot_free

4 Comparison with Run 4
=======================

In both runs the final DEF, netlist and SPEF of both levels are byte for byte equal to those of run 4, and so
are the abstracts and models, which the rebuilt check compared with views/. The GDS files differ only in the
date in their header. Every figure in the record of run 4 therefore holds for the release.

5 Not Checked
=============

The items that stay open are listed in the Holyhead-SWA Engine Integration Notes, section 12. The planted
faults of run 5 left the floorplan check's tracing of the turn registers and the targets check's one-point
band without a fault of their own. Run 6 adds both.
