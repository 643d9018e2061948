============================
Holyhead-SWA Build Commands
============================

1 Build
=======

Holyhead-SWA is built by make from the root of the checkout. Each level is built in a folder of its own under
build/, and each stage waits on a stamp of the content of its inputs, so a stage is redone only when that
content changes. build/ can be a link to a folder outside the checkout, to keep results between checkouts.

The folders of each level are listed below.

==========================  ==================================  ===================  ===============
Level                       Build folder                        Hand-off views       Committed views
==========================  ==================================  ===================  ===============
Tile (swa_tile)             build/tile                          build/handoff        views/
Frozen engine (swa_engine)  build/engine                        build/handoff        views/
ECO engine                  build/eco                           build/eco/handoff    views/eco/
tile_fast, engine_fast      build/fast/tile, build/fast/engine  build/fast/handoff   views/fast/
engine_fold                 build/fold/engine                   build/fold/handoff   views/fold/
engine_spare                build/spare                         build/spare/handoff  views/spare/
engine_metal                build/metal                         build/metal/handoff  views/metal/
engine_wide                 build/wide/engine                   build/wide/handoff   views/wide/
tile_compact                build/compact/tile                  build/compact/       views/compact/
                                                                handoff
engine_compact              build/compact/top/engine            build/compact/top/   views/compact/
                                                                handoff
==========================  ==================================  ===================  ===============

Every level after the frozen engine is built from patched copies of the RTL and bench (build/eco/src,
build/grade/src, build/metal/src, build/wide/src and build/compact/src), so that rtl/ and tb/ stay as the
frozen engine's. Every engine outside the 1.25 GHz grade and engine_compact reads the release tile from
build/tile, and engine_compact reads tile_compact from build/compact/tile.

2 Continuous Integration
========================

``make ci`` is the test command of continuous integration, which .ci/run calls on every landing. It first
runs ``ci-prepare`` alone at 12 threads, which builds what the later steps read in common: the patched sources
of every derivative, the placed release tile with its abstract and models, and the engine's floorplan. Three
groups of steps then run side by side at 4 threads each (SIGNOFF_JOBS, SYNTH_THREADS, PNR_THREADS,
EQUIV_THREADS, SIM_THREADS and CHECK_THREADS), each group's steps one after another. Steps that build in the
same folder stand in the same group, so that no two makes write one file at once. A failed step does not stop
the others. Each step's log goes to build/ci/STEP.log and is printed whole when the step ends, and the run ends
with a table of each group's wall time and each step's time and result. It fails when any step fails. The sign-
off checks of a step are runs of the sign-off command with ``--only`` or ``--early`` on the configuration
named.

The steps of each group are listed below in the order in which they run.

==  ============  ============================  ============================================================================
#   Group         Step                          What it does
==  ============  ============================  ============================================================================
1   engine        ``tables-check``              compares rtl/swa_tables_pkg.sv with the output of model/gen_tables.py
2   engine        ``model-test``                runs the unit tests of the reference model
3   engine        ``ci-engine``                 runs the lock, design, bench, coverage and mutants checks on
                                                signoff/engine.toml
4   levels        ``layout``                    synthesizes and places the tile and the engine, writes the placed tile's
                                                abstract and models, and runs the floorplan check of both levels
5   levels        ``check-tile``                floorplan check of the placed tile
6   levels        ``check-engine``              floorplan check of the placed engine
7   levels        ``equiv-place-tile``          proves the placed tile's netlist equal to its RTL, with scan_en held at 0
8   levels        ``equiv-place-engine``        proves the placed engine's netlist equal to its RTL, with scan_en held at 0
9   levels        ``ci-early-tile``             early sign-off of signoff/tile.toml on the placed tile's DEF
10  levels        ``ci-early-engine``           early sign-off of signoff/engine.toml on the placed engine's DEF, with the
                                                placed tile's abstract and models in place of its final views
11  levels        ``ci-tile``                   runs the lock and design checks on signoff/tile.toml
12  levels        ``ci-fast``                   runs the lock and design checks on signoff/tile_fast.toml and
                                                signoff/engine_fast.toml
