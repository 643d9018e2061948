==========================
Holyhead-SWA Design Review
==========================

The plan was reviewed twice before design work, by reviewers who had no part in it and who were given only
the requirements and the plan. The parts changed for closure were reviewed once more (section 3), and the
error clear of release 1.2 before its patch was written (section 4), and the plan of the engine in two rows
before its floorplan script was written (section 5).

1 First Review
==============

The first review worked concrete cases through ordinary operation, through limits, errors and mode changes,
and through the budgets. Its findings and the fixes that followed are listed below. Coverage names the
testbench run, RTL assertion or layout check that shows each fix. "Passing" means that every named run passes
on the RTL of the current commit, with the RTL assertions active in the four-state runs. An item stays planned
until its check has passed.

+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| ID  | Failing case                                   | Severity | Fix, or reason for none                        | Coverage                       |
+=====+================================================+==========+================================================+================================+
| R1  | Ten upright SRAMs in five facing pairs with    | serious  | Only the eight ring SRAMs form the row         | Passing: the floorplan check   |
|     | 12 um pin channels need 227 um, against a west |          | (182 um). The sink pair sits in the south band | script in CI, on the first     |
|     | region of 205 um, before any logic zone. The   |          | next to the logic zone. The outline follows    | placed engine.                 |
|     | 128x64 SRAM is 21.6 um tall, not 84 um.        |          | from length = 5H and is redone after the first |                                |
|     |                                                |          | synthesis.                                     |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| R2  | At line rate the query beats of block b + 2    | serious  | The ingress holds a query beat while the       | Passing: run +test=ahead       |
|     | arrive while the next-block buffers still hold |          | buffers hold an unstarted block, a K or V beat | +seed=1, and the RTL assertion |
|     | block b + 1, and are lost. A host that runs    |          | whose slot is not free, and a beat for a full  | that no ring slot is written   |
|     | ahead at p0 = 1000 writes key 1137 into slot   |          | write buffer. The slot rule and the packet     | while a block that needs it    |
|     | 113 over key 881, which block 1008 still       |          | order are fixed, and the specification shows   | may read it.                   |
|     | needs.                                         |          | that the stalls cannot deadlock.               |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| R3  | At p0 = 0 the sequencer issued all 16 sinks,   | serious  | A block issues the sinks 0 to min(15, p0 + 7). | Passing: run +test=early.      |
|     | but keys 8 to 15 arrive only with block 1, so  |          |                                                |                                |
|     | a sequence of 8 positions never completes.     |          |                                                |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| R4  | At p0 = 200 row 0's window is keys 73 to 200,  | minor    | Row r masks key k when k > p0 + r, or when     | Passing: runs +test=early and  |
|     | and masking every key before the window masked |          | 16 <= k < p0 + r - W + 1.                      | +test=window.                  |
|     | the sinks in every row.                        |          |                                                |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| R5  | Key n's value chunk 7 is in the feed register  | minor    | The lane copies load with value chunk 0 and    | Passing: run +test=maxrise,    |
|     | in the cycle in which key n + 1's weight and   |          | hold for one key period.                       | and the RTL assertion that     |
|     | shift were loaded into the lane copies. If key |          |                                                | each lane's copy changes only  |
|     | n + 1 raises the max, group 7 of key n is      |          |                                                | with value chunk 0.            |
|     | shifted and weighted with key n + 1's values.  |          |                                                |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| R6  | With scan flip-flops in the reset              | serious  | The reset synchronizers are two non-scan       | Passing: runs                  |
|     | synchronizer, s_axis_tready falls two or three |          | flip-flops with asynchronous clear, and the    | +test=reset_core,              |
|     | edges after rst_n, so beats are taken and then |          | handshake outputs are gated by the reset       | +test=reset_apb and            |
|     | lost, and m_axis_tvalid stays high into reset. |          | register (see S3).                             | +test=reset_both.              |
|     | A whole APB write can complete in that time.   |          |                                                |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| R7  | WINDOW is written, then the core alone is      | serious  | After its reset the core fetches the           | Passing: run +test=reset_core. |
|     | reset. The core copy returns to its default    |          | configuration and holds s_axis_tready low      |                                |
|     | while the register still reads the written     |          | until it is loaded.                            |                                |
|     | value, and the next sequence runs on the       |          |                                                |                                |
|     | default.                                       |          |                                                |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| R8  | Tile 7's clock pin is about 640 um from the    | serious  | Budgets of 270 ps from root to tile pin,       | Passing: the clock latency and |
|     | root, about 285 ps of M6 trunk at SS. With     |          | 300 ps from tile pin to flip-flop and 60 ps of | skew script on the flat routed |
|     | 350 ps inside the tile, root to flip-flop is   |          | tile skew at SS, tile pins within 20 ps at SS  | design at SS and FF.           |
|     | 635 ps against 600. A pin spread of 20 ps and  |          | and FF, and western branches padded with wire  |                                |
|     | a tile skew of 80 ps use the whole 100 ps, and |          | as well as cells.                              |                                |
|     | cell padding speeds up at FF while wire does   |          |                                                |                                |
|     | not.                                           |          |                                                |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| R9  | As an estimate, the SRAM power budgets alone   | minor    | Bumps at a pitch of at most 40 um, each        | Passing: the engine's IR-drop  |
|     | are 36 mW over about 26,600 um2 (1.35 W/mm2).  |          | modelled as source points along the M9 straps  | sign-off.                      |
|     | Scaled from a drop of 2.7% at 1.6 W/mm2 with   |          | under its pad, with the pitch stated in the    |                                |
|     | one source point per bump, the engine drops    |          | run record.                                    |                                |
|     | about 2.3%, over its 1.8% share.               |          |                                                |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| R10 | The cells figures of 52,000 and 30,000 were    | rejected | No fix. They are the planned size setting,     | None needed.                   |
|     | read as the largest synthesized counts         |          | twice each estimate, and the size check allows |                                |
|     | allowed.                                       |          | 1.5 times that. The specification states this  |                                |
|     |                                                |          | and the rule that sets LANES.                  |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+

