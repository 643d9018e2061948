=============================================
Run 10: Error Clear ECO on the Frozen Engine
=============================================

1 Purpose
=========

Release 1.2 lets software clear the sticky STATUS.protocol_error with a STATUS write (Holyhead-SWA Interface
Specification, section 4.5). The clear crosses from pclk to clk by a four-phase handshake (Holyhead-SWA
Engine Specification, section 3.3). The engine was placed, routed and signed off in release 1.1, so the
change is made as an ECO on the frozen engine's final database. The RTL, testbench and scripts of release
1.1 stay as they are, and make rebuilds the frozen databases from them. Run 10 built the ECO stage and judged
its result with the ECO's own sign-off configuration. It was made in the working folder, on the databases of
a build of commit 708ae38.

2 The Change
============

eco/rtl.patch changes three files of the engine. The APB registers stop answering pslverr to a STATUS write,
raise clear_req for a write with pwdata[3] = 1, and hold one further clear in clear_again. The ingress
synchronizes clear_req, acknowledges it with clear_ack, and clears protocol_error unless a stream error sets
it at the same edge. Synthesis of the patched RTL gave the registers below, matched by name with the frozen
database (register names keep their synthesis suffix, which the match drops).

======================================  =====  =======  ==========================================
Register                                Clock  Kind     Note
======================================  =====  =======  ==========================================
u_ingress.protocol_error                clk    changed  new next state with the clear
u_apb_regs.pslverr_reg                  pclk   changed  no error for a STATUS write
u_ingress.clear_ack                     clk    new      scan flip-flop
u_ingress.u_clear_sync.u_stage1         clk    new      first synchronizer stage, plain flip-flop
u_ingress.u_clear_sync.u_stage2         clk    new      scan flip-flop
u_apb_regs.clear_req                    pclk   new      scan flip-flop
u_apb_regs.clear_again                  pclk   new      scan flip-flop
u_apb_regs.u_clear_ack_sync.u_stage1    pclk   new      first synchronizer stage, plain flip-flop
u_apb_regs.u_clear_ack_sync.u_stage2    pclk   new      scan flip-flop
======================================  =====  =======  ==========================================

3 The ECO Stage
===============

The frozen engine has no spare cells, so the change is an all-layer ECO and not a metal-only one: new cells
are placed in the base layers, in the gaps that the fill left. make final-eco runs the steps below, each
from the last, with its own database in build/eco.

1. The patched RTL is synthesized as the engine is (build/eco/1_synth.v).
2. flow/eco_cones.py takes the fan-in cone of each register of eco/registers.txt from that netlist, back to
   register outputs, ports and macro pins, which keep their names in the frozen database. The cones hold 100
   gates.
