====
Runs
====

Every run that decided something is listed below, with a record of its own beside this file. Figures are at
the SS corner with 5% derates and the specification's uncertainty. Slack after placement is with ideal
clocks and estimated wires. Sign-off figures are extracted, with the worst slack in brackets. The sign-off
figures that the record check compares stand in signoff.csv, written by signoff run --record.

===  ===================  ======  =========  ===========  ========  ==========  ========  =======  ===========
Run  Record               Level   Stage      WNS (ps)     TNS (ps)  Hold (ps)   Overflow  DRC      Area (um2)
===  ===================  ======  =========  ===========  ========  ==========  ========  =======  ===========
1    first_synthesis.rst  tile    synthesis  n/a          n/a       n/a         n/a       n/a      3,218.6
1    first_synthesis.rst  engine  synthesis  n/a          n/a       n/a         n/a       n/a      2,148 own
2    first_placement.rst  tile    placement  0.0          0.0       not run     not run   not run  3,899.1
2    first_placement.rst  engine  placement  -39.1        -137.3    not run     not run   not run  2,988.2 own
3    first_full_pass.rst  tile    sign-off   0.0 (+32.1)  0.0       +6.0 (FF)   0         0        4,137.5
3    first_full_pass.rst  engine  sign-off   0.0 (+24.3)  0.0       +9.6 (FF)   0         0        3,187.2 own
4    closure.rst          tile    sign-off   0.0 (+35.7)  0.0       +8.1 (FF)   0         0        4,023.5
4    closure.rst          engine  sign-off   0.0 (+25.7)  0.0       +8.5 (FF)   0         0        3,200.0 own
5    release.rst          tile    release    0.0 (+35.7)  0.0       +8.1 (FF)   0         0        4,023.5
5    release.rst          engine  release    0.0 (+25.7)  0.0       +8.5 (FF)   0         0        3,200.0 own
6    release.rst          tile    release    0.0 (+35.7)  0.0       +8.1 (FF)   0         0        4,023.5
6    release.rst          engine  release    0.0 (+25.7)  0.0       +8.5 (FF)   0         0        3,200.0 own
7    checks_added.rst     tile    release    0.0 (+35.7)  0.0       +8.1 (FF)   0         0        4,023.5
7    checks_added.rst     engine  release    0.0 (+25.7)  0.0       +8.5 (FF)   0         0        3,200.0 own
8    abstract_route.rst   tile    release    0.0 (+35.7)  0.0       +8.1 (FF)   0         0        4,023.5
8    abstract_route.rst   engine  release    0.0 (+25.7)  0.0       +8.5 (FF)   0         0        3,200.0 own
9    power_corners.rst    tile    power, IR  not run      not run   not run     not run   not run  4,023.5
9    power_corners.rst    engine  power, IR  not run      not run   not run     not run   not run  3,200.0 own
10   eco.rst              engine  ECO        0.0 (+25.6)  0.0       +8.5 (FF)   0         0        3,209.9 own
11   release_1_2.rst      tile    release    0.0 (+35.7)  0.0       +8.1 (FF)   0         0        4,023.5
11   release_1_2.rst      engine  release    0.0 (+25.7)  0.0       +8.5 (FF)   0         0        3,200.0 own
11   release_1_2.rst      ECO     release    0.0 (+25.6)  0.0       +8.5 (FF)   0         0        3,209.9 own
12   grade_fast.rst       tile    800 ps     -58.5        -6,518.5  not run     not run   not run  4,023.5
12   grade_fast.rst       ECO     800 ps     -61.8        -3,428.7  not run     not run   not run  3,209.9 own
13   grade_fast.rst       tile_f  sign-off   0.0 (+21.3)  0.0       +8.8 (FF)   0         0        4,045.8
13   grade_fast.rst       eng_f   sign-off   0.0 (+32.9)  0.0       +10.3 (FF)  0         0        3,318.1 own
14   release_1_3.rst      tile    release    0.0 (+35.7)  0.0       +8.1 (FF)   0         0        4,023.5
14   release_1_3.rst      engine  release    0.0 (+25.7)  0.0       +8.5 (FF)   0         0        3,200.0 own
14   release_1_3.rst      ECO     release    0.0 (+25.6)  0.0       +8.5 (FF)   0         0        3,209.9 own
14   release_1_3.rst      tile_f  release    0.0 (+21.3)  0.0       +8.8 (FF)   0         0        4,045.8
14   release_1_3.rst      eng_f   release    0.0 (+32.9)  0.0       +10.3 (FF)  0         0        3,318.1 own
15   power_fast.rst       tile_f  trials     0.0 (+25.2)  0.0       +8.8 (FF)   not run   not run  4,040.1
15   power_fast.rst       eng_f   trials     0.0 (+16.0)  0.0       +11.9 (FF)  not run   not run  3,072.2 own
16   power_fast.rst       tile_f  final      0.0          0.0       +9.4        0         not run  4,040.0
16   power_fast.rst       eng_f   final      0.0          0.0       +9.8        0         not run  3,216.2 own
17   power_fast.rst       tile_f  sign-off   0.0 (+25.2)  0.0       +7.9 (TT)   0         0        4,040.0
17   power_fast.rst       eng_f   sign-off   0.0 (+27.7)  0.0       +10.7 (FF)  0         0        3,130.2 own
18   release_1_4.rst      tile    release    0.0 (+35.7)  0.0       +8.1 (FF)   0         0        4,023.5
18   release_1_4.rst      engine  release    0.0 (+25.7)  0.0       +8.5 (FF)   0         0        3,200.0 own
18   release_1_4.rst      ECO     release    0.0 (+25.6)  0.0       +8.5 (FF)   0         0        3,209.9 own
18   release_1_4.rst      tile_f  release    0.0 (+25.2)  0.0       +7.9 (TT)   0         0        4,040.0
18   release_1_4.rst      eng_f   release    0.0 (+27.7)  0.0       +10.7 (FF)  0         0        3,130.2 own
19   fold.rst             fold    final      0.0 (+33.8)  0.0       +11.2 (FF)  5         0        3,422.6 own
20   fold.rst             fold    sign-off   0.0 (+39.9)  0.0       +10.9 (FF)  5         0        3,422.6 own
21   release_1_5.rst      tile    release    0.0 (+35.7)  0.0       +8.1 (FF)   0         0        4,023.5
21   release_1_5.rst      engine  release    0.0 (+25.7)  0.0       +8.5 (FF)   0         0        3,200.0 own
21   release_1_5.rst      ECO     release    0.0 (+25.6)  0.0       +8.5 (FF)   0         0        3,209.9 own
21   release_1_5.rst      tile_f  release    0.0 (+25.2)  0.0       +7.9 (TT)   0         0        4,040.0
21   release_1_5.rst      eng_f   release    0.0 (+27.7)  0.0       +10.7 (FF)  0         0        3,130.2 own
21   release_1_5.rst      fold    release    0.0 (+39.9)  0.0       +10.9 (FF)  5         0        3,422.6 own
22   spare_metal.rst      spare   sign-off   0.0 (+25.4)  0.0       +5.6 (FF)   n/a       0        3,343.8 own
22   spare_metal.rst      metal   sign-off   0.0 (+25.3)  0.0       +5.6 (FF)   n/a       0        3,343.8 own
23   release_1_6.rst      tile    release    0.0 (+35.7)  0.0       +8.1 (FF)   0         0        4,023.5
23   release_1_6.rst      engine  release    0.0 (+25.7)  0.0       +8.5 (FF)   0         0        3,200.0 own
23   release_1_6.rst      ECO     release    0.0 (+25.6)  0.0       +8.5 (FF)   0         0        3,209.9 own
23   release_1_6.rst      tile_f  release    0.0 (+25.2)  0.0       +7.9 (TT)   0         0        4,040.0
23   release_1_6.rst      eng_f   release    0.0 (+27.7)  0.0       +10.7 (FF)  0         0        3,130.2 own
23   release_1_6.rst      fold    release    0.0 (+39.9)  0.0       +10.9 (FF)  5         0        3,422.6 own
23   release_1_6.rst      spare   release    0.0 (+25.4)  0.0       +5.6 (FF)   n/a       0        3,343.8 own
23   release_1_6.rst      metal   release    0.0 (+25.3)  0.0       +5.6 (FF)   n/a       0        3,343.8 own
24   metal_dry_run.rst    metal   dry run    n/a          n/a       n/a         n/a       n/a      n/a
25   wide.rst             wide    sign-off   0.0 (+25.9)  0.0       +9.6 (FF)   0         0        3,216.9 own
25   wide.rst             wide    sign-off   0.0 (+44.9)  0.0       +10.1 (FF)  0         0        3,219.5 own
26   release_1_7.rst      wide    release    0.0 (+44.9)  0.0       +10.1 (FF)  0         0        3,219.5 own
27   compact.rst          tile_c  trial T1   0.0 (+19.3)  0.0       +8.1 (FF)   not run   not run  3,934.6 CTS
27   compact.rst          tile_c  sign-off   0.0 (+42.9)  0.0       +8.3 (FF)   0         0        3,803.6
27   compact.rst          eng_c   sign-off   0.0 (+37.3)  0.0       +9.9 (FF)   0         0        3,268.1 own
28   release_1_8.rst      tile_c  release    0.0 (+42.9)  0.0       +8.3 (FF)   0         0        3,803.6
28   release_1_8.rst      eng_c   release    0.0 (+37.3)  0.0       +9.9 (FF)   0         0        3,268.1 own
===  ===================  ======  =========  ===========  ========  ==========  ========  =======  ===========

