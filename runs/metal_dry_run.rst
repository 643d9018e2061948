==========================================
Run 24: Second Metal-Only Change, Dry Run
==========================================

1 Purpose
=========

Every spare cluster holds the count of each master that release 1.2's change mapped to (Holyhead-SWA Engine
Specification, section 19.3): 44 OR2x2, 29 AND2x2 and 29 INVx1, but 3 NAND2x1 and 2 AOI21x1. Revision 2's 78
gates emptied cluster 1 of NAND2x1, AOI21x1 and AO21x1 and took two AO21x1 from cluster 2, 63.5 um from their
pins (Run 22: Spare-Cell Base and Metal-Only Change). The metal stage takes a spare by its master's name
alone, so a second change must first be mapped onto the masters that are left near it. Run 24 tries the
procedure of the Holyhead-SWA Engine Integration Notes, section 16.5, once on engine_metal's final database,
with revision 2's cones standing in for a second change: first onto cluster 1 alone, then onto clusters 1
and 2. No level is built, and no database is changed.

2 Run
=====

make metal-dry-run runs the steps below into build/metal_dry. The script is flow/spare/second_change.py.

1. Replay. Revision 2's cones are mapped onto engine_spare's final DEF and compared with the metal stage's own
   report (build/metal/5_metal.spares.rpt). The run stops unless every spare, cone cell and distance is
   equal, so the script's free list, clock test, pin means and choice of spare are those of the stage.
2. Free list. The free spares of the allowed clusters are read per master from engine_metal's final DEF, and
   each master that they no longer hold, or hold fewer of than revision 2's first mapping needs, is barred.
3. Synthesis. Revision 2 is synthesized onto the pool's masters without the barred ones, through the pool
   synthesis of make with its own ``SYNTH_ONLY_`` list per case. No file of tools/ was changed.
4. Cones and mapping. flow/eco_cones.py takes the cones from that netlist against engine_metal's netlist, and
   each cone gate is given the nearest free spare of its master in the whole pool, as the metal stage does.

The figures below come from make metal-dry-run with BUILD set to a separate folder, whose metal, spare and
tile folders held copies of engine_metal's and engine_spare's final DEFs, engine_metal's netlist, revision
2's sources, cones, register list and spare report, and the tile's abstract, all from main's build folder.
The copied inputs were marked old (make -o) so that make did not rebuild them, and main's build folder was
not written. After the run the copied DEFs, netlist, cones, register list and spare report still had the
SHA-256 of those in main's build folder. The run took 64 s, most of it in the two syntheses. The replay gave::

    second change: the mapping equals .../metal/5_metal.spares.rpt, 79 spares

3 Results
=========

The free spares of the allowed clusters after revision 2, revision 2's first mapping and the masters barred
are listed below. Cluster 1 has no NAND2x1 left, so NOR2x1 stays allowed although it is short, because
synthesis cannot map without a two-input NAND or NOR.

==========  ================  ==================  =============  ==================================
Master      Cluster 1 free    Clusters 1, 2 free  First mapping  Barred
==========  ================  ==================  =============  ==================================
INVx1       22                51                  7
BUFx2       2                 4                   0
NAND2x1     0                 3                   3              cluster 1
NOR2x1      5                 18                  8              none (kept in cluster 1 for synthesis)
AND2x2      18                47                  11
OR2x2       6                 50                  38             cluster 1
AOI21x1     0                 2                   2              cluster 1
OAI21x1     2                 4                   0
AOI22x1     2                 4                   0
OAI22x1     2                 4                   0
AO21x1      0                 2                   6              cluster 1, clusters 1 and 2
OA21x2      11                22                  0
AO22x1      2                 6                   2
OA22x2      2                 4                   0
XOR2x1      3                 6                   0
XNOR2x1     1                 3                   1
SDFHx1      4 (pclk)          4 (pclk), 5 (clk)   1 new (pclk)
==========  ================  ==================  =============  ==================================

The new mapping of each case is listed below by master, with the free spares of the allowed clusters, the
clusters that the spares came from (cluster:count) and the distance from each spare to the mean of the pins
that its gate meets.

=========  =========  =====  ====  =====  ================  ==============
Case       Master     Gates  Free  Short  Taken             Mean, largest
                                                            (um)