3. flow/engine/eco_change.tcl opens the frozen final database and its SPEF, removes the fill, and creates
   the new registers (scan twins, apart from the synchronizers' first stages) and the cone gates. It
   connects each cone to the frozen nets at its stop points, moves each changed register's D pin to its new
   cone, and sweeps the gates that then drive nothing (6 gates of the old next state of protocol_error and
   pslverr_reg).
4. Each new cell starts at the mean of the placed pins on its nets. Every cell of the frozen database is
   locked, and the legalizer places only the new ones.
5. Each new flip-flop takes the clock leaf net and the scan enable net of the nearest frozen flip-flop of its
   own clock, and is stitched into the chain of its clock after the nearest flip-flop whose output feeds a
   scan input directly. Chain 8 grows from 3,397 to 3,399 elements and chain 9 from 60 to 63.
6. The changed nets lose their wires and are routed again incrementally. Antenna repair is called if the
   check finds a violation (the kit has no antenna rules, so none is found). Fill goes back in, and the
   database is extracted.
7. The engine's own repair stage (flow/engine/eco.tcl) and final stage run on the result, as for the frozen
   engine. The repair stage found nothing to fix.

The stage prints its steps::

    eco cones: 9 registers (2 changed, 7 new), 100 cone cells, 100 stop points
    eco change: 107 cells added, 6 swept, 7 new flops, 2 changed
    eco scan: u_apb_regs.clear_req$_DFFE_PP_ between u_apb_regs.cfg_hold\[6\]$_DFFE_PP_ and u_apb_regs.cfg_req$_DFFE_PP_, clock net clknet_leaf_0_pclk
    5_eco_change: 107 new or moved cells, 230 nets to route again
    5_route routing: 0 router markers, 0 antenna violations
    5_eco violations on the routed database: setup SS 0, hold FF 0, hold SS 0, max_slew 0, max_capacitance 0, max_fanout 0

4 Bounds on the Change
======================

signoff/engine_eco.toml holds the engine's locked limits and a [frozen] table that compares the ECO engine
with the frozen engine's final DEF. It keeps ports, pins, pin order, outline and placement, and excepts only
the six swept gates. Its goals bound the change, each derived from the patched synthesis.

* cells_added. The cones hold 100 gates and 7 new registers (107 cells). Half as much again is left for
  repair buffers, so the bound is 160.
* cells_moved. Every frozen cell is locked while the new cells are placed, so the bound is 0.
* nets_rerouted. The cones and registers have 179 nets outside the clocks. The new flip-flops join five
  clock leaves and five scan links, and the old next-state nets and scan predecessors add seven more (196).
  Half as much again is left for repair and for wires of neighbours that the router moves, so the bound is
  294.

5 Results
=========

The figures of the sign-off command before (run 8, frozen engine) and after the ECO (run 10) are listed
below. Run 10's figures are those of its recording run, signoff run signoff/engine_eco.toml --record, with
every group but the DRC and LVS decks. A first run of the same stage passed those decks too.

=========================  ===============  ===============
Figure                     Frozen (run 8)   ECO (run 10)
=========================  ===============  ===============
Setup slack, SS            +25.7 ps         +25.6 ps
Hold slack, FF             +8.5 ps          +8.5 ps
Power, TT, workload        160.29 mW        160.30 mW
Cells of the top           22,496           22,597
Cell area of the top       3,200.0 um2      3,209.9 um2
Top utilization (check)    52.01%           52.05%
cells_added                n/a              107 (at most 160)
cells_removed              n/a              6
cells_resized              n/a              0
cells_moved                n/a              0 (at most 0)
nets_rerouted              n/a              241 (at most 294)
=========================  ===============  ===============

The worst setup and hold paths are those of the frozen engine. The equivalence check proved all 3,481 registers of the ECO netlist against the patched synthesis,
and the RTL check proved the netlist against the patched RTL, with 138 of 14,874 points resting on random
cycles as in the frozen engine.

The hand-off views were built from the ECO database. Below its banner, the abstract equals the frozen
engine's. The models keep the same 306 pins and 501 arcs. The arcs that moved by more than 2 ps are those of
the APB port and the pclk domain, and the clock-to-output arcs of m_axis_tvalid and s_axis_tready (4.3 ps at
SS). They are listed in the Holyhead-SWA Engine Integration Notes, section 12.

6 Frozen Databases
==================

The ECO adds make targets, scripts and a configuration, but no shared script of flow/lib changed. The
frozen databases of this build are those of run 8: the final DEF, netlist and SPEF of both levels have the
same SHA-256 sums, and the GDS files differ only in their date records (a layout comparison found them
equal).

7 Not Checked
=============

* The ECO stage was run on one base. Its cone copy matches registers by name and does not prove that no
  other register changed; the equivalence and RTL checks of sign-off do.
* The legalizer's start positions and the nearest-leaf rule were not compared with other choices.

8 First Tries
=============

The first full sign-off run of the ECO engine failed on the bench only, as expected: the release bench
expects pslverr for a STATUS write. With the new bench parts added, the sign-off command refused 19 runs (it
allows twelve) and two references inside the design, so the parts were moved into four release runs and the
tie of a clear and an error was left to RTL assertions (Engine Testbench, section 5). The [frozen] check first
failed to read the frozen database, which the layout tool writes in a newer revision than the sign-off
command reads, so it starts from the frozen final DEF. In the first version of the stage the cone of the APB
side copied the gate that drives pready, which loaded the APB reset register and slowed pready and pslverr by
44 ps in the SS model. The cones now stop at port nets too, which moved pready by 21 ps and pslverr by 3 ps.
