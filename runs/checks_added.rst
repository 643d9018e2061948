============================================
Run 7: Engine Model and Minimum Reset Checks
============================================

1 Purpose
=========

Run 7 repeats the release run with two checks added to the project's own. The engine-model check compares the
engine's Liberty models with flat timing of the routed engine at every engine port. The four-state reset check
runs again on the RTL and routed netlists with each reset held for its minimum length. The run also shows that
the layouts and views of release 1.0 still come out unchanged.

2 Run
=====

Run 7 was made from a fresh clone of commit 61950b1, placed where the locked limits can be read, with an
empty build folder, as ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` followed by ``make
check-faults``. The two took 38.3 minutes. The clone was then moved on to commit 9120ed0, which adds the
minimum reset lengths to the four-state reset check and one planted fault, and ``make check-own`` and ``make
check-faults`` ran again in the same build, in 2.8 minutes.

3 Verdicts
==========

Both levels gave SIGNOFF PASS under --release, with the lock, rebuilt and record checks. The lines below are
from run 7, and every figure equals run 6::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults

The project's own checks at commit 9120ed0 gave the lines below::

    check-scan: PASS
    check-xprop tile rtl at minimum resets: PASS, 5 of 5 control outputs known after reset
    check-xprop tile layout at minimum resets: PASS, 5 of 5 control outputs known after reset
    check-xprop engine rtl at minimum resets: PASS, 45 of 45 control outputs known after reset
    check-xprop engine layout at minimum resets: PASS, 45 of 45 control outputs known after reset
    check-xprop: PASS
    check-flat-timing: PASS, 0 failures, 18384 pin slacks compared, largest model difference -0.8 ps at u_tile_0/drain_out_data[25] (SS setup) (limit 10, model minus flat), groups in build/checks/timing/compare.txt, 6_final with propagated clocks
    check-engine-models: PASS, 0 failures, 1806 port slacks compared, largest model difference -3.3 ps at scan_en (SS setup) (limit 10, model minus flat), groups in build/checks/models/compare.txt
    check-targets: PASS, 26 of 26 targets met (tile 6_final, engine 6_final)
    check-own: PASS

Each of the ten planted faults of make check-faults was caught by the check that it targets::

    fault fault-scan-swap: caught
    fault fault-scan-cut: caught
    fault fault-scan-turn: caught
    fault fault-xprop-reset: caught
    fault fault-xprop-short-reset: caught
    fault fault-timing-model: caught
    fault fault-engine-model: caught
    fault fault-targets-pin: caught
    fault fault-targets-utilization: caught
    fault fault-floorplan-turn: caught
    check-faults: PASS

4 Engine Models
===============

The check times the routed engine at each corner twice, flat with the netlists and parasitics of both levels,
and as one instance of the engine's model, under the functional constraints with scan_en free, as the models
are written. Both views count the port budgets from the clock edge at the port, since the model has no
registers to take a mean arrival over.

Its first version, run on the databases of run 5, failed on the resets::

    FAIL  SS setup presetn: model 873.5 ps, flat 787.8 ps, difference +85.7 ps
    FAIL  SS setup rst_n: model 1114.7 ps, flat 644.9 ps, difference +469.7 ps

The constraints bound rst_n and presetn by one period with -ignore_clock_latency. Flat, that bound counts no
clock latency at the synchronizers. The model's arcs count from its clock pin and have the latency inside
them, so the same bound read through the model is optimistic by that latency, about 470 ps on clk at SS. A
model cannot carry a bound without clock latency. The check now replaces that bound in both views by an input
delay of 0 against the reset's clock, and keeps the hold exception that the models were written with. It
also gives scan_en, which the constraints leave without a budget, an input delay of 0 against each clock. In
the next try, scan_en failed by +441.6 ps at SS. Its worst path ran from the pclk input delay to a clk
register, under the bound between the two clocks, which is the same latency-free form. The final version
times scan_en at each clock's registers against that clock only (a false path through scan_en between the
clocks), and all 1,806 comparisons pass, within 3.3 ps. The integration notes state both limits of the models.

A model copy with one output arc (m_axis_tvalid) 30 ps slower makes the check fail::

    FAIL  SS setup m_axis_tvalid: model -455.9 ps, flat -423.8 ps, difference -32.1 ps
    check-engine-models: FAIL, 2 failures, 1806 port slacks compared, largest model difference -32.1 ps at m_axis_tvalid (SS setup) (limit 10, model minus flat), groups in build/checks/faults/fault-engine-model/models/compare.txt

The slacks of the check are not the engine's port margins, because the budgets count from the clock edge at
the port. Its flat view gives the window for a change of scan_en in the integration notes, section 6: at SS
the change must come 395.5 ps after a clk edge and 1,626.3 ps before the first edge that must see it, since
scan_en reaches the last flip-flops of u_tile_7 about 2.0 ns after the pin.

5 Minimum Reset Lengths
=======================

The four-state reset check held each reset for eight edges of its clock. It now also runs the RTL and the
routed netlists of both levels with each reset held for its minimum of four edges, and its judge reads the
length from the simulation and fails if it differs from the one asked for. All four runs pass. Held for one
edge, the tile's reset leaves drain_out_valid unknown, which the planted fault fault-xprop-short-reset
shows::

    FAIL  tile rtl with 1-edge resets drain_out_valid: unknown in 1 of 599 clk edges from edge 3, first at 2225 ps

The engine's power-on order keeps rst_n low until presetn has been low for four pclk edges, so rst_n is low
for about 23 clk edges at power-on in either length. A reset of the core alone for four clk periods is
applied in the testbench's reset runs.

6 Comparison with Run 6
=======================

The final DEF, netlist and SPEF of both levels, the abstracts and the models are byte for byte equal to
those of run 5, which equal those of runs 4 and 6. Every figure in the records of runs 4 to 6 therefore holds.