2 Second Review
===============

The cases of the second review concern the start of a sequence, resets, the sink memories and the
configuration crossing. They and their fixes are listed below.

+----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| ID | Failing case                                   | Severity | Fix, or reason for none                        | Coverage                       |
+====+================================================+==========+================================================+================================+
| S1 | A sequence of 256 positions ends with block    | serious  | A START packet (tuser 0). Once the previous    | Passing: run +test=sequences.  |
|    | p0 = 248, so the blocks that would free slots  |          | sequence's last block has issued, it restarts  |                                |
|    | 129 to 255 never run. A second sequence        |          | the position count and frees every slot and    |                                |
|    | restarts at key 0, fills the slots up to key   |          | written mark, those of the sinks included.     |                                |
|    | 128, then waits for slot 129 for good, and its |          |                                                |                                |
|    | block p0 = 128 hangs. Tracking written slots   |          |                                                |                                |
|    | instead lets it read the old keys.             |          |                                                |                                |
+----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| S2 | The core alone is reset after 10 of a block's  | serious  | After a core reset the ingress takes and drops | Passing: run +test=reset_core. |
|    | 32 query beats. The network interface still    |          | every beat until a START.                      |                                |
|    | offers beat 11, which the restarted ingress    |          |                                                |                                |
|    | takes as row 0 of a new block. Later K and V   |          |                                                |                                |
|    | beats are stored against restarted counts, and |          |                                                |                                |
|    | the results are wrong without an error.        |          |                                                |                                |
+----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| S3 | The synchronizer's output cleared at once and  | serious  | Each reset passes the synchronizer and then    | Passing: runs                  |
|    | gated s_axis_tready, m_axis_tvalid and pready  |          | two clocked stages, the second of which is the | +test=reset_core,              |
|    | directly. A reset pin that falls just before   |          | reset register that drives both the logic and  | +test=reset_apb and            |
|    | an edge changes these outputs inside the setup |          | the handshake gates, so the outputs change     | +test=reset_both, and the      |
|    | window of running neighbours, which can see a  |          | only after clock edges, and never while its    | crossings check of sign-off.   |
|    | transfer as both taken and not taken.          |          | input is settling. The minimum length covers   |                                |
|    |                                                |          | the delay.                                     |                                |
+----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| S4 | A beat fills two sink words, and a sink memory | serious  | Each sink memory has a one-beat buffer that    | Passing: runs +test=early and  |
|    | is read on eight consecutive cycles per sink   |          | writes its two words in cycles without a read, | +test=ahead +seed=1.           |
|    | key. While block p0 = 0 reads the sinks, later |          | and s_axis_tready is low for a sink beat while |                                |
|    | sink K beats arrive one per cycle and find no  |          | that buffer is full.                           |                                |
|    | write cycle. No stall condition covered the    |          |                                                |                                |
|    | sinks, so sink data was lost.                  |          |                                                |                                |
+----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| S5 | The host writes WINDOW, sees pready and starts | serious  | STATUS.cfg_pending is set by a WINDOW write    | Passing: run                   |
|    | the stream. If the first beat is taken before  |          | and cleared when the core holds the value. The | +test=config_race.             |
|    | the value has crossed to the core, the core    |          | host waits for it before START, and the core   |                                |
|    | keeps the old value for the whole stream while |          | takes its active copy only at START.           |                                |
|    | the register reads the new one. The outcome    |          |                                                |                                |
|    | depends on the phase of the two clocks.        |          |                                                |                                |
+----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+

3 Closure Review
================