13  levels        ``ci-early-tile-fast``        places tile_fast in build/fast and runs its early sign-off
14  levels        ``ci-early-engine-fast``      places engine_fast and writes the abstract of tile_fast, then runs the
                                                early sign-off of engine_fast
15  levels        ``ci-fold``                   runs the lock and design checks on signoff/engine_fold.toml
16  levels        ``fold-check-engine``         places engine_fold in build/fold and runs its own floorplan check
17  levels        ``ci-early-fold``             early sign-off of engine_fold on its placed DEF, with the placed release
                                                tile's abstract and models
18  derivatives   ``ci-eco``                    runs the lock, design and bench checks on signoff/engine_eco.toml, on the
                                                patched RTL and bench
19  derivatives   ``ci-spare``                  runs the lock and design checks on signoff/engine_spare.toml
20  derivatives   ``ci-metal``                  runs the lock, design and bench checks on signoff/engine_metal.toml, on
                                                revision 2's patched RTL and bench
21  derivatives   ``ci-wide``                   runs the lock, design and bench checks on signoff/engine_wide.toml, on the
                                                derivative's patched RTL and bench
22  derivatives   ``wide-check-engine``         synthesizes and places engine_wide in build/wide and runs its own
                                                floorplan check
23  derivatives   ``wide-equiv-place-engine``   proves engine_wide's placed netlist equal to its RTL, with scan_en held
                                                at 0
24  derivatives   ``ci-early-wide``             early sign-off of engine_wide on its placed DEF, with the placed release
                                                tile's abstract and models
25  derivatives   ``ci-compact``                runs the lock and design checks on signoff/tile_compact.toml and the lock,
                                                design and bench checks on signoff/engine_compact.toml
26  derivatives   ``compact-check-tile``        synthesizes and places tile_compact in build/compact and runs its own
                                                floorplan check, with the released pins
27  derivatives   ``compact-equiv-place-tile``  proves tile_compact's placed netlist equal to its RTL, with scan_en held
                                                at 0
28  derivatives   ``ci-early-compact``          places engine_compact and writes the abstract of the placed compact tile,
                                                then runs the early sign-off of both levels
29  derivatives   ``sim-compact-lockstep``      runs the released tile and tile_compact side by side in two and four
                                                states and compares every output in every cycle
==  ============  ============================  ============================================================================

The checks of step 3 are those of CI_CHECKS, which can be given on the command line. engine_fast, engine_fold
and engine_spare have no bench step. They are built from the ECO engine's patched sources, whose bench CI runs
once, in step 18. tile_compact's bench is engine_compact's bench on the same patched sources, so it runs once,
in step 25. Step 4 already includes the floorplan checks of steps 5 and 6.

3 Sign-off
==========

``make signoff`` builds every level of both grades, the engine in two rows, the spare-cell base, revision 2
in metal and the derivative with 256x256 ring SRAMs from its sources to GDS, and runs the sign-off command on
all nine released configurations and the project's own checks on each engine. The compact levels, tile_compact
and engine_compact, then follow as the last group, built, judged and checked in the same order. Each sign-off
run writes its results to build/signoff/NAME, its log to build/signoff/NAME.log and its exit status to
build/signoff/NAME.status. ``SIGNOFF_FLAGS=--record`` passes ``--record`` to the sign-off command after a change
that moves the recorded figures, and ``SIGNOFF_FLAGS=--release`` passes ``--release`` for a release run.

A release run is ``make signoff SIGNOFF_FLAGS=--release`` followed by ``make check-faults``, and needs no
attention. A failed sign-off run, power run or own check does not stop the steps after it. Each run and step
writes one line to build/signoff/verdicts.txt, with its exit status and the last line of its log, and make fails
at the end if any status is not 0. A failed build in step 1 stops the run at once, because no level could be
judged on it. Each stage writes its start, its end and its length in seconds to build/signoff/stages.txt, from
which the run's record gives the wall time of each stage. ``make -n signoff`` lists the steps without writing
any log, status or verdict.

No step runs more than three configurations at once, each with SIGNOFF_JOBS jobs. Four engine runs side by
side took more than the release machine's 47 GB in run 21, and three fit. A group of three at the default of
4 jobs takes 12 of the machine's 15 cores.

