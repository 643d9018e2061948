======================================================
Run 22: Spare-Cell Base and Metal-Only Change
======================================================

1 Purpose
=========

No released engine carried spare cells, so every change after tape-out had been an all-layer ECO. Run 22
built engine_spare, the ECO engine of release 1.2 with a pool of spare cells in free sites of its final
database, and engine_metal, revision 2 of the register file (Holyhead-SWA Interface Specification, section
4) made on that base in wires and vias alone. The pool and the stages are derived in the Holyhead-SWA Engine
Specification, section 19. Both levels were built in main's build folder from the ECO engine's databases of
an earlier build of the same sources, whose final DEF, netlist and SPEF equal release 1.5's, and judged with
their own sign-off configurations. The final figures come from the build of commit 2446a0e.

2 Pool
======

The ECO of release 1.2, synthesized onto the pool's 17 masters alone (make synth-pool, 20 s), gave cones of
146 gates for its nine registers, against 100 gates in the full library. The cluster content of section 19.3
follows from it, and make check-spare-content rebuilds it from that synthesis and finds it equal to the
committed file. A copy with one count changed fails the check (fault-spare-content).

The spare stage (flow/engine/spare.tcl) took about two minutes. Its lines were as follows.

::

    spare: 1288 cells in 8 clusters
    spare: 168 tie cells
    5_spare: 1456 new or moved cells, 260 nets to route again
    5_route routing: 0 router markers, 0 antenna violations
    5_eco violations on the routed database: setup SS 0, hold FF 0, hold SS 0, max_slew 0, ...
    5_eco: nothing to fix, the routed database is kept as it is

The legalizer moved only the spares and tie cells, so the repair stage found nothing to fix and the base has
no buffer of its own. The spare scan flip-flops joined chain 9 after u_apb_regs.u_clear_ack_sync.u_stage2 in
cluster 1 and chain 8 in the seven other clusters. The pool check (make check-spare-pool-spare) read the
final DEF as listed below.

=============================================  ==================================================
Item                                           engine_spare
=============================================  ==================================================
clusters, each with the content of 19.3        8 of 8
spare cells, tie cells                         1,288 and 168, 133.90 um2 in all
spare inputs floating, flip-flops off a chain  none
reach, every master                            37.3 um (bound 45 um), from u_apb_reset.u_sync.u_stage1
registers outside the reach                    the eight turn registers, named with their reason
nearest cluster to the APB registers           cluster 1, 8.6 um from their centre
nearest cluster to the sequencer               cluster 5, 18.7 um from its registers' centre
=============================================  ==================================================

A DEF with cluster 4 taken out fails the check on that cluster's content and on the reach (53.9 um),
fault-spare-cluster.

The pool's power at TT (make pool-power-spare, default activity on data nets) is listed below. The gates'
inputs sit on tie cells, so they only leak.

========  =====  =============  ==================
Group     Cells  Leakage (mW)   Internal and
                                switching (mW)
========  =====  =============  ==================
gates     1,232  0.000153       0
flops     56     0.000014       0.081957
ties      168    0              0
========  =====  =============  ==================

The spare flip-flops' clock power, 0.082 mW at TT, is the pool's main cost, and its leakage is 0.17 uW.

3 Revision 2 in Metal
=====================

Revision 2's bench keeps the ECO engine's twelve runs, with the new cases in config_race, reset_core and
reset_apb (Holyhead-SWA Engine Testbench, section 6). Its twelve runs took 8.6 s of RTL simulation in the
sign-off's bench check of engine_metal (rtl_simulation_s), against the bound of 40 s, and the ECO engine's
took 7.0 s in run 21.

The comparison of the ECO engine's synthesis with revision 2's, register by register, took 6 s and named
the registers below. The checker's verdict was "not equivalent", with no undecided or open point.