The outline at RTL freeze, the turn registers, the chain order and the neighbour hold budget were reviewed
on paper before the closure layout was signed off, by a reviewer who was given only the requirements and
the specification. The findings and what followed are listed below. Coverage names the check that shows
each fix. The closure runs are recorded in Run 4: Closure of Both Levels at RTL Freeze.

+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| ID  | Finding                                        | Severity | Fix, or reason for none                        | Coverage                       |
+=====+================================================+==========+================================================+================================+
| C1  | Section 14 still made every flip-flop but the  | fault    | Section 14 names the turn registers as plain   | Passing: the floorplan check   |
|     | synchronizers a scan flip-flop, so the turn    |          | flip-flops outside chain 8. The scan swap      | and check-scan, which follow   |
|     | registers would be swapped and stitched into   |          | leaves them out, and each tile chain is one    | each tile chain through its    |
|     | chain 8.                                       |          | bit longer.                                    | turn register.                 |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| C2  | The targets apply to the routed database, but  | fault    | Section 11.3 gives the placement bands (tile   | Passing: the floorplan check   |
|     | CI holds the placed design to them, where the  |          | five points, west region three) and keeps one  | in CI and check-targets.       |
|     | tile reads about 54%.                          |          | point for the routed database.                 |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| C3  | The 8% tile growth read as a projection, and   | risk     | Section 11.3 states the estimate and the       | Passing: check-targets, tile   |
|     | a band of one point leaves 6.5% to 10.2%.      |          | measured 9.4%, which gave 58.56% routed.       | 58.56% routed.                 |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| C4  | The hold budget gave no reference point and    | risk     | Section 8 counts the budgets from the tile's   | Passing: check-flat-timing     |
|     | no corner, and the 54 ps came from the old     |          | mean register arrival at every corner with the | (hold at SS, TT, FF) and the   |
|     | tile.                                          |          | derates. The joined paths are measured flat.   | tile's sign-off slack.         |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| C5  | The top's feed paths into tile 0 had no budget | risk     | The engine times them through the tile model,  | Passing: the engine's sign-off |
|     | of their own.                                  |          | which carries the budget, and repairs them.    | slack, and the growth in       |
|     |                                                |          | The top's 38.5% growth was measured with the   | section 11.3.                  |
|     |                                                |          | new budget.                                    |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| C6  | The turn registers' clock must fit a window    | risk     | None in the design. Sign-off times the paths   | Passing: the engine's sign-off |
|     | at SS and FF, and six buffers match the tile's |          | into and out of them at SS and FF in both      | slack and check-flat-timing.   |
|     | tree at SS only.                               |          | modes, and the flat check at three corners.    |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| C7  | The pin-to-register budget fell from 300 to    | risk     | Section 12 quotes the measured 232.6 ps and    | Passing: check-targets.        |
|     | 240 ps with no measured figure.                |          | 328.6 ps at SS.                                |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| C8  | Section 13 gave rails in the west region only, | none     | The text was wrong. The rails follow every row | Passing: the sign-off grid     |
|     | which would leave the east margin unpowered.   |          | outside the macros, channels and east margin   | check.                         |
|     |                                                |          | included, and section 13 now says so.          |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| C9  | Sections 11.3 and 14 gave two different chain  | editorial| Section 11.3 defines a branch and refers to    | Not a check.                   |
|     | orders.                                        |          | the one rule in section 14.                    |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| C10 | Section 12 placed tile 7's clock pin at 640 um | editorial| Updated to about 660 um, with one chain of six | Not a check.                   |
|     | and left the buffer count unclear.             |          | buffers shared by the eight registers.         |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| C11 | The die-area goals were not derived, and the   | editorial| Section 11.3 derives the goals and says that   | Not a check.                   |
|     | top's cells in the channels were not placed.   |          | the channels' cells are not counted.           |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+

4 Error Clear Review
====================

The change of release 1.2, which lets a STATUS write clear protocol_error (Interface Specification, section
4.5, and Engine Specification, section 3.3), was reviewed before its RTL patch was written, by a reviewer
who was given only the requirements, the two specifications and the change. The review worked the crossing
and reset cases edge by edge, with clk at 888.9 ps, pclk at 5 ns and each crossing bounded to one clk
period. It found no lost clear, no lost error, no deadlock and no unknown value after a reset, and that the
minimum reset lengths still cover the handshake. Its findings were all in the figures and rules of the text,
and are listed below. Coverage names the bench test or RTL assertion that shows each one.