Run 12 timed the final layouts of release 1.2 at 800 ps without changing them. Run 19 lists the flow's final
reports of the kept trial of the engine in two rows (fold, engine_fold), whose global routing ended with 5
tracks of overflow and whose detailed routing with no marker, and run 20 its sign-off run with --record. Run
15 lists the kept trial of each level of the power revision, run 16 the flow's final reports of both levels
built together, and run 17 their sign-off runs with --record after the engine's clock tree was changed. tile_f
and eng_f are the levels tile_fast and engine_fast of the 1.25 GHz grade. Run 22 built the spare-cell base
(spare, engine_spare) and revision 2 on it in metal (metal, engine_metal) on the ECO engine's final database,
with incremental routing only, whose overflow the flow does not report. Run 24 maps a second metal-only
change onto engine_metal's spares without building a level, so it has no layout figures. Run 25 lists the
first sign-off run of engine_wide (wide), on trial B, and the recorded one on the kept trial D. Run 27 lists
the area-recovered tile's first layout trial, at the clock tree with taps, and the recorded runs of
tile_compact (tile_c) and engine_compact (eng_c). Run 29 (endpoint_gate.rst) rebuilt and signed off every
level after a change to the flow's endpoint gate, with release 1.8's layouts and figures, so it adds no row.
Synthesis reports
slack only as its own estimate, so its WNS is not listed. Engine areas are of the top's own cells, without the
tiles and the ten SRAMs (11,958 um2).