The steps of ``make signoff`` are listed below in the order in which they run.

==  ==================================================  ==========================================================
#   Targets                                             What they do
==  ==================================================  ==========================================================
1   ``final-tile``, ``views-tile``, ``final-engine``,   every released level to GDS with its hand-off views
    ``handoff``, ``final-eco``, ``handoff-eco``,
    ``final-fast``, ``final-fold``, ``final-spare``,
    ``handoff-spare``, ``final-metal``,
    ``handoff-metal``, ``final-wide``,
    ``handoff-wide``
2   ``power-corners``, ``power-corners-fast``,          power and IR drop of every released level at SS, TT and
    ``power-corners-fold``, ``power-corners-spare``,    FF, each engine with its tile's run of the same corner
    ``power-corners-metal``, ``power-corners-wide``
3   sign-off command on tile and tile_fast              both tiles side by side, ahead of the engines, whose
                                                        levels check reads the tiles' reports
4   sign-off command on engine, engine_eco and          three engines side by side
    engine_fast
5   sign-off command on engine_fold, engine_spare and   three engines side by side
    engine_metal
6   sign-off command on engine_wide                     alone, since at most three engines fit the memory
7   ``power-groups-fast``                               power of both levels of the 1.25 GHz grade by group and
                                                        by unit
8   ``check-own``, ``check-own-eco``,                   the project's own checks on each released engine
    ``check-own-fast``, ``check-own-fold``,             (section 5)
    ``check-own-spare``, ``check-own-metal``,
    ``check-own-wide``
9   ``final-compact``, ``handoff-compact``              both compact levels to GDS with their hand-off views
10  ``power-corners-compact``                           power and IR drop of both compact levels at SS, TT and FF
11  sign-off command on tile_compact                    alone, ahead of engine_compact, whose levels check reads
                                                        its report
12  sign-off command on engine_compact                   alone
13  ``check-own-compact``                               the project's own checks on the compact levels
==  ==================================================  ==========================================================

In stages.txt, step 1 is named ``build``, the other steps of make targets after their targets, and those of
the sign-off command ``signoff`` followed by the configurations. ``make check-faults`` is not part of ``make signoff``. It is run after it, on
the databases that it builds.

4 Release Levels
================

The tile and the frozen engine are built from rtl/ by the targets below, in the order of the flow. The
engine's placement reads the placed tile's abstract, and its later stages the tile's final views.

===========================================  =======================================================================
Target                                       What it does
===========================================  =======================================================================
``synth-tile``, ``synth-engine``             synthesis into build/LEVEL/1_synth.v
``equiv-tile``, ``equiv-engine``             proves the synthesized netlist equal to the RTL
``floorplan-tile``, ``floorplan-engine``     floorplan, pins and power grid (2_floorplan.odb)
``place-tile``, ``place-engine``             placement (3_place.odb)
``abstract-tile``                            abstract and models of the placed tile at SS, TT and FF
``check-tile``, ``check-engine``             floorplan check of the placed level
``layout``                                   placement of both levels, the tile's abstract and both floorplan checks
``all``                                      synthesis of both levels and ``layout``, the default goal
``pictures``                                 pictures of both placed levels (3_place.png)
``cts-tile``, ``cts-engine``                 clock tree (4_cts.odb)
``route-tile``, ``route-engine``             routing (5_route.odb)
``eco-tile``, ``eco-engine``                 repair after routing (5_eco.odb), which keeps the routed database when
                                             it finds nothing to fix
``final-tile``, ``final-engine``             final database, GDS and picture (6_final.*)
``views-tile``, ``views-engine``             abstract and Liberty models at SS, TT and FF from the final database
``handoff``                                  every hand-off view of both levels in build/handoff (section 4.1)
``handoff-engine``                           the engine's hand-off views and the pin-order file only
``views-commit``                             copies the abstracts and models of build/handoff into views/, which
                                             sign-off compares with every fresh build
``views-commit-engine``                      copies only the engine's abstract and models, for a derivative that
                                             reads the release tile
``power-corners``                            power and IR drop of both levels at SS, TT and FF, one folder for
                                             each corner, the engine's run given the tile's run of its corner
                                             by ``-D tile_report``