+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| ID  | Finding                                        | Severity | Fix, or reason for none                        | Coverage                       |
+=====+================================================+==========+================================================+================================+
| E1  | The clear was said to land at the third or     | minor    | Section 4.5 counts from P0: the third to fifth | Passing: part clear_race of    |
|     | fourth clk edge after clear_req rises. With    |          | clk edge after P0, within 4.5 ns.              | run config_race, which sweeps a|
|     | the crossing's delay and a late capture it can |          |                                                | stray beat over the landing.   |
|     | land at the fifth clk edge after P0.           |          |                                                |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| E2  | The host rule (a 1 read at P6 or later is a    | minor    | Section 4.5 gives the bounds of a clear that   | Passing: part clear_queued of  |
|     | new error) fails when the clear waited behind  |          | waits (sent by P10 of the clear ahead, shown   | run config_race.               |
|     | another, and no figure was given for a waiting |          | from P16) and states the rule for clears       |                                |
|     | clear.                                         |          | written ten pclk cycles apart.                 |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| E3  | A clear written in the last cycles of a core   | minor    | Section 7 and Engine 3.3 give the rule: the    | Passing: part reset_clear_core |
|     | reset lands after the first cycle that follows |          | clear lands at the later of the edge after the | (a clear at each pclk edge     |
|     | it, so it can remove an error raised right     |          | reset and its own landing edge, and clears any | from 10 before the reset to 4  |
|     | after the reset, against the text. The core    |          | error raised before it lands. The core acts on | after it).                     |
|     | acts on a level, not on an edge.               |          | the level clear_sync high with clear_ack low.  |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| E4  | After a core reset, a stale acknowledge can    | minor    | Section 4.5 allows ten pclk cycles of extra    | Passing: part reset_clear_core.|
|     | delay the next clear by one handshake.         |          | latency for a clear written in the ten pclk    |                                |
|     |                                                |          | cycles after a core reset.                     |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| E5  | The APB reset row left open whether a clear    | minor    | Section 7 states it: a clear whose clear_req   | Passing: parts reset_clear_apb |
|     | written before the reset lands.                |          | rose at or before the edge that sets apb_rst   | and reset_clear_both. A clear  |
|     |                                                |          | lands, and one still waiting is lost.          | still waiting at that edge is  |
|     |                                                |          |                                                | not reached by the bench.      |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| E6  | The meeting of a stream error and a landing    | minor    | Section 2.5 gives the error's latency from a   | Passing: assertions            |
|     | clear cannot be placed from the ports, because |          | taken beat. The RTL asserts the outcome of the | a_error_wins and a_clear_done, |
|     | the error's latency from a taken beat was not  |          | tie, and the bench sweeps the stray beat so    | in the part clear_race.        |
|     | given.                                         |          | that the tie occurs.                           |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| E7  | STATUS bits were said to follow the core two   | editorial| Section 4.3 gives up to three pclk cycles and  | Not a check.                   |
|     | to three pclk cycles late, and the worst case  |          | one clk period.                                |                                |
|     | is 3.17 cycles.                                |          |                                                |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+

5 Review of the Engine in Two Rows
==================================

The plan of the engine in two rows (Holyhead-SWA Engine Specification, section 18) was reviewed before its
floorplan script was written, from the requirements, the released specification, the tile's abstract and
the plan alone. The review found two serious and two minor faults, listed below, and checked the outline,
the west region's area, the track count of the east margin, rail parity and neighbour hold in the reversed
row.

+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| ID  | Finding                                        | Severity | Fix, or reason for none                        | Coverage                       |
+=====+================================================+==========+================================================+================================+
| F1  | With the north row in FS and a central channel | serious  | The north row keeps orientation N on a channel | Passing: the fold's floorplan  |
|     | of 24 rows, every M4 pin of tiles 0 to 3 lands |          | of a multiple of eight rows, and the south row | check tests every pin of every |
|     | half a track off, and in FN the clk pin lands  |          | in FN stands 0.216 um east of the 0.432 um     | tile against its layer's       |
|     | half an M5 track off for any x origin on the   |          | grid (Engine Specification, section 18.3).     | tracks (run 19, 766 pins in    |
|     | 0.432 um grid. The router allows no off-track  |          |                                                | each tile on track), and a     |
|     | pin access.                                    |          |                                                | planted shift of one south     |
|     |                                                |          |                                                | tile fails it.                 |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| F2  | With FS over FN, a U-turn net runs about 285   | serious  | N over FN makes each U-turn net one row pitch  | Passing: the repair's          |
|     | um (44 to 49 fF), beyond the tile's 320 ps     |          | and its stubs (about 155 um). The routed       | violation report after the fix |
|     | transition limit at SS, and no room was left   |          | layout still left 22 nets over 320 ps after    | and sign-off electrical; the   |
|     | for repeaters.                                 |          | detours (run 19, trial A), so the repair after | fold's targets check gives the |
|     |                                                |          | routing buffers the U-turn nets in the east    | worst U-turn slew against 320  |
|     |                                                |          | margin (section 18.4).                         | ps and the models' largest     |
|     |                                                |          |                                                | slew index.                    |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| F3  | A SYMMETRY line in the tile's view generator   | minor    | The router and the sign-off command accepted   | Passing: sign-off macros,      |
|     | would change the released abstract or fail its |          | the mirrored tiles without the line, so the    | placement, routing and lvs of  |
|     | rebuilt check.                                 |          | fold reads the released abstract as it is and  | engine_fold (run 20), and the  |
|     |                                                |          | the view generator is unchanged. The GDS merge | tile's rebuilt check.          |
|     |                                                |          | had lost the abstract by a relative path and   |                                |
|     |                                                |          | placed the FN tiles one tile width west; it    |                                |
|     |                                                |          | now reads every LEF by its absolute path (run  |                                |
|     |                                                |          | 19, trial D).                                  |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| F4  | A clk pin at the central channel's height on   | minor    | clk, resets, APB and scan stay on the west     | Passing: the fold's floorplan  |
|     | the west edge meets a ring bank, and the root  |          | edge below the ring SRAMs, and the tree runs   | check of the pin order and     |
|     | would cross about 109 um of macro before its   |          | up the logic zone.                             | edges (clk at y = 21.9 um,     |
|     | first buffer.                                  |          |                                                | ring SRAMs from y = 101.52     |
|     |                                                |          |                                                | um).                           |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+