======================================  =====  =======  ==========================================
Register                                Clock  Kind     Change
======================================  =====  =======  ==========================================
u_apb_regs.prdata_reg[0], [1]           pclk   changed  ID's revision byte
u_apb_regs.prdata_reg[4]                pclk   changed  STATUS.apb_error
u_apb_regs.prdata_reg[7], [12], [22],   pclk   changed  CAPS at 0x010 (bits 12 and 27 were constant)
[27]
u_apb_regs.pslverr_reg                  pclk   changed  a CAPS write is refused
u_apb_regs.apb_error                    pclk   new      spare_1_SDFHx1_3
======================================  =====  =======  ==========================================

Revision 2 synthesized onto the pool's masters gave cones of 78 gates. The metal stage
(flow/engine/metal.tcl) took about two minutes and mapped every gate onto a free spare of its own master.

::

    metal change: 79 spares taken, 78 cone cells, 1 new and 8 changed registers, 8 nets opened
    5_metal: 161 nets to route again
    5_eco routing: 0 router markers, 0 antenna violations
    5_metal violations after the change: setup SS 0, hold FF 0, hold SS 0, max_slew 0, ...

The spares that it took are listed below by master and cluster, with the Manhattan distance from each
spare to the mean of the pins that its cone cell meets.

=========  =======  =====  ==================
Master     Cluster  Taken  Distance (um),
                           mean and largest
=========  =======  =====  ==================
OR2x2      1        38     25.2, 30.5
AND2x2     1        11     23.7, 26.5
NOR2x1     1        8      23.7, 27.1
INVx1      1        7      15.7, 18.9
AO21x1     1        4      24.6, 32.3
AO21x1     2        2      63.4, 63.5
NAND2x1    1        3      26.6, 27.3
AO22x1     1        2      21.8, 22.2
AOI21x1    1        2      20.3, 24.7
XNOR2x1    1        1      32.1
SDFHx1     1        1      15.9 (apb_error)
=========  =======  =====  ==================

Cluster 1 holds four AO21x1, and the cones need six, so two came from cluster 2, 36 um further east. The
spares left afterwards by the APB registers (cluster 1) and by the sequencer (cluster 5) are listed below.
Cluster 1 has no NAND2x1, AOI21x1 or AO21x1 left, so the next change there reaches cluster 2, and the reach
after revision 2 reads 73.3 um for those masters (make check-spare-pool-metal, reported and not judged).

==============  ===================================================================================
Cluster         Free spares after revision 2
==============  ===================================================================================
1 (APB)         INVx1 22, BUFx2 2, NOR2x1 5, AND2x2 18, OR2x2 6, OAI21x1 2, AOI22x1 2, OAI22x1 2,
                OA21x2 11, AO22x1 2, OA22x2 2, XOR2x1 3, XNOR2x1 1, SDFHx1 4, DFFHQNx1 2
5 (sequencer)   the whole content of section 19.3
==============  ===================================================================================

The 161 nets routed again are the cones' 78 new nets, 55 nets of the base that they meet at registers and
ports, 20 tie nets whose loads changed, and 8 nets left without a load: the old next state of prdata bits
0, 1, 4 and 7, the tie nets that held prdata bits 12 and 27 at 0, the old next state of pslverr_reg, and one
spare tie net. These keep their drivers and lose their wires.

The slack into the changed registers at SS and FF (make change-paths) is listed below, on the base and
after the change, in ps. The APB inputs have a budget of 2.5 ns in a 5 ns period, so setup keeps about 2 ns.

================  ================  =================  ================  =================
Register          Setup SS, before  Setup SS, after    Hold FF, before   Hold FF, after
================  ================  =================  ================  =================
prdata_reg[0]     2,054.1           2,024.4            34.1              52.3
prdata_reg[1]     2,055.7           2,008.9            32.6              50.8
prdata_reg[4]     2,062.2           2,029.7            46.4              49.7
prdata_reg[7]     2,060.8           2,090.4            46.7              37.6
prdata_reg[12]    constant          2,076.3            constant          58.9
prdata_reg[22]    2,061.0           2,138.0            40.9              55.7
prdata_reg[27]    constant          2,076.0            constant          59.0
pslverr_reg       2,091.2           1,955.1            24.4              61.0
apb_error         tied spare        2,120.4            tied spare        23.1
================  ================  =================  ================  =================