===========================================  =======================================================================

4.1 Hand-off Views
------------------

``make handoff`` writes the files below for each level into build/handoff, with the pin-order file pins.cfg
and NOTES.txt, which describes how each view is built. LEVEL stands for swa_tile or swa_engine.

========================  ==============================================================
File                      Contents
========================  ==============================================================
LEVEL.gds                 final layout merged with the standard cells' layout
LEVEL.lef                 abstract
LEVEL.v                   netlist
LEVEL.spef                parasitics of the final routing
LEVEL.func.sdc            constraints of the functional mode
LEVEL.shift.sdc           constraints of the scan shift mode
LEVEL.func.resolved.sdc   functional constraints with every port budget resolved
LEVEL.shift.resolved.sdc  shift constraints with every port budget resolved
LEVEL_SS.lib and others   Liberty models at SS, TT and FF
========================  ==============================================================

5 Project's Own Checks
======================

The project's own checks cover what the sign-off command does not measure. ``make check-own`` runs the checks
below on the tile and the frozen engine, on their routed databases where they exist and on their placed ones
before, and fails when any of them fails.

===========================  ====================================================================================
Target                       What it checks
===========================  ====================================================================================
``check-scan``               a shift simulation through every scan chain of the tile and the engine
``check-xprop``              a four-state simulation of reset on the RTL, synthesized and laid-out netlists of both
                             levels, with every reset four edges beyond its minimum length, and on the RTL and
                             laid-out netlists again at the minimum
``check-flat-timing``        the tile models against flat timing at every tile port pin, at SS, TT and FF
``check-engine-models``      the engine models against flat timing of the routed engine at every engine port, at
                             SS, TT and FF
``check-abstract-route``     routing from outside to every signal pin of the engine's hand-off abstract, placed in
                             a block in four orientations
``check-targets``            the targets of utilization, channels, SLVT share, clock latency and skew, tile pin
                             partners and IR drop
===========================  ====================================================================================

The same checks run on each engine by the targets below, with the faults that each check must catch.

=====================  ==========================================================================================
Target                 What it does
=====================  ==========================================================================================
``check-own``          the checks above on the tile and the frozen engine
``check-own-eco``      the checks on the ECO engine, with the patched RTL in the four-state check
``check-own-fast``     the checks on both levels of the 1.25 GHz grade, with the IR drop of their sign-off runs
``check-own-fold``     the floorplan check of engine_fold, then the checks against its own outline, IR drop
                       shares and clock budgets
``check-own-spare``    the spare pool's content against its derivation, the pool's content, tie-off and reach,
                       then the checks on engine_spare
``check-own-metal``    the pool's content and tie-off on engine_metal, with its reach reported and not judged,
                       then the checks on engine_metal
``check-own-wide``     the floorplan check of engine_wide on its placed database, then the checks on engine_wide
                       with its SRAMs, constraints and RTL, against the strip's targets and budgets
``check-faults``       twenty-seven planted faults, seven of them on engine_fold and seven on engine_wide, each
                       passing only when its check fails on the item that the fault damages
=====================  ==========================================================================================

6 ECO Engine
============

The ECO engine is the error clear of release 1.2, made as a change on the frozen engine's final database
(Holyhead-SWA Release Notes, section 8). Its targets are listed below in the order of the flow.

======================  ===========================================================================================
Target                  What it does
======================  ===========================================================================================
``eco-sources``         copies the RTL and bench into build/eco/src and applies the ECO's patches from eco/
``synth-eco``           synthesis of the patched RTL
``change-eco``          copies the fan-in cones of the changed registers into the frozen engine's final database
``repair-eco``          the engine's repair stage on the changed database
``final-eco``           final database, GDS and picture
``views-eco``           abstract and Liberty models at SS, TT and FF
``handoff-eco``         the hand-off views in build/eco/handoff, with a comparison of its abstract with the
                        frozen engine's
``views-commit-eco``    copies the abstract and models into views/eco
``sim-eco``             the runs of ``make sim`` on the patched RTL and bench
``sim-random-eco``      the runs of ``make sim-random`` on the patched RTL and bench
======================  ===========================================================================================