6 Review of the Spare-Cell Base
===============================

The plan of the spare-cell base and the metal-only change (Holyhead-SWA Engine Specification, section 19)
was reviewed before any of its scripts was written, from the requirements, the released specification and
interface (APB registers, resets, scan), the all-layer ECO of release 1.2, the sign-off command's frozen and
structure checks and the plan. The review found three serious and two minor faults, listed below. It
checked revision 2's register timing, the CAPS value, the frozen rules of a metal-only change, the pool's
room in the utilization band, the APB port budgets and the length of the release run, and found them sound.

+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| ID  | Finding                                        | Severity | Fix, or reason for none                        | Coverage                       |
+=====+================================================+==========+================================================+================================+
| M1  | Allow entries that name the spares match no    | serious  | No entry is listed for the pool. Its inputs    | Passing: the structure check   |
|     | finding of the structure check, because a tied |          | are tied through tie cells and its outputs     | of engine_spare and            |
|     | input is driven and an open output has no net, |          | stay open (section 19.6). An entry is added    | engine_metal (runs 22 and 23), |
|     | and an entry that matches nothing fails.       |          | only for a finding that the check reports.     | with no entry beyond the ECO   |
|     |                                                |          |                                                | engine's.                      |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| M2  | Tied spare scan flip-flops on no chain fail    | serious  | Spare flip-flops are clocked from the leaf net | Passing: check-scan of check-  |
|     | the scan check, and a taken one would need its |          | of their nearest registers' clock and stitched | own-spare and check-own-metal  |
|     | clock and scan link made in metal, with a new  |          | into chain 9 (cluster 1) or chain 8, with only | (runs 22 and 23), and the pool |
|     | shift hold path that no buffer may repair.     |          | the data input tied (section 19.6).            | check's item on clocked and    |
|     |                                                |          |                                                | chained spares.                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| M3  | Synthesis with the full library maps revision  | serious  | The metal stage synthesizes the changed cones  | Passing: the content check     |
|     | 2's cones onto about 50 functions that a pool  |          | onto the pool's masters alone, and the pool's  | rebuilds the cluster content   |
|     | of about ten cannot stand in for.              |          | mix comes from the same restricted synthesis   | from that synthesis, and the   |
|     |                                                |          | of release 1.2's cone (sections 19.3 and       | metal stage maps all 78 cone   |
|     |                                                |          | 19.8).                                         | gates onto spares (runs 22 and |
|     |                                                |          |                                                | 23).                           |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| M4  | No cluster can reach the eight turn registers  | minor    | The reach is taken over the top's registers in | Passing: the pool check names  |
|     | in the east margin, so a reach over all the    |          | the west region, and the turn registers are    | the eight turn registers with  |
|     | top's registers reads over 464 um at any       |          | named as chain elements outside it (section    | that reason and holds the      |
|     | pitch.                                         |          | 19.4).                                         | reach within 45 um (37.3 um).  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| M5  | The ECO engine's bench already has twelve      | minor    | Revision 2's cases go into the existing runs:  | Passing: the bench check of    |
|     | runs, the sign-off command's limit, so new     |          | the register cases with the register vectors,  | engine_metal, twelve runs in   |
|     | runs for revision 2 fail the design check.     |          | the reset cases into the APB and core reset    | 8.6 s of the 40 s bound (runs  |
|     |                                                |          | runs (Engine Testbench).                       | 22 and 23).                    |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+

7 Review of the Derivative with 256x256 Ring SRAMs
==================================================