4 Sign-off
==========

Both levels were judged with their own configurations, each including the locked engine limits. The first
runs passed every check but rebuilt (the views were not yet committed) and record (no rows yet), and
engine_metal's goals: the stage had taken the nets of three tie cells off their drivers, and the sign-off
command counts a cell with no connection as removed (3 against a goal of 0). A net left without a load now
keeps its driver (commit 2446a0e), and the change was rebuilt. The runs with --record wrote the rows of
runs/signoff.csv, and their figures are listed below against the ECO engine's of run 21.

=====================================  ====================  ====================  ====================
Figure                                 ECO engine (run 21)   engine_spare          engine_metal
=====================================  ====================  ====================  ====================
Setup at SS, func                      +25.6 ps              +25.4 ps              +25.3 ps
Hold at FF, func and shift             +8.5 ps               +5.6 ps               +5.6 ps
Worst hold path at FF, scan link       row_recip[0][6] to    spare_2_SDFHx1_1 to   as engine_spare
                                       row_recip[0][1]       spare_2_SDFHx1_2
Power at TT, workload                  160.30 mW             160.40 mW             160.40 mW
Leakage at TT                          1.3015 mW             1.3017 mW             1.3017 mW
Worst static drop at TT (VSS)          1.58%                 1.58%                 1.58%
Cells placed, own                      22,597                24,053                24,053
Cell area, own                         3,209.9 um2           3,343.8 um2           3,343.8 um2
Wire length, signal nets               245,927 um            247,806 um            249,642 um
Cells added, removed, moved            107, 6, 0             1,456, 0, 0           0, 0, 0 (none resized)
Nets rerouted                          241                   301                   161 (bound 240)
=====================================  ====================  ====================  ====================

The ECO engine's worst hold link, in u_normalizer, now runs through the five spare scan flip-flops of cluster
7, which the spare stage cut in after row_recip[0][6]. The new worst is the link between the first two spare
scan flip-flops of cluster 2, 5.6 ps at FF.

engine_spare's figures come from its first run, whose checks all passed but rebuilt and record, and its
--record run (bench, size, placement, routing, power, slack, exceptions, constrained, goals, rebuilt), which
wrote its rows. engine_metal's come from its --record run of every check but mutants and faults, which
passed all 30 and wrote its rows. Its mutants passed in the first run, on the same RTL, and its six planted
faults were caught in a run of their own (447 s). Both levels are signed off whole by the release run of 1.6.
The own checks (check-own with the pool checks) passed on both levels in main's build: scan shift through all
ten chains (3,502 scan flip-flops), the four-state reset, flat timing against the tile models (0.8 ps at most)
and the engine models (3.3 ps at most), routing to the abstract in four orientations, and the targets, with
the west region at 52.50% (target 52% within one point).

5 Faults Found on the Way
=========================

* The first spare stage named each tie net as its tie cell. The netlist reader of the sign-off's frozen
  check stops on a net and a cell of the same name, so the tie nets are now spare_K_low_N.
* The first metal change left three tie cells without a connection (section 4).
* On the metal level the pool check first failed on the reach, which revision 2 had used up in cluster 1.
  The bound holds on the base, and the metal level reports the reach.
* The comparison of two netlists fails when they are equivalent: run on the ECO engine's synthesis against
  itself, it stopped with "the two netlists are equivalent, so there is nothing to change".

6 Not Run
=========

Power at SS and FF and the static drop at those corners come from the power corners of run 23 (Run 23:
Release 1.6), which rebuilt the same databases: 142.95 and 188.37 mW at SS and FF for both levels, with the
worst drop on VSS at 1.70% at FF.

7 Spares Taken by Revision 2
============================