Each release is listed below with the configurations that its release run signed off, the commit that the run
was cloned from and the commit that landed its records. Git tags do not travel with a clone, so this table is
the record of each release, and the tags are a convenience.

=======  ===========================  =====================  =================  ==================
Release  Configurations signed off    Release run            Commit of the run  Commit of the record
=======  ===========================  =====================  =================  ==================
1.0      tile, engine                 6, release.rst         0fd8d00            78b0182
1.1      tile, engine                 8, abstract_route.rst  b246b18            cef90fc
1.2      tile, engine, engine_eco     11, release_1_2.rst    b3d8482            6bb06d8
1.3      tile, engine, engine_eco,    14, release_1_3.rst    2e95fec            23890cd, 07b72c1,
         tile_fast, engine_fast                                                 14d42d4
1.4      tile, engine, engine_eco,    18, release_1_4.rst    3812302            5a3f03f, 9e38d01
         tile_fast, engine_fast
1.5      tile, engine, engine_eco,    21, release_1_5.rst    38f2a05            f438657
         tile_fast, engine_fast,
         engine_fold
1.6      tile, engine, engine_eco,    23, release_1_6.rst    455ac4a            6d1bd63
         tile_fast, engine_fast,
         engine_fold, engine_spare,
         engine_metal
1.7      tile, engine, engine_eco,    26, release_1_7.rst    1083b1d            11c43aa
         tile_fast, engine_fast,
         engine_fold, engine_spare,
         engine_metal, engine_wide
1.8      tile, engine, engine_eco,    28, release_1_8.rst    2402855            the commit that
         tile_fast, engine_fast,                                                adds this row
         engine_fold, engine_spare,
         engine_metal, engine_wide,
         tile_compact,
         engine_compact
=======  ===========================  =====================  =================  ==================

Release 1.0 had a first release run, run 5, made from commit cd6d8bd and recorded in b719600. The later record
commits of releases 1.3 and 1.4 mend the records of the release's runs or add to them, and the tag is placed
at the last one (v1.3 at 14d42d4, v1.4 at 9e38d01). Release 1.5 had a first start of run 21 from commit
b73809b, whose four engine sign-off runs side by side ran out of memory; tag v1.5 is placed at the commit that
adds its row, f438657. Release 1.6 had one start of run 23; tag v1.6 is placed at 6d1bd63. Release 1.7 had one start of run 26,
whose last steps ran by hand on the same build (Run 26: Release 1.7); tag v1.7 is placed at the commit that
adds its row, 11c43aa. Release 1.8 had one start of run 28, unattended from start to end; tag v1.8 is placed
at the commit that adds its row. Where tags v1.0 to v1.2 were placed is not recorded.