The plan of engine_wide (Holyhead-SWA Engine Specification, section 20) was reviewed before its RTL was
changed, from the requirements, the released specification and interface, the ring controller, the ingress,
the floorplan script, the locked engine limits and the kit's 256x256 and 256x128 views. The review found one
serious and four minor faults, listed below. It checked the macro area, the pins on the macro's M4 tracks,
the nets that leave a pair's channel, the second beat's wait, the feed schedule, the value gap, the 1,208-cycle
block, the ring budget of 32 mW, the outline under the die-area goal and the length of chain 8, and found
them sound.

+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| ID  | Finding                                        | Severity | Fix, or reason for none                        | Coverage                       |
+=====+================================================+==========+================================================+================================+
| W1  | A START after beats 0 to 2 of a ring packet    | serious  | A held beat is never a pending write, and a    | Passing: the bench's cut       |
|     | leaves a lone beat in the ring's one-beat      |          | taken START empties the buffer as a core       | sequences after beats 0, 1 and |
|     | buffer. Counted as busy it holds START until   |          | reset does. The ring controller takes the      | 2 of ring KEY and VALUE        |
|     | rst_n, and kept without being counted it       |          | sequence start (sections 6.5, 6.6 and 20.3).   | packets (Engine Testbench,     |
|     | blocks or pairs with the next sequence's beat  |          |                                                | section 7), and the planted    |
|     | 0. The bench's cut sequence stops inside a     |          |                                                | faults wide_start_keeps_beat   |
|     | QUERY packet and misses it.                    |          |                                                | and wide_held_beat_busy.       |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| W2  | The strip's floorplan spreads the north and    | minor    | The derivative takes every pin's place from    | Passing: the frozen pins and   |
|     | south pins over spans taken from the ring row  |          | the strip's floorplan and keeps the sink       | pin_order items of             |
|     | and places the sinks from the ring macro's     |          | pair's place, and its floorplan check holds    | engine_wide's sign-off, and    |
|     | width, so a narrower row moves all of them and |          | each pair to its own channel (section 20.6).   | the floorplan check of         |
|     | fails the frozen pins. The check also holds    |          |                                                | check-own-wide.                |
|     | the sinks to the ring channel's width.         |          |                                                |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| W3  | The views charge the same energy on every      | minor    | The read plan is chosen on area and on the     | Stated in section 20.4; the    |
|     | clock edge whatever ce_in does, so no power    |          | read path, and the specification says that     | power runs report the SRAMs as |
|     | run can show a saving from fewer reads.        |          | the views give no access energy (sections 20.2 | a group of estimates.          |
|     |                                                |          | and 20.4).                                     |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| W4  | The plan quoted the fold's 560 ps from the     | minor    | The strip's budgets stand: 580 ps at SS under  | check-targets of               |
|     | root to any flip-flop as the strip's budget.   |          | the 600 ps limit (section 20.7).               | check-own-wide.                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| W5  | The plan's area and row figures were off: 128  | minor    | Corrected in section 20.5 (about 51.8% and     | The utilization of             |
|     | flip-flops in one ring are 0.22 points of the  |          | 52.3%) and section 20.6 (181.872 um against    | check-targets and the floorplan|
|     | west region, not 0.43, and the released row is |          | 183.6 um).                                     | check of check-own-wide.       |
|     | 183.6 um.                                      |          |                                                |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+

8 Review of the Area-Recovered Tile and Engine
==============================================

The plan of tile_compact and engine_compact (Holyhead-SWA Engine Specification, section 21) was reviewed
before it was filed, from the requirements, the released specification and run records, the floorplan scripts,
the sign-off command's levels and frozen checks and the locked limits. That review found four serious faults
and one minor, listed below. It checked the tile width of 50.112 um on the 0.432 um grid, the outline of
672.192 x 131.76 um, the tile's supply straps clear of clk and scan_en, the pins and clock root in the west
region, the frozen check on a shorter die, the clock budgets with a shorter trunk, neighbour hold across the
6.048 um channels and the taps within 25 um, and found them sound. The trials and runs that followed are
recorded in Run 27: Area-Recovered Tile and Engine.

+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| ID  | Finding                                        | Severity | Fix, or reason for none                        | Coverage                       |
+=====+================================================+==========+================================================+================================+
| A1  | The area goals of 6,603 um2 and 88,600 um2     | serious  | None to the goals, which are the aim of the    | Section 21.4 gives the         |
|     | admit one tile width, 50.112 um, and the       |          | work and were set before any candidate was     | arithmetic. The die-area and   |
|     | engine built from it. In the band of 58%       |          | studied. Candidates worth at least 170.6 um2   | utilization checks of the      |
|     | within one point that core holds at most       |          | had to be shown before any was built (section  | sign-off runs of tile_compact  |
|     | 3,895.6 um2 of routed cells, 170.6 um2 (4.2%)  |          | 21.3). A goal that three well-founded attempts | and engine_compact.            |
|     | less than the released tile. A saving of 150   |          | miss stays pending with the best legal         |                                |
|     | um2 leaves the tile at 59.3%, out of band, and |          | outline.                                       |                                |
|     | the next column (50.544 um) misses both goals. |          |                                                |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| A2  | The released tile's recorded power of 10.2945  | serious  | The goals are the recorded 10.2945 and 148.267 | The power checks of both sign- |
|     | mW is over a goal of 10.29 mW, so a tile of    |          | mW. Run 27 gives the top's own power (power_mw | off runs. Run 27 finds the top |
|     | equal power fails. The engine's figure adds    |          | less macro_power_mw) of engine_wide and        | 0.066 mW above engine_wide's   |
|     | the top's own power to eight times the tile    |          | engine_compact side by side, and a rise is a   | (10.705 against 10.639 mW at   |
|     | run's (148.267 = 65.911 + 8 x 10.2945 mW), so  |          | fault (section 21.5).                          | TT), traces it to slew repair  |
|     | a tile 0.3 mW lower hides a rise of 2.4 mW in  |          |                                                | after global routing, and      |
|     | the top.                                       |          |                                                | leaves it open.                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| A3  | The level lookup takes a complete run before a | serious  | The tile macro of each engine configuration    | Passing: with the tile's TT    |
|     | partial one, whatever its date, so the power   |          | takes its report from the variable             | sign-off run present,          |
|     | run of an engine at SS or FF used the tile's   |          | tile_report, which defaults to the tile's own  | engine_wide's FF power run     |
|     | TT sign-off run unless that folder was         |          | sign-off run. Every power target passes the    | gave 176.37 mW, the recorded   |
|     | removed. Left in place, it puts engine_wide at |          | tile report of its corner, and no target       | figure, and engine_compact's   |
|     | about 151.3 mW at FF against 176.37 mW, and    |          | removes the folder of another run.             | counted each tile at its FF    |
|     | the VSS drop at u_tile_7 is judged on 23% less |          |                                                | run's 11.49 mW (Run 27). make  |
|     | tile current while every check passes.         |          |                                                | power-corners and power-       |
|     |                                                |          |                                                | corners-compact.               |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| A4  | In a release run a pending row fails the goals | serious  | make signoff runs every step, writes each      | Passing: the release 1.8 run   |
|     | check, so a missed compact goal gives SIGNOFF  |          | verdict to build/signoff/verdicts.txt and the  | (Run 28) ran unattended, with  |
|     | FAIL and make stops in that group. With        |          | time of each stage to stages.txt, and runs the | 60 runs and steps at status 0  |
|     | tile_compact beside the released tiles, no     |          | compact levels as the last group. It fails at  | and the wall time of each      |
|     | engine group, own check or planted fault would |          | the end if any step failed.                    | stage recorded.                |
|     | run, and the nine released levels would get no |          |                                                |                                |
|     | verdict.                                       |          |                                                |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| A5  | The baseline of 17,812 cells was the first     | minor    | Corrected in sections 21.2 and 21.6. The bump  | The IR checks of               |
|     | synthesis, not the frozen RTL's 17,883 or the  |          | sources were generated again for the new width | engine_compact at SS, TT and   |
|     | routed 17,532. At 672.192 um the last M9 strap |          | (scripts/bump_sources.py --width 672.192).     | FF (make                       |
|     | of each rail and the VDD bump column at 686.6  |          |                                                | power-corners-compact).        |
|     | um lie off the die, so the supply sources      |          |                                                |                                |
|     | change. The release run cannot start first,    |          |                                                |                                |
|     | because the new levels have no flow until they |          |                                                |                                |
|     | close.                                         |          |                                                |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+

Before the levels were built, the plan was reviewed once more by a reviewer who had no part in it and was
given only the requirements and section 21. That review found four serious and six minor faults, listed below.

+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| ID  | Finding                                        | Severity | Fix, or reason for none                        | Coverage                       |
+=====+================================================+==========+================================================+================================+
| P1  | No check compared the behaviour of             | serious  | A lockstep testbench (make                     | Passing: random and directed   |
|     | tile_compact with the released tile's,         |          | sim-compact-lockstep) runs the released tile   | runs of 4.0M and 1.0M cycles   |
|     | although C2 and C3 change the registers of the |          | and tile_compact side by side and compares     | in two states and of 2.0M and  |
|     | dot product and of every lane.                 |          | every output in every cycle.                   | 0.4M in four, with no mismatch |
|     |                                                |          |                                                | and all 65,536 code pairs on   |
|     |                                                |          |                                                | every lane (Run 27). Both      |
|     |                                                |          |                                                | planted faults of the patch    |
|     |                                                |          |                                                | (compact_lockstep_early_sign,  |
|     |                                                |          |                                                | compact_lockstep_stale_weight) |
|     |                                                |          |                                                | are caught by make             |
|     |                                                |          |                                                | fault-compact-lockstep and by  |
|     |                                                |          |                                                | the faults check of            |
|     |                                                |          |                                                | engine_compact's sign-off. The |
|     |                                                |          |                                                | locked bench passes on         |
|     |                                                |          |                                                | engine_compact.                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| P2  | Freeing the small-drive cells (``*xp*`` and    | serious  | The cells are freed for tile_compact alone, by | Passing: the drc and lvs       |
|     | ``*x1p*``) needs the reason that the platform  |          | a synthesis setting of that level. The kit has | checks of tile_compact's       |
|     | bars them, their libraries at every corner,    |          | them in its libraries at every corner.         | sign-off. Its timing at SS and |
|     | the SLVT share and DRC, and the plan gave none |          |                                                | FF with those libraries and    |
|     | of these.                                      |          |                                                | its SLVT share check cover the |
|     |                                                |          |                                                | rest.                          |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| P3  | The candidates were judged on area alone, and  | serious  | Run 27 gives the timing and power of each      | The trial table of Run 27.     |
|     | the trial table gave no timing, so a trial     |          | trial. As the flow reports them, T1 (C1 alone) |                                |
|     | that loses slack looks as good as one that     |          | has +19.3 ps of setup slack at SS and +8.1 ps  |                                |
|     | does not.                                      |          | of hold slack at FF, and T2 (C1 to C3) +30.7   |                                |
|     |                                                |          | ps and +8.5 ps.                                |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| P4  | C2 puts 18 nets of fan-out 8 (held_weight and  | serious  | None to the plan. The slack of those paths is  | make compact-held-paths (Run   |
|     | held_shift) on paths whose slack the plan does |          | taken from the layout.                         | 27): the worst setup slack at  |
|     | not show.                                      |          |                                                | SS through the 18 registers is |
|     |                                                |          |                                                | +67.3 ps against the tile's    |
|     |                                                |          |                                                | +42.9 ps, and repair put 51    |
|     |                                                |          |                                                | buffers behind them (the       |
|     |                                                |          |                                                | released tile's 144 copies:    |
|     |                                                |          |                                                | +95.3 ps, 12 buffers).         |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| P5  | The case for C3 was thin. Nothing showed that  | minor    | None to the design. The lockstep testbench     | The lockstep testbench covers  |
|     | moving the shift into the part-sum cycle gives |          | compares the two tiles.                        | all 65,536 code pairs on every |
|     | the released result for every pair of codes.   |          |                                                | lane (Run 27).                 |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| P6  | The power of the candidates was given only as  | minor    | None before the layout. The sign-off runs give | tile_compact's sign-off power  |
|     | a direction, with no figure against the goals. |          | the figures.                                   | is 8.8194 mW at TT against the |
|     |                                                |          |                                                | goal of 10.2945 mW.            |
|     |                                                |          |                                                | engine_compact's comes from    |
|     |                                                |          |                                                | its own sign-off run.          |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| P7  | The plan gave no IR figure for the shorter     | minor    | The bump sources are generated for 672.192 um  | IR at SS, TT and FF by make    |
|     | engine and no bump map for its width.          |          | (section 21.6), and the hand-off names the     | power-corners-compact. The     |
|     |                                                |          | bump map.                                      | bump map is in the             |
|     |                                                |          |                                                | Holyhead-SWA Engine            |
|     |                                                |          |                                                | Integration Notes (VDD columns |
|     |                                                |          |                                                | at x = 6.6 to 646.6 um, VSS at |
|     |                                                |          |                                                | 24 to 664 um, 40 um pitch).    |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| P8  | The clock budgets and the tile models came     | minor    | Both are measured again on the new levels.     | make check-own-compact: the    |
|     | from the released levels, and both change with |          |                                                | floorplan checks of both       |
|     | a narrower tile and a shorter trunk.           |          |                                                | levels, the targets and the    |
|     |                                                |          |                                                | flat timing of the models.     |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| P9  | The hold-buffer counts disagree. C4 has 261    | minor    | C6 counted the hold buffers of 13 scan inputs  | Not a check.                   |
|     | input buffers that drive only a hold buffer,   |          | with the scan links. Section 21.3 now says so. |                                |
|     | and C6 has 248 hold buffers on neighbour and   |          |                                                |                                |
|     | port inputs.                                   |          |                                                |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| P10 | The released core is 6,944.28 um2 (52.704 x    | minor    | Section 21.2 gives the core area. The taps     | Not a check.                   |
|     | 131.76 um), the taps were read as 0.61 points  |          | take 42.75 um2, which the table rounds to      |                                |
|     | of it rather than 0.62, and the 107 um2 of C1  |          | 42.7, so 0.62 points stands. Section 21.3      |                                |
|     | was given without its derivation.              |          | gives the 107 um2 as the released tile at the  |                                |
|     |                                                |          | clock tree (4,041.7 um2) less trial T1         |                                |
|     |                                                |          | (3,934.6 um2).                                 |                                |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