=========  =========  =====  ====  =====  ================  ==============
1          AND2x2     33     18    15     1:18 2:15         34.4, 53.9
1          NOR2x1     24     5     19     1:5 2:13 3:6      54.5, 88.7
1          INVx1      12     22    0      1:12              14.8, 20.7
1          AO22x1     3      2     1      1:2 2:1           30.3, 52.7
1          OA21x2     3      11    0      1:3               16.3, 20.5
1          OAI21x1    2      2     0      1:2               19.0, 19.1
1          XNOR2x1    1      1     0      1:1               26.0
1 and 2    OR2x2      33     50    0      1:6 2:27          47.4, 57.8
1 and 2    AND2x2     17     47    0      1:17              21.2, 23.8
1 and 2    INVx1      8      51    0      1:8               12.5, 15.0
1 and 2    NOR2x1     8      18    0      1:5 2:3           33.2, 52.7
1 and 2    AO22x1     4      6     0      1:2 2:2           37.3, 56.8
1 and 2    OA21x2     3      22    0      1:3               15.3, 21.3
1 and 2    NAND2x1    1      3     0      2:1               52.0
1 and 2    OAI21x1    1      4     0      1:1               12.9
1 and 2    OAI22x1    1      4     0      1:1               25.0
1 and 2    XNOR2x1    1      3     0      1:1               24.7
=========  =========  =====  ====  =====  ================  ==============

In both cases apb_error took spare_1_SDFHx1_4 on pclk, 16.3 um from the changed registers, because the base
keeps spare_1_SDFHx1_3 under its spare name. The verdicts were::

    second change on cluster 1: 78 cone gates and 1 new register, does not fit, short: AND2x2 by 15,
        NOR2x1 by 19, AO22x1 by 1, 35 spares taken from other clusters
    second change on clusters 1 and 2: 77 cone gates and 1 new register, fits

Revision 2 on engine_spare and the two cases on engine_metal compare as follows.

=======================  ====================  ====================  ====================
Figure                   Revision 2, Run 22    Cluster 1             Clusters 1 and 2
=======================  ====================  ====================  ====================
Base                     engine_spare          engine_metal          engine_metal
Masters barred           none                  4                     1 (AO21x1)
Cone gates               78                    78                    77
Spares outside allowed   n/a                   35 (clusters 2, 3)    0
Fits                     yes                   no                    yes
Distance, mean           24.8 um               36.2 um               33.8 um
Distance, largest        63.5 um               88.7 um               57.8 um
=======================  ====================  ====================  ====================

With four masters barred, synthesis built the OR trees of revision 2's address and write-data decoding from
NOR2x1 and AND2x2, of which cluster 1 holds 5 and 18. One further round was made by hand for cluster 1,
with AND2x2 barred as well (the same pool synthesis with ``SYNTH_ONLY_`` given on the command line). Its cones
grew to 97 gates, short of NOR2x1 by 35, INVx1 by 8, OAI21x1 by 9 and AO22x1 by 1, with 53 spares from
clusters 2 to 6 and 200.4 um at most. Barring more masters therefore does not bring a change of this size
into cluster 1, and the procedure widens to the next cluster instead. With clusters 1 and 2, the 27 OR2x2
taken in cluster 2 carry the largest distances, 57.8 um at most, below revision 2's 63.5 um on the base.

4 Failure on a Bad Input
========================

The script stops with SPARE-FAIL and exit 1 on an input that it cannot judge. Three bad inputs were tried.

* A copy of engine_metal's final DEF with cluster 2's 182 cells taken out (tests/faults/spare_cluster.py), in
  both steps and in make metal-dry-fault, which expects this failure::

      spare_cluster: 182 cells of cluster 2 taken out
      SPARE-FAIL: cluster 2 of the grid has no spare in the DEF
      metal-dry-fault: caught

* Revision 2's first cones mapped onto cluster 1 with that case's bar list, as if synthesis had ignored it::

      SPARE-FAIL: barred master still demanded: NAND2x1 by 3, OR2x2 by 38, AOI21x1 by 2, AO21x1 by 6

* The replay against engine_metal's DEF instead of engine_spare's, where revision 2 has taken its spares::

      SPARE-FAIL: the mapping differs from .../metal/5_metal.spares.rpt: ('spare_1_SDFHx1_3',
          'u_apb_regs.apb_error', '15.870') against ('spare_1_SDFHx1_4', 'u_apb_regs.apb_error', '16.302')

5 Not Checked
=============

No metal stage ran on the new cones, so nothing was routed, timed, extracted, proved equivalent or judged by
the sign-off command. The distances are Manhattan distances from a spare's centre to the mean of its gate's
pins, not routed lengths, and they carry no timing. The stand-in is revision 2 itself, which engine_metal
already carries: its changed registers' inputs are already on revision 2's spares, and those spares count in
the pin means. The clock of each spare flip-flop was read by tracing its clock net in the DEF back to a port,
where the metal stage asks the timer. Equal distances go to the spare made first (by cluster, then by number),
which the replay confirms only for revision 2's 79 spares. make metal-dry-run was not run in main's build
folder, and build/metal_dry there holds nothing from this run. The synthesis of the cluster 1 case estimated
the core clock missed by 16 ps on a path of the normalizer, outside the cones; its netlist serves only for
the cones, so this was not followed.