7 1.25 GHz Grade
================

The 1.25 GHz grade builds both levels in build/fast, from the ECO engine's patched sources with the grade's
own patches, and with its own constraints and settings (Holyhead-SWA Release Notes, sections 6 and 7). Its
targets are listed below.

==========================  =======================================================================================
Target                      What it does
==========================  =======================================================================================
``final-fast``              both levels of the grade to GDS, with every hand-off view in build/fast/handoff
``fast-TARGET``             any target of the release levels run for the grade, such as ``fast-place-tile`` or
                            ``fast-views-commit``, which copies the grade's views into views/fast
``power-corners-fast``      power and IR drop of both levels of the grade at SS, TT and FF
``power-groups-fast``       power of both levels by group and by unit, from their sign-off power runs
``check-own-fast``          the project's own checks on both levels of the grade (section 5)
==========================  =======================================================================================

8 Engine in Two Rows
====================

engine_fold has the ECO engine's function and ports and the release tile as it is, laid out in two rows of
four tiles in build/fold (Holyhead-SWA Release Notes, section 5). Its targets are listed below.

==========================  =======================================================================================
Target                      What it does
==========================  =======================================================================================
``final-fold``              the engine to GDS, with its hand-off views in build/fold/handoff
``handoff-fold``            the same as ``final-fold``
``fold-TARGET``             any engine target run for engine_fold, such as ``fold-place-engine`` or
                            ``fold-views-commit-engine``, which copies its views into views/fold
``power-corners-fold``      power and IR drop at SS, TT and FF, beside the release tile's run of each corner
``check-own-fold``          the project's own checks on engine_fold (section 5)
==========================  =======================================================================================

9 Spare-Cell Base and Revision 2 in Metal
=========================================

engine_spare is the ECO engine's final database with a pool of spare cells in free sites, and engine_metal is
revision 2 of the register file made on it in wires and vias alone (Holyhead-SWA Release Notes, section 4).
Their targets are listed below.

==========================  =======================================================================================
Target                      What it does
==========================  =======================================================================================
``synth-pool``              synthesis of the ECO of release 1.2 onto the pool's masters, which sizes the pool
``check-spare-content``     derives the pool's content from that synthesis and compares it with flow/spare/content.tcl
``change-spare``            adds the pool to the ECO engine's final database
``repair-spare``            the engine's repair stage on the base
``final-spare``             final database, GDS and picture of engine_spare
``handoff-spare``           the hand-off views in build/spare/handoff
``views-commit-spare``      copies the abstract and models into views/spare
``power-corners-spare``     power and IR drop at SS, TT and FF, beside the release tile's run of each corner
``metal-sources``           applies the patches of revision 2 to a copy of the ECO engine's patched sources
``synth-metal``             synthesis of revision 2
``change-metal``            the metal-only change, which maps the cones of revision 2's changed registers onto
                            free spares, without a repair stage
``final-metal``             final database, GDS and picture of engine_metal
``handoff-metal``           the hand-off views in build/metal/handoff
``views-commit-metal``      copies the abstract and models into views/metal
``power-corners-metal``     power and IR drop at SS, TT and FF, beside the release tile's run of each corner
``change-paths``            slack into revision 2's registers at SS and FF, on the base and after the change
``pool-power-spare``        leakage and clock power of the pool at TT (``pool-power-metal`` on engine_metal)
``picture-metal``           picture of the west region of engine_metal with its free and taken spares
``sim-metal``               the runs of ``make sim`` on revision 2's RTL and bench
``sim-random-metal``        the runs of ``make sim-random`` on revision 2's RTL and bench
``metal-dry-run``           a second metal-only change mapped onto engine_metal's free spares as a dry run, with
                            revision 2's cones standing in for it, onto cluster 1 and onto clusters 1 and 2
``metal-dry-fault``         the dry run on a base with cluster 2 taken out, which must stop it
==========================  =======================================================================================

10 Ring Buffers in 256x256 SRAMs
================================

engine_wide has revision 2's function with each ring buffer in two 256x256 SRAMs, on the strip's outline and
pins with the release tile as it is, laid out in build/wide (Holyhead-SWA Release Notes, section 3). Its
targets are listed below.