Every spare that the metal stage took is listed below, from build/metal/5_metal.spares.rpt of run 22, with
the cone cell of revision 2's restricted synthesis that it carries, its place and its Manhattan distance
from the mean of the pins that its cone cell meets.

====================  ==========  ======================  =========  =========  =========
Spare                 Master      Cone cell               x (um)     y (um)     Distance
====================  ==========  ======================  =========  =========  =========
spare_1_SDFHx1_3      SDFHx1      u_apb_regs.apb_error    14.175     36.045     15.870
spare_1_INVx1_27      INVx1       _23577_                 13.581     29.025     17.881
spare_1_OR2x2_3       OR2x2       _24703_                 13.662     31.725     28.408
spare_1_OR2x2_4       OR2x2       _24704_                 14.364     31.725     28.917
spare_1_OR2x2_16      OR2x2       _24705_                 13.662     32.535     26.990
spare_1_NOR2x1_6      NOR2x1      _24706_                 13.662     29.835     25.308
spare_1_NOR2x1_7      NOR2x1      _24707_                 14.364     29.835     26.851
spare_1_AND2x2_6      AND2x2      _24708_                 13.662     30.375     23.041
spare_1_AND2x2_7      AND2x2      _24735_                 14.364     30.375     23.937
spare_1_NOR2x1_8      NOR2x1      _24736_                 15.066     29.835     24.730
spare_1_AND2x2_19     AND2x2      _24737_                 13.662     31.185     22.391
spare_1_AND2x2_8      AND2x2      _24738_                 15.066     30.375     22.633
spare_1_AND2x2_20     AND2x2      _24765_                 14.364     31.185     24.826
spare_1_NAND2x1_1     NAND2x1     _24766_                 17.118     29.025     26.230
spare_1_NAND2x1_2     NAND2x1     _24767_                 17.820     29.025     26.374
spare_1_OR2x2_29      OR2x2       _24768_                 13.662     33.075     25.424
spare_1_INVx1_1       INVx1       _24769_                 13.581     27.675     18.871
spare_1_NOR2x1_9      NOR2x1      _24770_                 15.714     29.835     20.770
spare_1_INVx1_14      INVx1       _24771_                 13.581     28.215     14.919
spare_1_INVx1_2       INVx1       _24772_                 14.283     27.675     17.855
spare_1_AO22x1_1      AO22x1      _24773_                 13.743     35.235     22.206
spare_1_NOR2x1_10     NOR2x1      _24774_                 16.416     29.835     22.241
spare_1_NOR2x1_11     NOR2x1      _24775_                 17.118     29.835     27.121
spare_1_NAND2x1_3     NAND2x1     _24776_                 18.522     29.025     27.277
spare_1_OR2x2_5       OR2x2       _24777_                 15.066     31.725     27.921
spare_1_OR2x2_17      OR2x2       _24778_                 14.364     32.535     25.036
spare_1_NOR2x1_12     NOR2x1      _24779_                 17.820     29.835     22.105
spare_1_AND2x2_9      AND2x2      _24780_                 15.714     30.375     20.430
spare_1_INVx1_15      INVx1       _24781_                 14.283     28.215     17.887
spare_1_AO21x1_3      AO21x1      _24782_                 13.662     34.425     21.569
spare_1_AO21x1_4      AO21x1      _24783_                 14.364     34.425     19.934
spare_1_OR2x2_6       OR2x2       _24787_                 15.714     31.725     27.301
spare_1_INVx1_28      INVx1       _24792_                 14.283     29.025     7.207
spare_1_INVx1_3       INVx1       _24793_                 14.985     27.675     15.516
spare_1_AO22x1_2      AO22x1      _24794_                 14.445     35.235     21.364
spare_1_OR2x2_30      OR2x2       _24799_                 14.364     33.075     24.156
spare_1_AO21x1_1      AO21x1      _24800_                 21.276     33.885     32.328
spare_1_AOI21x1_1     AOI21x1     _24801_                 15.768     33.885     24.672
spare_1_NOR2x1_1      NOR2x1      _24802_                 19.224     29.025     20.525
spare_1_OR2x2_42      OR2x2       _24803_                 13.662     33.885     20.514
spare_1_OR2x2_18      OR2x2       _24804_                 15.066     32.535     20.259
spare_1_OR2x2_7       OR2x2       _24805_                 16.416     31.725     21.043
spare_1_OR2x2_31      OR2x2       _24806_                 15.066     33.075     22.402
spare_1_OR2x2_19      OR2x2       _24807_                 15.714     32.535     22.195
spare_1_OR2x2_43      OR2x2       _24808_                 14.364     33.885     22.011
spare_1_OR2x2_32      OR2x2       _24809_                 15.714     33.075     22.022
spare_1_OR2x2_8       OR2x2       _24810_                 17.118     31.725     18.474
spare_1_OR2x2_20      OR2x2       _24811_                 16.416     32.535     18.312
spare_1_OR2x2_44      OR2x2       _24812_                 15.066     33.885     19.027
spare_1_OR2x2_33      OR2x2       _24813_                 16.416     33.075     20.557
spare_1_OR2x2_9       OR2x2       _24814_                 17.820     31.725     20.379
spare_1_OR2x2_21      OR2x2       _24815_                 17.118     32.535     20.697
spare_1_OR2x2_34      OR2x2       _24816_                 17.118     33.075     21.578
spare_1_OR2x2_10      OR2x2       _24817_                 18.522     31.725     23.463
spare_1_OR2x2_22      OR2x2       _24818_                 17.820     32.535     26.577
spare_1_OR2x2_35      OR2x2       _24819_                 17.820     33.075     26.924
spare_1_OR2x2_11      OR2x2       _24820_                 19.224     31.725     27.152
spare_1_OR2x2_23      OR2x2       _24821_                 18.522     32.535     27.813
spare_1_OR2x2_12      OR2x2       _24822_                 19.872     31.725     27.950
spare_1_OR2x2_36      OR2x2       _24826_                 18.522     33.075     26.774
spare_1_OR2x2_24      OR2x2       _24827_                 19.224     32.535     27.856
spare_1_OR2x2_13      OR2x2       _24828_                 20.574     31.725     28.788
spare_1_OR2x2_37      OR2x2       _24829_                 19.224     33.075     30.462
spare_1_OR2x2_25      OR2x2       _24830_                 19.872     32.535     29.073
spare_1_OR2x2_1       OR2x2       _24831_                 21.276     31.185     29.712
spare_1_OR2x2_38      OR2x2       _24832_                 19.872     33.075     29.429
spare_1_OR2x2_14      OR2x2       _24833_                 21.276     31.725     30.030
spare_1_AND2x2_21     AND2x2      _24834_                 15.066     31.185     25.746
spare_1_AND2x2_10     AND2x2      _24835_                 16.416     30.375     26.549
spare_1_OR2x2_26      OR2x2       _24837_                 20.574     32.535     30.061
spare_1_XNOR2x1_1     XNOR2x1     _24838_                 20.034     35.505     32.147
spare_1_OR2x2_2       OR2x2       _24839_                 21.978     31.185     30.429
spare_1_AND2x2_22     AND2x2      _27079_                 15.714     31.185     22.724
spare_1_AO21x1_2      AO21x1      _27150_                 21.978     33.885     24.512
spare_1_AOI21x1_2     AOI21x1     _39014_                 16.470     33.885     15.924
spare_2_AO21x1_3      AO21x1      _39264_                 49.680     34.425     63.180
spare_1_AND2x2_11     AND2x2      _39265_                 17.118     30.375     24.645
spare_2_AO21x1_4      AO21x1      _39266_                 50.328     34.425     63.533
spare_1_AND2x2_23     AND2x2      _39267_                 16.416     31.185     24.057
====================  ==========  ======================  =========  =========  =========