==========================  =======================================================================================
Target                      What it does
==========================  =======================================================================================
``wide-sources``            applies eco/wide_rtl.patch and eco/wide_tb.patch to a copy of revision 2's sources
``sim-wide``                the runs of ``make sim`` on the derivative's RTL and bench
``sim-random-wide``         the runs of ``make sim-random`` on the derivative's RTL and bench
``sim-wide-cross``          revision 2's bench on the derivative, and the derivative's bench on revision 2
``final-wide``              the engine to GDS, with its hand-off views in build/wide/handoff
``handoff-wide``            the same as ``final-wide``
``wide-TARGET``             any engine target run for engine_wide, such as ``wide-place-engine`` or
                            ``wide-views-commit-engine``, which copies its views into views/wide
``power-corners-wide``      power and IR drop at SS, TT and FF, beside the release tile's run of each corner
``check-own-wide``          the project's own checks on engine_wide (section 5)
``check-faults-wide``       the planted faults of engine_wide's own checks
==========================  =======================================================================================

11 Area-Recovered Tile and Engine
=================================

tile_compact is the tile rebuilt for area from the released RTL with eco/compact_rtl.patch, in a narrower
outline with the released pins, and engine_compact is engine_wide's top with eight of these tiles, laid out in
build/compact (Holyhead-SWA Release Notes, section 2). Their targets are listed below.

==========================  =======================================================================================
Target                      What it does
==========================  =======================================================================================
``compact-sources``         applies eco/compact_rtl.patch to a copy of engine_wide's sources
``sim-compact``             the runs of ``make sim`` on the compact RTL and the locked bench
``sim-compact-lockstep``    the released tile and tile_compact side by side, every output compared in every cycle
``final-compact``           both levels to GDS, with their hand-off views in build/compact/handoff and
                            build/compact/top/handoff
``handoff-compact``         the same as ``final-compact``
``views-commit-compact``    copies both levels' abstracts and models into views/compact
``compact-TARGET``          any tile target run for tile_compact, such as ``compact-place-tile``, or any engine
                            target run for engine_compact, such as ``compact-route-engine``
``compact-held-paths``      setup slack at SS through the weight and shift registers of both tiles, with the
                            buffers behind them
``power-corners-compact``   power and IR drop at SS, TT and FF, each engine run beside the tile's run of its corner
``check-own-compact``       the project's own checks on both levels (section 5), with the released pins of the tile
``check-faults-compact``    the planted faults of the compact levels' own checks
``fault-compact-lockstep``  the two planted faults of the patch, each run on the lockstep bench
==========================  =======================================================================================

12 Simulation and Reference Model
=================================

The bench and the reference model are run by the targets below. Every bench run is listed in design.json.

====================  =============================================================================================
Target                What it does
====================  =============================================================================================
``sim``               every bench run in two states and in four states
``sim-verilate``      every bench run in two states, built as sign-off builds the bench
``sim-four-state``    every bench run in four states
``sim-random``        the reset runs of the core, the APB and both together, from random start states of the
                      engine for each seed, with the RTL's assertions left out
``model-test``        the unit tests of the reference model
``tables-check``      compares rtl/swa_tables_pkg.sv with the output of model/gen_tables.py
====================  =============================================================================================

13 Settings
===========

The settings below can be given on the make command line.

==================  ==================================  ============================================================
Setting             Default                             Use
==================  ==================================  ============================================================
SIGNOFF_FLAGS       empty                               options passed to the sign-off command by ``make signoff``
SIGNOFF_JOBS        4                                   jobs of each sign-off run
CI_CHECKS           lock,design,bench,coverage,mutants  checks of step 3 of ``make ci``
POWER_CORNERS       SS TT FF                            corners of the power targets
SIM_RANDOM_SEEDS    1 2 3                               seeds of ``make sim-random``
SYNTH_THREADS       3                                   threads of synthesis
PNR_THREADS         3                                   threads of each layout stage
EQUIV_THREADS       3                                   threads of the equivalence checker
SIM_THREADS         2                                   threads of the simulator in the bench runs
CHECK_THREADS       3                                   threads of the project's own checks
==================  ==================================  ============================================================
