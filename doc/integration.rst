=====================================
Holyhead-SWA Engine Integration Notes
=====================================

1 Design
========

swa_engine is one Holyhead-SWA sliding-window attention engine, hardened as an ASAP7 macro for a core clock of
1.125 GHz. The accelerator places 64 of them. The engine contains eight hardened tiles (swa_tile, instances
u_tile_0 to u_tile_7), the top logic and ten SRAMs. It takes queries, keys and values from the network
interface to the south, returns BF16 results to the matrix array to the north, and is configured over APB from
the west. Its function, ports and registers are defined in the Holyhead-SWA Engine Specification and the
Holyhead-SWA Interface Specification.

The figures in these notes come from run 4, the closure run of commit 630f925, which was built from a fresh
clone. Both levels gave SIGNOFF PASS in it (tile 26 checks, engine 28), and the project's checks passed (scan
shift, four-state reset, flat timing and targets). Where a figure was derived from the databases of run 4 for
these notes rather than taken from its reports, the text says so. The release runs (run 5 of commit cd6d8bd
and run 6 of commit 0fd8d00) rebuilt the final DEF, netlist, SPEF, abstracts and models of both levels byte
for byte equal to run 4 and gave SIGNOFF PASS under the release bars, so every figure holds for release 1.0.
Run 7 of commit 61950b1 did the same and added two checks: the engine models against flat timing (section
10.2), whose flat view also gives the scan_en window of section 6, and the four-state reset check at the
minimum reset lengths (section 5). Run 8 of commit b246b18 rebuilt the same layouts with the hand-off
abstracts cut to the outline and to the shapes drawn beyond it, and added a check that routes to the engine's
abstract from outside (section 2.1). These notes describe release 1.1, which is release 1.0 with those
abstracts.

The deliverables that integration uses are listed below. The sign-off command's rebuilt check of run 8 showed
that the abstracts and models in views/ equal a fresh build. The models are those that the hand-off of run 4
wrote.

=============================  ================================================================
Deliverable                    Contents
=============================  ================================================================
views/swa_engine.lef           abstract of the engine
views/swa_engine_SS.lib        timing model at SS (0.63 V, 100 C)
views/swa_engine_TT.lib        timing model at TT (0.70 V, 25 C)
views/swa_engine_FF.lib        timing model at FF (0.77 V, 0 C)
views/swa_tile.lef and models  abstract and models of the tile, for timing the engine netlist
flow/pins.cfg                  pin order of both levels (section 3.1)
make handoff                   the views above and the GDS, netlist, SPEF and constraints of
                               both levels, with notes on how each view is built, in
                               build/handoff/
=============================  ================================================================

2 Outline and Orientation
=========================

2.1 Outline
-----------

The outline of run 4 is listed below, as read from the final DEF. The abstract gives the same size, and the
core fills the die.

=================  ======================================  ===
Item               Value                                   Run
=================  ======================================  ===
Width              692.928 um (12,832 sites of 0.054 um)   4
Height             131.760 um (488 rows of 0.270 um)       4
Area               91,300.2 um2                            4
Aspect             5.26:1                                  4
Origin             (0, 0) at the south-west corner         4
Orientation built  N                                       4
=================  ======================================  ===

Only orientation N has been built and checked, and the abstract carries no SYMMETRY statement. The engine is
placed with its south edge towards the network interface and its north edge towards the matrix array. The
edges are listed below.

=====  ==========================================  ===============================
Edge   Faces                                       Signal pins
=====  ==========================================  ===============================
south  network interface                           ingress stream, 133 pins on M5
north  matrix array                                output stream, 67 pins on M5
west   APB master, clock, reset and scan sources   106 pins on M4
east   not named in the specifications             none
=====  ==========================================  ===============================

The M1 and M2 rails put VSS along the south and north edges, and the layout draws metal beyond both edges:
the rails' outer halves on M1 and M2 (0.009 um), the power grid's via pads on M3 to M5 (up to 0.023 um), and
the ends of the M5 and M9 straps (0.009 um). Nothing is drawn beyond the west and east edges. The abstract
closes each metal layer over the outline and adds an obstruction for each of these shapes, so the spacing to a
neighbour must allow for them. The threshold-voltage layers are closed to 0.023 um beyond the south and north
edges.

The project's abstract routing check places the abstract inside a block 20 um larger on every side, wires
each of the 306 signal ports to a pin of that block, and routes the nets on M2 to M7. In run 8 it routed
every net with no violation in the router's own rule check in each of the orientations N, FS, FN and S. No
DRC deck was run on such a block. The placer moved the engine onto the platform's routing tracks, so that
each pin lies on a track of its layer: asked for an origin at (20, 20) um, it took the lower-left corners
listed below. The chip must place the engine at the same offsets from its own M4 and M5 tracks.

===========  ===================  ===
Orientation  Lower-left corner    Run
===========  ===================  ===
N            (20.016, 20.016) um  8
FS           (20.016, 20.040) um  8
FN           (20.040, 20.016) um  8
S            (20.040, 20.040) um  8
===========  ===================  ===

The abstract as the writer gives it closed every layer to 0.023 um beyond the south and north edges. In the
same check it left 200 shorts at the M5 pins of those edges, so the hand-off cuts it as described.

2.2 Contents of the Outline
---------------------------

The engine holds a west region with the SRAMs and the top logic, and the eight tiles west to east at full
height. Their positions in run 4 are listed below, in um from the origin, as read from the final DEF.

=========================  =======================================  ===================  ===
Part                       x                                        y                    Run
=========================  =======================================  ===================  ===
west region                0 to 222.912                             0 to 131.760         4
ring SRAMs (eight)         0 to 183.148, four facing pairs          47.520 to 131.520    4
sink SRAMs (two)           137.700 to 183.148                       0 to 21.600          4
logic zone                 183.148 to 222.912                       0 to 131.760         4
u_tile_n (n = 0 to 7)      222.912 + 58.752 n, 52.704 wide          0 to 131.760         4
channels between tiles     6.048 wide                               0 to 131.760         4
east margin                686.880 to 692.928                       0 to 131.760         4
=========================  =======================================  ===================  ===

The channels hold buffers of the top's clock and scan_en trees, and the east margin also holds the eight scan
turn registers (section 6).

3 Pins
======

3.1 Pin-Order File
------------------

The pin order of both levels comes from one pin-order file, flow/pins.cfg, which is part of the hand-off. The
floorplan script of each level reads the sections of its level, places the pins from them and fixes them, and
the floorplan check of each level compares the placed pins with the file. The file enters the floorplan stage
of both levels, so a change reruns both. A change to a tile section also changes the tile abstract that the
engine is built with.

The file is plain text. A ``#`` starts a comment, and blank lines are ignored. Each section starts with a
header line, and the lines below it name the pins in order along the edge, as listed below.

=============================  =================================================================
Line                           Meaning
=============================  =================================================================
``[LEVEL EDGE LAYER]``         pins of LEVEL (tile or engine) on EDGE (west, east, north or
                               south), drawn on LAYER (M4 or M5)
``[LEVEL west east LAYER]``    partner pins, one name for the west edge and one for the east
                               edge on each line, placed at the same offset on both edges
``name``                       one pin, or one name for each edge of a partner section
``name[msb:lsb]``              a bus, which stands for its bits from lsb to msb
=============================  =================================================================

Pins are listed from the south end of a west or east edge and from the west end of a north or south edge. The
two buses on one partner line must have the same width. The script takes the tracks of the layer along the
edge, within a span that the floorplan sets, and drops those that lie within the wide-metal spacing of a
supply strap on the same layer. For a partner section it keeps only the tracks that are free on both edges. It
then spreads the pins of a section evenly over the free tracks. Each pin is a rectangle of the layer's wire
width on its track, at the die edge, long enough for the layer's minimum area. The floorplan fails if a name
is not a port, if a line has the wrong number of names, if the pins do not fit, or if a port is left without a
pin.

The spans that the floorplans set in run 4 are listed below, in um along each edge, as the scripts derive them
from the outline and the macro positions of section 2.2.

======  =====  ===================  ===================================================
Level   Edge   Span                 Basis
======  =====  ===================  ===================================================
tile    west   1.000 to 130.760     1 um from the corners
tile    east   1.000 to 130.760     1 um from the corners
tile    north  25.352 to 27.352     2 um at the middle of the edge
engine  west   1.000 to 45.520      below the ring SRAM row, 2 um clear of it
engine  south  1.000 to 135.700     west of the sink SRAMs, 2 um clear of them
engine  north  184.600 to 221.912   over the logic zone, 1 um clear of the ring row and
                                    of tile 0
======  =====  ===================  ===================================================

3.2 Engine Pins
---------------

The engine's signal pins in run 4 are listed below by interface, as read from its abstract. Offsets are pin
centres in um, from the south end of the west edge and from the west end of the south and north edges. Buses
run from bit 0 at the lower offset, and each edge follows the order of the pin-order file.

==========  ===================  =========  =====  =====  ====  ==================
Interface   Pins                 Direction  Edge   Layer  Bits  Offset (run 4)
==========  ===================  =========  =====  =====  ====  ==================
scan        scan_out[9:0]        output     west   M4     10    1.212 to 5.004
scan        scan_in[9:0]         input      west   M4     10    5.388 to 9.180
scan        scan_en              input      west   M4     1     9.612
core clock  rst_n                input      west   M4     1     10.044
core clock  clk                  input      west   M4     1     10.428
APB         presetn              input      west   M4     1     10.860
APB         pclk                 input      west   M4     1     11.292
APB         psel                 input      west   M4     1     11.724
APB         penable              input      west   M4     1     12.156
APB         pwrite               input      west   M4     1     12.540
APB         paddr[11:0]          input      west   M4     12    12.972 to 17.580
APB         pwdata[31:0]         input      west   M4     32    18.012 to 31.020
APB         prdata[31:0]         output     west   M4     32    31.452 to 44.508
APB         pready               output     west   M4     1     44.892
APB         pslverr              output     west   M4     1     45.324
ingress     s_axis_tvalid        input      south  M5     1     1.692
ingress     s_axis_tready        output     south  M5     1     2.940
ingress     s_axis_tlast         input      south  M5     1     4.188
ingress     s_axis_tuser[1:0]    input      south  M5     2     4.956 to 6.684
ingress     s_axis_tdata[127:0]  input      south  M5     128   7.884 to 135.324
output      m_axis_tvalid        output     north  M5     1     184.860
output      m_axis_tready        input      north  M5     1     185.340
output      m_axis_tlast         output     north  M5     1     185.868
output      m_axis_tdata[63:0]   output     north  M5     64    186.348 to 221.628
==========  ===================  =========  =====  =====  ====  ==================

Neighbouring pins lie 0.384 to 0.432 um apart on the west edge, 0.720 to 1.728 um on the south edge and 0.480
to 1.008 um on the north edge, where supply straps take tracks. Each M4 pin is 0.084 um deep and 0.024 um
wide, and each M5 pin 0.024 um wide and 0.084 um deep. The supply pins are described in section 9.

3.3 Tile Pins
-------------

The tile pins lie inside the engine and are not connected by the chip. They matter to a team that times the
engine's netlist with the tile models. In run 4 each of the 382 west-edge pins of swa_tile has its partner on
the east edge at the same offset (largest difference 0.000 um by the targets check), all on M4 between 1.164
and 130.572 um. The clk and scan_en pins lie on the north edge on M5, at 25.836 and 26.844 um from the west
edge of the tile.

4 Clocks
========

4.1 Clocks and Modes
--------------------

The engine has two clocks, asynchronous to each other, and two modes. Their periods are listed below. The
uncertainty is 27 ps for setup and 8 ps for hold on both clocks in both modes, and the derates are 5%, or 10%
on the SRAMs.

=====  ====  ===================  ==========  ============================================
Clock  Port  Mode func            Mode shift  Domain
=====  ====  ===================  ==========  ============================================
clk    clk   888.9 ps, 1.125 GHz  10 ns       core logic, SRAMs, tiles, scan chains 0 to 8
pclk   pclk  5 ns, 200 MHz        10 ns       APB registers, scan chain 9
=====  ====  ===================  ==========  ============================================

Mode func holds scan_en at 0. Mode shift holds scan_en at 1 and runs both clocks at 100 MHz on the same pins
and trees. Paths between the two clocks end at synchronizers or at registers loaded under a synchronized
handshake, and are bounded to one clk period (888.9 ps) without a hold check.

4.2 Insertion Delay
-------------------

The chip's tree must treat each clock pin of the engine as a sink whose registers lie behind the insertion
delays below, and balance the neighbours' registers against them at each corner. The port budgets of section 7
count from the mean arrival at the engine's registers, which the sign-off command of run 4 measured over the
top's registers, with the tiles timed through their models, and which the last column lists. The ranges were
derived from the run 4 databases for these notes, by timing the engine flat with the netlists and extracted
parasitics of both levels, propagated clocks and the functional constraints. Each range runs from the earliest
arrival with the early derate to the latest arrival with the late derate, in ps from the clock pin.

=====  ======  ===========================  ===============  ===============  ===
Clock  Corner  Flip-flops, tiles and top    SRAM clock pins  Mean, sign-off   Run
=====  ======  ===========================  ===============  ===============  ===
clk    SS      449.6 to 561.9               473.0 to 569.7   502.7            4
clk    TT      343.6 to 431.4               363.2 to 442.8   386.6            4
clk    FF      283.7 to 359.0               300.7 to 369.9   320.4            4
pclk   SS      100.4 to 118.2                                108.4            4
pclk   TT      73.3 to 86.3                                  79.2             4
pclk   FF      58.7 to 68.9                                  63.4             4
=====  ======  ===========================  ===============  ===============  ===

The figures include the BUFx4_ASAP7_75t_R that the constraints place at each input, the clock pins included.
With an ideal edge at the pin they are lower by up to 10.6 ps on clk and 26.5 ps on pclk at SS, and by up to
4.7 ps and 9.9 ps at FF. The SS model gives the pclk pin 9.1 fF and the clk pin 2.3 fF. The same mean
procedure run in the router, which wrote the resolved constraints of the hand-off, puts the clk mean 4.3 to
4.8 ps earlier than sign-off does (497.9 ps at SS) and the pclk mean within 1 ps. The models also carry the
clock trees of the engine as minimum and maximum clock tree paths on clk and pclk, written without the driving
cell.

4.3 Tree Inside the Engine
--------------------------

The engine's tree runs east from the west-edge clk pin to the tiles' north-edge clock pins, and each tile's
tree starts there. The figures of the targets check of run 4 are listed below, as late arrivals in ps, against
the budgets at SS of the Holyhead-SWA Engine Specification, section 12.

=================================  ==============  ==============  ============  ===
Figure                             SS              FF              Budget at SS  Run
=================================  ==============  ==============  ============  ===
clk pin to the tile clock pins     313.9 to 328.6  205.4 to 220.7  340           4
spread of the tile clock pins      14.8            15.3            20            4
tile clock pin to tile flip-flops  216.0 to 232.6  124.8 to 137.7  240           4
clk pin to the top's flip-flops    525.2 to 549.2  331.7 to 355.7                4
clk pin to any flip-flop           561.9           359.0           580           4
skew across the engine, clk        36.8            30.8            80            4
skew within a tile                 16.5            12.9            60            4
pclk pin to any flip-flop          118.2           68.9            580           4
skew across the engine, pclk       3.1             2.0             80            4
=================================  ==============  ==============  ============  ===

5 Resets and Power-On Order
===========================

Both resets are asynchronous and active low. Each passes a two-stage synchronizer and two registers of its
clock domain, so that clock must run while the pin is low. The edges at which each domain enters and leaves
reset are given in the Holyhead-SWA Engine Specification, section 10.2. The minimum low times are listed
below.

=======  =====  =======================  ========================
Pin      Clock  Domain                   Minimum low time
=======  =====  =======================  ========================
rst_n    clk    core logic and tiles     4 clk periods (3.56 ns)
presetn  pclk   APB registers            4 pclk periods (20 ns)
=======  =====  =======================  ========================

At power-on both resets are low. rst_n must stay low until presetn has been low, with pclk running, for its
minimum length of 4 pclk periods. The APB side of the configuration transfer then holds known values before
the core first samples it. Afterwards either reset can be applied alone at any time. The four-state reset
check of run 4 passed with this order on the RTL, the synthesized netlists and the routed netlists of both
levels, with each reset held for eight edges of its clock. After run 7 it also passed on the RTL and the
routed netlists with each reset held for its minimum of four edges, rst_n then rising within one clk period
after presetn has been low for four pclk edges. The testbench's reset runs apply a reset of one domain alone
for its minimum length.

After rst_n rises, the tiles leave reset one after another along the feed chain, and s_axis_tready stays low
until the core has fetched the configuration from the APB domain. The ingress then drops beats until it takes
a START packet, as the Holyhead-SWA Interface Specification, section 2.6, describes.

6 Scan
======

Scan is full. All flip-flops are on chains except the first stage of each synchronizer and the reset
synchronizers. The ten chains of run 4 are listed below. The counts come from the scan shift check of the
routed netlists, which shifted all ten chains correctly, and include the turn register of each tile chain.

======  =====  =========  ========  =====================================================  ===
Chain   Clock  Elements   scan_out  Path                                                   Run
======  =====  =========  ========  =====================================================  ===
0 to 7  clk    6,809 or   true      scan_in[k] east through tiles 0 to 7, turn register    4
               6,817                scan_turn[k], west through tiles 7 to 0, scan_out[k]
8       clk    3,397      inverted  the top's core flip-flops                              4
9       pclk   60         true      the APB flip-flops                                     4
======  =====  =========  ========  =====================================================  ===

Chains 3 and 7 hold 852 flip-flops in each tile and the turn register (6,817), and the other tile chains 851
in each tile and the turn register (6,809). The chains shift in mode shift at 100 MHz, so a full load of the
longest chain takes 6,817 cycles (68.2 us). While scan_en is high the clock gates are open and the SRAMs' chip
enables are held off. In mode func scan_en must be held at 0.

Neither mode times a change of scan_en. The engine-model check of run 7 times scan_en from an edge at the pin
against each clock (section 10.2). From its flat view, the window for a change of scan_en at the pin is
listed below, with the constraints' uncertainty and derates: the change must come at least the first figure
after a clk edge, and at least the second figure before the first clk edge at which every flip-flop and clock
gate must see it. The models carry the same arcs within 3.3 ps.

======  ===================  ==================================  ===
Corner  After a clk edge     Before the first edge that sees it  Run
======  ===================  ==================================  ===
SS      395.5 ps             1,626.3 ps                          7
TT      318.3 ps             1,088.7 ps                          7
FF      277.9 ps             789.2 ps                            7
======  ===================  ==================================  ===

The latest flip-flops that scan_en reaches are in u_tile_7, about 2.0 ns from the pin at SS. At SS and TT the
window spans more than one clk period, so scan_en must change while clk is stopped or runs at the shift rate
of 10 ns.

The turn registers are plain DFFHQNx1_ASAP7_75t_R flip-flops in the east margin, each level with its chain's
pins on u_tile_7. They are clocked from u_tile_7's clock pin through one chain of six clock buffers that all
eight share. Their cell origins in run 4 are listed below, as read from the final DEF.

=====  ============  =======  =======  ===
Chain  Instance      x (um)   y (um)   Run
=====  ============  =======  =======  ===
0      scan_turn[0]  689.364  1.080    4
1      scan_turn[1]  689.364  17.820   4
2      scan_turn[2]  689.364  31.320   4
3      scan_turn[3]  689.364  48.330   4
4      scan_turn[4]  689.364  63.450   4
5      scan_turn[5]  689.364  80.460   4
6      scan_turn[6]  689.364  97.470   4
7      scan_turn[7]  689.364  113.940  4
=====  ============  =======  =======  ===

7 Port Budgets
==============

7.1 Budgets
-----------

The port budgets of both modes are listed below, as the constraints and the engine's sign-off configuration
give them. A budget is the part of the period that lies outside the engine, counted from the mean clock
arrival at its registers (section 4.2). All budgets have a minimum delay of 0. Each input is assumed to be
driven by a BUFx4_ASAP7_75t_R, and each output to drive 10 fF, so a weaker driver or a larger load must be
timed again.

=========  =====================================  =====  ==============================  ==========
Interface  Ports                                  Clock  Mode func                       Mode shift
=========  =====================================  =====  ==============================  ==========
ingress    s_axis_tdata, s_axis_tuser,            clk    355 ps                          3.0 ns
           s_axis_tlast, s_axis_tvalid in,
           s_axis_tready out
output     m_axis_tready in, m_axis_tdata,        clk    400 ps                          3.0 ns
           m_axis_tlast, m_axis_tvalid out
APB        paddr, psel, penable, pwrite, pwdata   pclk   2.5 ns                          3.0 ns
           in, prdata, pready, pslverr out
scan       scan_in[8:0], scan_out[8:0]            clk    177.8 ps, a fifth of period     3.0 ns
scan       scan_in[9], scan_out[9]                pclk   1.0 ns, a fifth of period       3.0 ns
scan       scan_en                                clk    held at 0                       held at 1
reset      rst_n                                  clk    888.9 ps to the synchronizer    3.0 ns
reset      presetn                                pclk   888.9 ps to the synchronizer    3.0 ns
=========  =====================================  =====  ==============================  ==========

In mode func the reset pins are asynchronous. Their paths are bounded to one clk period without clock latency
and have no hold check. In mode shift both clocks run at 10 ns and the reset pins are timed like the other
inputs of their clock. The scan ports carry no data in mode func, and their budget there only keeps the chain
ends timed and checked for hold.

7.2 Margins
-----------

The worst slack that the budgets leave in mode func is listed below by interface. It was derived for these
notes from the run 4 netlist and parasitics of the engine with the tile models and the functional constraints,
one corner at a time, as sign-off times the engine. The sign-off report of run 4 names the same worst setup
path of the engine, from m_axis_tready into the output FIFO, at 25.7 ps.

==============  ==============================  ==============================  ===
Interface       Worst setup slack at SS         Worst hold slack at FF          Run
==============  ==============================  ==============================  ===
ingress         64 ps at s_axis_tdata[74]       17 ps at s_axis_tlast           4
output          26 ps at m_axis_tready          25 ps at m_axis_tready          4
APB             1,857 ps at paddr[9]            10 ps at pwdata[6]              4
scan 0 to 8     105 ps at scan_out[4]           25 ps at scan_in[8]             4
scan 9          3,783 ps at scan_out[9]         11 ps at scan_in[9]             4
rst_n           645 ps to the bound             not checked                     4
presetn         788 ps to the bound             not checked                     4
==============  ==============================  ==============================  ===

In mode shift all ports keep more than 6.3 ns of setup slack. The hold slacks are those of mode func, and the
reset pins, which are checked for removal there, keep 33 ps on rst_n and 12 ps on presetn at FF.

8 Power
=======

8.1 Supply Current
------------------

The power of run 4 was found by the sign-off command at TT (0.70 V, 25 C) in mode func, on the routed netlist
with extracted parasitics, from the activity of the testbench's workload run on that netlist (one sequence of
25 blocks, 18.6 us). The activity comes from a run without cell delays, so glitch power is left out. The parts
are listed below, with the mean supply current at 0.70 V derived from them.

==========================  ==========  ============  ==================================================  ===
Part                        Power (mW)  Current (mA)  Basis                                               Run
==========================  ==========  ============  ==================================================  ===
eight tiles                 82.4        117.6         10.29 mW each, from the tile's sign-off run on the  4
                                                      same workload
ten SRAMs                   67.8        96.8          31.8 mW from their typical views, and the           4
                                                      specification's budgets of 4 mW per 256x128 and
                                                      2 mW per 128x64 on top
top logic and clock tree    10.2        14.5          the engine's top-level cells, of which the clock    4
                                                      tree takes 2.6 mW
engine                      160.3       229.0                                                             4
==========================  ==========  ============  ==================================================  ===

Each tile draws 14.7 mA. The figures are means over the workload. No peak or dynamic current was found, and
the Liberty models carry no power data. The SRAM share rests on typical views and fixed budgets, so these
figures are estimates (section 11).

8.2 Bumps and IR Drop
---------------------

The engine is fed from bumps above its M9 straps. The static IR drop of run 4 assumes the bump pattern below
for each rail, in um from the origin of the engine, and the bump map of the chip must give each engine at
least this much.

==============================  ======================================================  ===
Item                            Value                                                   Run
==============================  ======================================================  ===
pitch along the strip           40 um per rail, VDD and VSS alternating                 4
pitch across the strip          30 um per rail                                          4
VDD bump columns                x = 6.6 + 40 k, k = 0 to 17 (18 columns)                4
VSS bump columns                x = 24.0 + 40 k, k = 0 to 16 (17 columns)               4
bump rows                       y = 10.88 + 30 j, j = 0 to 4                            4
feed of one bump                points 4 um apart along its M9 strap under a 16 um      4
                                pad, those beyond the die left out
feed points                     414 on VDD, 391 on VSS                                  4
==============================  ======================================================  ===

The top row lies 0.88 um below the north edge, so its pads reach 7.1 um over the matrix array. The feed points
stand in the engine's sign-off configuration and are written by scripts/bump_sources.py, which takes the two
pitches as options and holds the first column of each rail and the first row fixed.

The drops of run 4 are listed below, from its targets check and sign-off reports. They are static, at the
power of section 8.1, with ideal supplies at the feed points for the engine and at the M5 supply pins for the
tile, and the drops of the two levels add.

====  =====================  ========================================  ===============  ===
Rail  Tile (share 1.2%)      Engine (share 1.8%)                       Sum (limit 3%)   Run
====  =====================  ========================================  ===============  ===
VDD   0.18% (1.28 mV)        1.39% (9.72 mV, in u_tile_2)              1.57%            4
VSS   0.17% (1.16 mV)        1.58% (11.0 mV, in u_tile_7)              1.74%            4
====  =====================  ========================================  ===============  ===

Run 9 took power and drop of both levels at SS and FF as well, on the same layouts, each level at one corner
with the tile counted at that corner. The figures are listed below. No share is exceeded, and the smallest
margin is the engine's VSS drop at FF, 1.70% against 1.8%. The figures of section 8.1 and the table above
stay those of TT, which the sign-off configurations use.

======  ============  =====================  =====================  ==============  ===
Corner  Engine power  VDD (tile + engine)    VSS (tile + engine)    Limit per rail  Run
======  ============  =====================  =====================  ==============  ===
SS      142.85 mW     0.18 + 1.57 = 1.75%    0.16 + 1.58 = 1.74%    3%              9
TT      160.29 mW     0.18 + 1.39 = 1.57%    0.17 + 1.58 = 1.74%    3%              9
FF      188.23 mW     0.20 + 1.50 = 1.69%    0.18 + 1.70 = 1.88%    3%              9
======  ============  =====================  =====================  ==============  ===

9 Layers
========

Signals use M2 to M5 in the tiles and M2 to M7 at the engine's top level, and M1 holds only the cells' pins
and the rails. M8 and M9 carry power only, and the sign-off routing check of run 4 found no signal net above
M5 in the tile or above M7 in the engine. The use of each layer in run 4 is listed below, with the signal wire
of one tile and of the engine's top level as read from their final DEFs.

=====  =========================  ================================  ==========  ===========  ===
Layer  Tile                       Engine top level                  Tile wire   Engine wire  Run
=====  =========================  ================================  ==========  ===========  ===
M1     cell pins, supply rails    cell pins, supply rails           0           0            4
M2     signals, supply rails      signals, supply rails             25.9 mm     31.3 mm      4
M3     signals                    signals                           39.8 mm     54.9 mm      4
M4     signals, west and east     signals, west pins                42.6 mm     61.7 mm      4
       pins
M5     signals, supply straps     signals, supply straps, south     26.1 mm     41.5 mm      4
       and pins, clk and          and north pins
       scan_en pins
M6     not used                   signals, supply straps            0           41.0 mm      4
M7     not used                   signals, supply straps            0           14.7 mm      4
M8     not used                   supply straps                     0           0            4
M9     not used                   supply straps and pins            0           0            4
=====  =========================  ================================  ==========  ===========  ===

The M9 straps are the supply pins that the chip connects. They are 1.6 um wide and run the full height, 35 on
each rail at a pitch of 20 um, with VDD at x = 6.6 + 20 k and VSS at x = 4.0 + 20 k (k = 0 to 34). The M8
straps are 1.6 um wide and run the full width, 12 on each rail at a pitch of 10.8 um, with VDD at y = 6.6 +
10.8 k and VSS at y = 4.0 + 10.8 k (k = 0 to 11). The abstract also marks the ends of the M1 and M2 rails and
of the M6 and M8 straps on the west and east edges, and of the M5 straps over the sink SRAMs on the south
edge, as supply pin shapes. It obstructs M1 to M9 over the whole outline, so no chip wiring can cross the
engine.

10 Accuracy of the Models
=========================

10.1 Tile Models
----------------

The tile is handed off with Liberty models at SS, TT and FF, and slack on each tile port path, timed with the
models, must lie within 10 ps of flat timing. The flat timing check of the project measures this on the routed
databases. It times the engine twice at each corner, once flat with the tile netlists and both levels'
extracted parasitics, and once with the tile models in place of the tiles. For all input pins of the tiles
except clk and scan_en, and for the outputs of tile 0 that the top reads, it compares the worst slack through
the pin in the two views. The results of run 4 are listed below, as the slack with the models minus the flat
slack.

======  =====  =====  ===================  ==============================  =================  ===
Corner  Check  Pins   Largest difference   At                              Worst flat slack   Run
======  =====  =====  ===================  ==============================  =================  ===
SS      setup  3,064  -0.8 ps              u_tile_0/drain_out_data[25]     105.7 ps           4
SS      hold   3,064  -0.2 ps              u_tile_4/feed_in_qdata[64]      90.5 ps            4
TT      setup  3,064  -0.6 ps              u_tile_7/feed_in_dsel[7]        285.0 ps           4
TT      hold   3,064  -0.3 ps              u_tile_4/feed_in_vidx[0]        54.8 ps            4
FF      setup  3,064  -0.4 ps              u_tile_0/drain_out_data[13]     384.5 ps           4
FF      hold   3,064  -0.2 ps              u_tile_0/drain_out_data[3]      30.9 ps            4
======  =====  =====  ===================  ==============================  =================  ===

All 18,384 comparisons pass. The 65 drain inputs of u_tile_7 are tied and have no timed path. By the groups of
the check, the models read at most 0.1 ps optimistic, on hold into tile 7 from the turn registers at TT and
FF. The worst hold between neighbouring tiles is 63.0 ps at FF, at u_tile_6/feed_in_qdata[95].

10.2 Engine Models
------------------

The engine's models at SS, TT and FF are the views that the chip times the engine by. The engine-model check
of the project compares them with flat timing of the routed engine. At each corner it times the engine twice:
once flat, with the netlists and extracted parasitics of both levels, and once as a single instance of the
engine's model. Both views read the functional constraints with scan_en free, as the models are written, and
count each port budget from the clock edge at the port, since the model holds no registers to take a mean
arrival over. The constraints bound the resets by one period without clock latency and give scan_en no budget,
and a model carries neither, so both views time these three ports against their clocks from an edge at the
port as well. For every port except clk and pclk, the check compares the worst setup and hold slack of the two
views and fails where they differ by more than 10 ps. The results of run 7 are listed below, as the slack with
the models minus the flat slack.

======  =====  =====  ===================  ==============================  ===
Corner  Check  Ports  Largest difference   At                              Run
======  =====  =====  ===================  ==============================  ===
SS      setup  302    -3.3 ps              scan_en                         7
SS      hold   300    +1.6 ps              s_axis_tdata[22]                7
TT      setup  302    -2.5 ps              scan_en                         7
TT      hold   300    +1.6 ps              s_axis_tdata[22]                7
FF      setup  302    -1.6 ps              pready                          7
FF      hold   300    -1.4 ps              pwdata[7]                       7
======  =====  =====  ===================  ==============================  ===

All 1,806 comparisons pass. The models read at most 1.1 ps optimistic on setup (pwdata at each corner) and
1.6 ps on hold (s_axis_tdata[22] at SS and TT). rst_n and presetn have no hold check in either view, as the
constraints give them none. The slacks themselves are not the engine's margins, because the budgets count from
the clock edge at the port and not from the mean arrival at the registers (section 7.2 lists the margins).

Through the models, the chip times rst_n and presetn as inputs of clk and pclk, with the clock latency
counted, and not by the bound of the constraints. The models leave out the delay bounds and hold exceptions
between clk and pclk.

11 Estimates
============

The SRAM macros come with a typical timing and power view only. Timing derates them by 10% in place of the 5%
of other cells, and the figures below rest on them and are estimates:

* the slack of paths to or from an SRAM at all corners, and the arcs of the engine models that pass an SRAM at
  SS and FF,
* the arrival at the SRAM clock pins (section 4.2), which the tree reaches through the typical pin loads,
* the SRAM share of the power and the supply current (section 8.1), together with the engine totals,
* the static IR drop (section 8.2), which is found at that power.

12 Release 1.2
==============

Release 1.2 adds one register function. A STATUS write with pwdata[3] = 1 clears protocol_error, and a STATUS
write no longer answers pslverr (Holyhead-SWA Interface Specification, sections 4.1 and 4.5). The change was
made as an ECO on the final database of release 1.1 (Run 10: Error Clear ECO on the Frozen Engine), and the
engine of release 1.2 is that ECO engine. For the chip, the register behaviour and the timing arcs of the
models change, and nothing else. The items below compare the two engines.

==========================  =========================================================================  ===
Item                        Release 1.2 against release 1.1                                            Run
==========================  =========================================================================  ===
ports, pins, pin order      unchanged (the sign-off frozen check)                                      10
outline, abstract           unchanged; the abstract equals release 1.1's below its banner              10
power grid, bumps           unchanged                                                                  10
registers                   STATUS bit 3 is write-one-to-clear; a STATUS write answers no pslverr      10
models                      the same 306 pins and 501 arcs; APB and pclk arcs moved (below)            10
scan chains                 chain 8 holds 3,399 elements (was 3,397), chain 9 holds 63 (was 60)        10
top cells                   22,597 (was 22,496): 107 added and 6 removed                               10
==========================  =========================================================================  ===

The arcs of the SS models that moved by more than 2 ps are listed below, from scripts/lib_arcs.py on the
committed models (views/swa_engine_SS.lib against views/eco/swa_engine_SS.lib). The APB inputs feed the new
next state of pslverr and the clear request, and the new pclk flip-flops load the pclk tree.

============================  ===========  ======  ==========  ==========  ========
Arc                           Clock        Tables  1.1 (ps)    1.2 (ps)    Change
============================  ===========  ======  ==========  ==========  ========
paddr[*] hold                 pclk rising  19      -26.6       -90.8       -64.2
pwrite hold                   pclk rising  2       46.4        14.6        -31.8
pwdata[*] hold                pclk rising  32      -68.6       -49.8       +18.8
paddr[*] setup                pclk rising  20      577.3       566.2       -11.1
pwdata[*] setup               pclk rising  45      493.8       503.8       +10.0
psel hold                     pclk rising  1       41.3        36.3        -5.0
pwrite, penable setup         pclk rising  4       332.2       336.1       +3.9
scan_en setup                 pclk rising  2       415.9       435.7       +19.8
prdata[*] clock to output     pclk rising  51      396.9       428.6       +31.7
pready clock to output        pclk rising  2       513.4       534.7       +21.3
pslverr clock to output       pclk rising  2       581.0       583.6       +2.6
pclk minimum period           pclk         2       561.0       563.3       +2.3
m_axis_tvalid, s_axis_tready  clk rising   4       1040.9      1045.2      +4.3
============================  ===========  ======  ==========  ==========  ========

Each row gives the largest value of the arc's tables in each model, for the table that moved most. The
budgets of section 7 hold with margin: the latest APB output is pslverr at 583.6 ps against the 2.5 ns output
budget, and the pclk period is 5 ns.

The release 1.2 views are views/eco/swa_engine.lef and views/eco/swa_engine_SS.lib, _TT.lib and _FF.lib,
and make handoff-eco writes every hand-off view of the ECO engine to build/eco/handoff/. Sections 1 to 11
describe release 1.1. Their figures hold for release 1.2 except where this section gives another.

13 Speed Grade of 1.25 GHz
==========================

13.1 What Differs
-----------------

The 1.25 GHz grade is a second build of release 1.2 with the core clock at 800 ps (Holyhead-SWA Engine
Specification, section 17). It has the function, SRAMs, outline, pin positions and pin order of release 1.2 at
both levels, so the chip's strip floorplan does not change. Its levels are tile_fast and engine_fast, and its
views stand in views/fast under the release names. The figures below come from run 13 (Runs 12 and 13: Speed
Grade of 1.25 GHz), made on commits 01d9a12 to 2e95fec, and from the release run of release 1.3 (run 14) where
the text says so.

The items below compare the grade's engine with release 1.2's ECO engine.

==========================  ============================================================================
Item                        1.25 GHz grade against release 1.2
==========================  ============================================================================
function, registers         unchanged (release 1.2's RTL; sign-off proves the netlists equal to it)
ports, pins, pin order      unchanged (the sign-off frozen check on both levels)
outline                     unchanged, 692.928 x 131.76 um, tiles 52.704 x 131.76 um
abstracts                   both equal release 1.2's below their banners
clk                         period 800 ps in func; shift and APB clocks unchanged
port budgets                ingress 320 ps, output stream 360 ps (40% and 45% of the period)
crossing and reset bounds   800 ps, one clk period
power grid                  M7 straps at 5.4 um in place of 10.8 um; every other layer, the bumps and the
                            M9 supply pins unchanged
cells                       tile 21,205 placed (was 21,126), engine's own 23,921 (was 22,597)
SLVT share                  tile 5.2% (was 3.9%), engine 5.6% (was 2.5%), limit 35%
utilization                 tile 58.88% (was 58.56%), west region 52.42% (was 52.05%)
==========================  ============================================================================

13.2 Timing Models
------------------

The models of both levels have the same pins and arcs as release 1.2's (306 pins and 501 arcs in the engine,
766 pins and 1,152 arcs in the tile), with new values, because both levels were synthesized and laid out
afresh. The arcs of the engine's SS model that integration reads first are listed below, from
scripts/lib_arcs.py on the committed models (views/eco/swa_engine_SS.lib against
views/fast/swa_engine_SS.lib). Each row gives the largest value of the arc's tables, for the table that moved
most, as in section 12.

==========================  ===========  ==========  ==========  ========
Arc                         Clock        1.2 (ps)    1.3 (ps)    Change
==========================  ===========  ==========  ==========  ========
clk minimum period          clk          861.8       767.4       -94.4
m_axis_tdata[*] to output   clk rising   892.0       1006.1      +114.1
m_axis_tlast to output      clk rising   913.7       1016.2      +102.5
m_axis_tvalid to output     clk rising   1045.2      1015.1      -30.1
s_axis_tready to output     clk rising   1034.0      1083.0      +49.0
m_axis_tready setup         clk rising   -50.4       -143.9      -93.5
m_axis_tready hold          clk rising   432.0       473.2       +41.2
s_axis_tdata[*] setup       clk rising   -4.9        -138.2      -133.3
s_axis_tdata[*] hold        clk rising   364.8       425.4       +60.6
s_axis_tuser[*] setup       clk rising   -53.0       -191.4      -138.4
rst_n setup                 clk rising   -147.9      -177.5      -29.6
pclk minimum period         pclk         563.3       546.4       -16.9
prdata[*] to output         pclk rising  401.7       450.5       +48.8
pslverr to output           pclk rising  583.6       619.6       +36.0
paddr[*] setup              pclk rising  565.4       439.0       -126.4
pwdata[*] setup             pclk rising  526.9       426.9       -100.0
scan_en hold                pclk rising  -140.2      161.6       +301.8
scan_en setup               clk rising   1616.7      1495.2      -121.5
scan_out[*] to output       clk rising   1032.8      1179.2      +146.4
==========================  ===========  ==========  ==========  ========

The port budgets of section 7 and of the grade hold at their operating points, as the sign-off slack of
each level shows, while the table values above reach to the largest load and slew of each table. The
engine's minimum clk period in the SS model is 767.4 ps, 32.6 ps under the grade's period.

The tile's models serve only to time the engine netlist, and their arcs moved by up to 110 ps, at the largest
table values, since the feed and drain registers were sized afresh. The flat timing check holds them to within
10 ps of flat timing.

13.3 Power and IR Drop
----------------------

Power and static IR drop of both levels at each corner, from the workload run, are listed below, from the
power corners of run 14 (make power-corners and make power-corners-fast), with release 1.2's in brackets.
Each engine counts every tile with the tile's run at the same corner. The drops are static, with the bumps
of section 8.2 as ideal sources.

======  ==================  ==================  ====================  ====================
Corner  Tile power (mW)     Engine power (mW)   Engine drop VDD (%)   Engine drop VSS (%)
======  ==================  ==================  ====================  ====================
SS      9.33 (8.37)         155.30 (142.85)     1.44 (1.57)           1.35 (1.58)
TT      11.48 (10.29)       174.80 (160.29)     1.18 (1.39)           1.34 (1.58)
FF      14.97 (13.42)       206.14 (188.23)     1.17 (1.50)           1.45 (1.70)
======  ==================  ==================  ====================  ====================

The tile's own drop is 0.24% to 0.27% on each rail, against its share of 1.2%. The grade draws 8.7% to
9.5% more power than release 1.2, and its engine grid (M7 at half the pitch) keeps the engine's drop
below release 1.2's. The worst rail is VSS at FF, 0.27% + 1.45% = 1.72% of the 3% limit. The tile's
leakage stays at 0.01 mW to 0.15 mW, with 5.2% of its cells SLVT. The SRAM figures rest on the power
budgets of section 8.1.

13.4 Checks
-----------

Both levels of the grade gave SIGNOFF PASS in run 13, tile_fast with 29 checks and engine_fast with 31,
each with a frozen check of its ports, pins, pin order and outline against release 1.2's final DEF. The
project's own checks passed on both (make check-own-fast): every scan chain shifts, every control output is
known after reset at normal and minimum reset lengths, the tile models agree with flat timing to 0.7 ps at
every tile port pin and the engine models to 2.8 ps at every engine port, at SS, TT and FF, the abstract
routes from outside in four orientations, and every target is met. The bench is the ECO engine's on the
same RTL, run at 800 ps.

13.5 Release 1.4
----------------

Release 1.4 is a power revision of the grade, with the same levels, names and views in views/fast. Its
figures come from run 17 (Runs 15 to 17: Power of the Grade), the sign-off runs of commit adc9506, and from
the release run of release 1.4 (run 18) where the text says so. The items below compare it with release 1.3's
grade.

===========================  ============================================================================
Item                         Release 1.4 against release 1.3's grade
===========================  ============================================================================
function, registers          unchanged: the same RTL with clock gates on the registers' own load
                             conditions (16 in each tile, 34 in the top); no stage or cycle count moved
ports, pins, pin order       unchanged (the sign-off frozen check on both levels)
outline, abstracts           unchanged; both LEF views equal release 1.3's
power grid                   unchanged (M7 straps at 5.4 um)
clock tree                   the engine's tree and clock gates on SLVT cells, the tiles' on LVT cells
clk pin to any flip-flop     542.6 ps at SS (was 593.6), within the 580 ps budget; tile clock pins 294.4
                             to 303.5 ps (was up to 361.3), spread 9.1 ps
clk insertion in the model   443.9 to 539.3 ps at SS (was 490.0 to 575.1), first slew index, rising
pclk insertion in the model  55.8 to 60.1 ps at SS (was 102.6 to 110.1)
SLVT share                   tile 7.0% (was 5.2%), engine 6.6% (was 5.6%), limit 35%
utilization                  tile 58.79% (was 58.88%), west region 51.79% (was 52.42%)
power at TT, workload        tile 10.695 mW (was 11.48), engine 163.05 mW (was 174.80)
===========================  ============================================================================

The chip's tree must balance its neighbours against the new insertion delays: the engine's registers are
now reached about 36 to 46 ps earlier on clk and about 47 ps earlier on pclk. The models of both levels have
the same pins and arcs as release 1.3's (306 pins and 501 arcs in the engine, 766 pins and 1,152 arcs in the
tile), with new values. The engine's SS arcs that integration reads first are listed below, from
scripts/lib_arcs.py on the committed models (views/fast/swa_engine_SS.lib of release 1.3 and of release 1.4),
in the same form as section 13.2.

==========================  ===========  ==========  ==========  ========
Arc                         Clock        1.3 (ps)    1.4 (ps)    Change
==========================  ===========  ==========  ==========  ========
clk minimum period          clk          767.4       783.0       +15.6
m_axis_tdata[*] to output   clk rising   1021.1      965.9       -55.2
m_axis_tlast to output      clk rising   966.0       863.2       -102.8
m_axis_tvalid to output     clk rising   1066.6      892.1       -174.4
s_axis_tready to output     clk rising   1083.0      1013.0      -70.0
m_axis_tready setup         clk rising   -169.2      -124.9      +44.3
m_axis_tready hold          clk rising   469.3       393.5       -75.8
s_axis_tdata[*] setup       clk rising   -127.9      -132.0      -4.2
s_axis_tdata[*] hold        clk rising   443.9       401.0       -43.0
s_axis_tuser[*] setup       clk rising   -207.3      -157.9      +49.4
rst_n setup                 clk rising   -177.5      -182.4      -4.9
pclk minimum period         pclk         546.4       492.8       -53.6
prdata[*] to output         pclk rising  517.5       461.6       -55.8
pslverr to output           pclk rising  619.6       539.5       -80.1
paddr[*] setup              pclk rising  440.0       526.3       +86.3
pwdata[*] setup             pclk rising  487.9       544.4       +56.5
scan_en hold                pclk rising  139.8       74.5        -65.3
scan_en setup               clk rising   1495.2      2095.2      +599.9
scan_out[*] to output       clk rising   566.0       487.9       -78.2
==========================  ===========  ==========  ==========  ========

The engine's minimum clk period in the SS model is 783.0 ps, 17.0 ps under the grade's period. scan_en now
also reaches the test enables of the new clock gates, and its setup arc to clk grew by 600 ps at the largest
table values. The grade's window for a change of scan_en is given in section 13.6. The tile's arcs moved by
up to 200 ps at the largest table values, and the flat timing check of run 17 holds its models within 0.7 ps
of flat timing at every tile port pin, and the engine's within 1.8 ps at every engine port.

Power and static IR drop of both levels at each corner, from the workload run, are listed below, from the
power corners of the release run of release 1.4 (run 18, make power-corners-fast), with release 1.3's in
brackets, measured in the same way as in section 13.3.

======  ==================  ==================  ====================  ====================
Corner  Tile power (mW)     Engine power (mW)   Engine drop VDD (%)   Engine drop VSS (%)
======  ==================  ==================  ====================  ====================
SS      8.75 (9.33)         146.50 (155.30)     1.41 (1.44)           1.26 (1.35)
TT      10.69 (11.48)       163.05 (174.80)     1.14 (1.18)           1.25 (1.34)
FF      13.95 (14.97)       190.99 (206.14)     1.09 (1.17)           1.35 (1.45)
======  ==================  ==================  ====================  ====================

The tile's own drop is 0.21% to 0.25% on each rail, against its share of 1.2%. The grade's engine draws 5.7%
to 7.3% less than release 1.3's, and the worst rail is now VDD at SS, 0.21% + 1.41% = 1.62% of the 3% limit.
At TT the tile's leakage is 0.02 mW, with 7.0% of its cells SLVT, and the leakage of the engine's own cells
0.03 mW, most of it in its SLVT cells (sign-off power runs of run 17). The SRAM figures rest on the power
budgets of section 8.1.

Both levels gave SIGNOFF PASS in run 17 and in the release run, with the frozen check against release 1.2's
final DEF, and the project's own checks passed on both (make check-own-fast).

13.6 Scan Enable Window
-----------------------

The grade's window for a change of scan_en is found from flat timing in the same way as the release's
(section 6), from the flat view of the engine-model check in the release run of release 1.4 (run 18, make
check-own-fast). That view times scan_en from an edge at the pin against each clock, with the grade's
uncertainty and derates. The first figure below is the check's hold slack of scan_en with its sign reversed,
and the second is the clk period of 800 ps less its setup slack. Both slacks are against clk. A change of
scan_en at the pin must come at least the first figure after a clk edge, and at least the second figure
before the first clk edge at which every flip-flop and clock gate must see it. The models carry the same arcs
within 1.3 ps.

======  ===================  ==================================  ===
Corner  After a clk edge     Before the first edge that sees it  Run
======  ===================  ==================================  ===
SS      354.9 ps             2,082.2 ps                          18
TT      296.8 ps             1,376.9 ps                          18
FF      271.5 ps             977.2 ps                            18
======  ===================  ==================================  ===

The latest flip-flops that scan_en reaches are the accumulator group registers of u_tile_7, 2,432.7 ps from
the pin at SS, 1,651.1 ps at TT and 1,211.0 ps at FF. The latest clock gates are new gates of release 1.4 in
u_tile_7, the softmax compare gate at 2,274.9 ps and the key gate of the feed register at 2,251.9 ps from the
pin at SS. These delays, and the split of the slacks by clock, come from a separate timing session on the
routed layouts of run 18, outside the check, which reads them as the check's flat view does and gives the
same scan_en slacks. The same session on the release grade's layouts of run 18 gives the figures of section 6
exactly.

At every corner the second figure alone is longer than the grade's period of 800 ps, and the two together
span 2,437.1 ps at SS, more than three periods. scan_en must therefore change while clk is stopped or runs at
the shift rate of 10 ns, as for the release grade.

14 Open Items
=============

The items below stay open after run 8, or were not checked in it. Releases 1.2 and 1.3 leave each of them
open, apart from the two items of the error clear that the bench of release 1.3 now covers, and release
1.4 leaves them open too.

Release 1.4 replaces the grade's views in views/fast (section 13.5), and tag v1.3 keeps the first revision
of the grade. Release 1.5 adds the engine in two rows (section 15) and leaves each item open for it too,
apart from the tile's orientation, as the item on orientations says.

* The hand-off constraints as written (LEVEL.func.sdc and LEVEL.shift.sdc) source the procedure file of the
  sign-off command and call its at_mean_arrival procedure, so a flow that reads them needs that procedure.
  The resolved copies of both modes (LEVEL.func.resolved.sdc and LEVEL.shift.resolved.sdc) need none, but
  they name registers inside the engine as references, so they serve timing of the engine netlist and not of
  its models. The resolved shift copy was added after run 5.
* The SRAM views are typical only (section 11).
* The SRAMs have no layout in the kit. Their cells in the GDS of the engine are empty, and DRC and LVS took
  them as their LEF pins, so their layout must be merged at the next level.
* The engine has been built and signed off in orientation N only, and its other orientations rest on the
  abstract routing check alone (section 2.1). The tile has been signed off in N in the strip and in FN in
  the engine in two rows (section 15); FS and S have not been built.
* The hand-off abstract of the tile is cut to its outline like the engine's, but the engine is built and
  signed off with the tile's abstract as the writer gives it.
* The models' area of 47,083.5 um2 is a sum of cell areas, not the outline.
* The model writer leaves out the delay bounds and hold exceptions between clk and pclk, and the resets'
  bound without clock latency (section 10.2). No port except scan_en has arcs to both clocks.
* The abstract has been routed to only inside a test block, by the router and its own rule check, and has not
  met a DRC deck there (section 2.1).
* Both modes hold scan_en constant, so no sign-off check times a change of scan_en. Its window (sections 6
  and 13.6) comes from the engine-model check's flat timing. Only the shift of each chain is checked, and no
  test patterns or fault coverage exist.
* The IR drop is static, with ideal supplies at the bump feed points, and leaves out the package and the
  chip's grid above M9. Power and drop were found at SS, TT and FF (run 9), on the layouts of release 1.1.
* DRC ran on 196 of the 980 windows of the engine and on 36 of the 84 windows of the tile. It does not judge
  the markers in rules that stock blocks break too, 104,699 in the engine and 13,927 in the tile.
* The kit has no antenna rules and no LVS deck. LVS traced the metal to the cells' pins without extracting
  devices, and the LVS of the engine stopped at the tile pins, which the LVS of the tile covers from inside.
* The crossings check of sign-off covers the structure of the crossings in mode func only.
* One set of extraction rules serves SS and FF, so one SPEF per level serves all corners.
* The equivalence checks compare only with scan_en at 0. For the engine, 136 of 14,853 compare points rest
  on 20,000 random cycles rather than a proof, as the sign-off report notes.
* The specifications do not name what lies east of the engine.
* The bench of release 1.3 places a stream error at exactly the clk edge at which a clear lands, from its own
  model of the crossing, which is exact without cell delays. A design whose crossing takes another edge
  within the bounds of the Interface Specification, section 4.5, fails that check until the model is
  updated (Engine Testbench, section 5.7).
* After an APB reset a new clear never waits for an interrupted acknowledge in simulation, at any reset
  length, so that wait is checked only through a queued clear (Engine Testbench, section 5.6).
* The ECO engine's stage has run on one base only, and its repair stage found nothing to fix.
* The grade's models and the release's have the same pins and arcs with new values (section 13.2). A chip
  that switches grades must time the engine with the grade's views.

15 Engine in Two Rows
=====================

15.1 What Differs
-----------------

engine_fold is the 1.125 GHz engine for a near-square slot (Holyhead-SWA Engine Specification, section 18).
It has release 1.2's function and port list and the release tile, and it differs from the ECO engine in its
outline, its pin positions and its own placement. Its views stand in views/fold under the release names, and
make handoff-fold writes its hand-off. The figures below come from the sign-off run of run 20 (Runs 19 and
20: Engine in Two Rows) unless the text names another run. The items below compare it with release 1.2's
ECO engine.

==========================  ============================================================================
Item                        engine_fold against release 1.2's ECO engine
==========================  ============================================================================
function, registers         unchanged: the ECO engine's RTL, synthesized afresh at 888.9 ps
ports, pin order            unchanged port list (the sign-off frozen check against the ECO engine's final
                            DEF); each edge keeps the strip's order, with new offsets (section 15.2)
outline                     346.68 x 270.0 um (93,604 um2, 1.28:1), was 692.928 x 131.76 um
tiles                       the release tile, u_tile_0 to u_tile_3 in orientation N along the north edge
                            and u_tile_4 to u_tile_7 in FN along the south edge (section 15.3)
abstract                    new: views/fold/swa_engine.lef, with the strip's layers and pin shapes
clk and pclk                unchanged periods and modes; new insertion delays (section 15.4)
port budgets                unchanged (section 7)
power grid                  the grid of section 8.2 over the new outline, with M7 straps at 5.4 um in
                            place of 10.8 um; bumps at 40 x 30 um per rail
cells                       25,351 placed in the engine's own logic (ECO engine 22,597), 1,213 of them new
                            or changed by the repair of the U-turn nets
SLVT share                  6.0% (ECO engine 2.5%), limit 35%
utilization                 west region 52.55% of 29,393 um2 (ECO engine 52.05%)
==========================  ============================================================================

15.2 Pins
---------

The signal pins are listed below by group, as placed in the final DEF of run 20. Offsets are pin centres in
um from the south end of the west edge and from the west end of the south and north edges, and each edge
keeps the order of section 3.2. The pins stay clear of the SRAMs: the west pins end below the lower ring
tier at 101.52 um, the ingress pins end west of the sink SRAMs, and the output pins stand over the logic
zone between the ring SRAMs and tile 0.

==========  ===================  =====  =====  ====  ==================
Interface   Pins                 Edge   Layer  Bits  Offset
==========  ===================  =====  =====  ====  ==================
scan        scan_out[9:0]        west   M4     10    1.452 to 9.804
scan        scan_in[9:0]         west   M4     10    10.764 to 19.116
scan        scan_en              west   M4     1     20.076
core clock  rst_n                west   M4     1     20.988
core clock  clk                  west   M4     1     21.900
APB         presetn              west   M4     1     22.860
APB         pclk                 west   M4     1     23.772
APB         psel                 west   M4     1     24.684
APB         penable              west   M4     1     25.644
APB         pwrite               west   M4     1     26.556
APB         paddr[11:0]          west   M4     12    27.468 to 37.740
APB         pwdata[31:0]         west   M4     32    38.652 to 67.452
APB         prdata[31:0]         west   M4     32    68.412 to 97.212
APB         pready               west   M4     1     98.124
APB         pslverr              west   M4     1     99.084
ingress     s_axis_tvalid        south  M5     1     1.452
ingress     s_axis_tready        south  M5     1     1.740
ingress     s_axis_tlast         south  M5     1     2.508
ingress     s_axis_tuser[1:0]    south  M5     2     2.796 to 3.564
ingress     s_axis_tdata[127:0]  south  M5     128   3.852 to 53.100
output      m_axis_tvalid        north  M5     1     93.852
output      m_axis_tready        north  M5     1     94.044
output      m_axis_tlast         north  M5     1     94.188
output      m_axis_tdata[63:0]   north  M5     64    94.332 to 107.772
==========  ===================  =====  =====  ====  ==================

The pin shapes are those of section 3.2. The supply pins on M9 follow the bumps over the new outline.

15.3 Tiles
----------

The tile origins are listed below, in um, as placed in the final DEF of run 20. A tile in FN is mirrored
about its own y axis, so its west pins face east: in the south row the feed enters each tile from the east
and the drain leaves it to the east. The clk and scan_en pins of the north row face the north edge, and
those of the south row the central channel.

==========  ===========  ========  ========
Tiles       Orientation  x (um)    y (um)
==========  ===========  ========  ========
u_tile_0    N            108.864   138.24
u_tile_1    N            167.616   138.24
u_tile_2    N            226.368   138.24
u_tile_3    N            285.120   138.24
u_tile_4    FN           285.336   0
u_tile_5    FN           226.584   0
u_tile_6    FN           167.832   0
u_tile_7    FN           109.080   0
==========  ===========  ========  ========

Tiles in a row stand 6.048 um apart, the rows 6.48 um apart, and the east margin is 8.856 um wide by the
north row and 8.640 um by the south row. The 382 U-turn nets between u_tile_3 and u_tile_4 run through the
east margin, where the repair after routing buffered every one of them: the 27 nets over their slew limit,
and the others against crosstalk into and over the tiles, which no limit asks for (section 15.7).

15.4 Clocks
-----------

The insertion delays that the models carry on the engine's clock pins are listed below, as minimum to
maximum clock tree path at the first slew index, rising, in ps, against the ECO engine's models of release
1.2 (views/eco). The root now reaches the tile clock pins within a shorter tree, and the chip's tree must
balance the neighbours' registers against these figures.

======  ==========================  ==========================
Corner  clk, fold (ECO engine)      pclk, fold (ECO engine)
======  ==========================  ==========================
SS      405.7 to 489.6 (464.6 to    63.3 to 69.5 (81.3 to
        532.5)                      92.7)
TT      308.3 to 374.1 (356.0 to    47.8 to 52.9 (62.9 to
        415.2)                      71.9)
FF      252.4 to 308.3 (294.7 to    39.0 to 43.6 (52.5 to
        347.6)                      60.0)
======  ==========================  ==========================

By the targets check of run 20, the root reaches the tile clock pins within 259.8 ps at SS (the fold's budget
is 300 ps) and within 7.2 ps of each other (6.2 ps at FF), and its latest flip-flop in 496.1 ps at SS, within
the fold's budget of 560 ps.

15.5 Scan
---------

The chains are those of section 6, with 3,399 flip-flops on chain 8 and 63 on chain 9 as in the ECO engine,
and the scan shift check of run 20 shifted all ten chains of the fold's routed netlist. The eight turn
registers stand in a column 2.5 um west of u_tile_7's west-facing edge, each level with its chain's pins, at
x = 105.462 um and the y origins of section 6 (1.080 to 113.940 um). Their clock chain stands by the
northmost register, and its last buffer at their centre (Holyhead-SWA Engine Specification, section 18.5).

The window for a change of scan_en at the pin is found as in section 6, from the flat view of the
engine-model check of run 20 (make check-own-fold): the change must come at least the first figure after a
clk edge, and at least the second figure, which is the clk period of 888.9 ps less the check's setup slack,
before the first clk edge at which every flip-flop and clock gate must see it. The models carry the same arcs
within 3.5 ps.

======  ===================  ==================================  ===
Corner  After a clk edge     Before the first edge that sees it  Run
======  ===================  ==================================  ===
SS      315.4 ps             1,756.2 ps                          20
TT      257.1 ps             1,175.1 ps                          20
FF      227.1 ps             850.0 ps                            20
======  ===================  ==================================  ===

At SS and TT the window spans more than one clk period, so scan_en must change while clk is stopped or runs at
the shift rate of 10 ns, as for the strip.

15.6 Power and IR Drop
----------------------

Power and static IR drop of the fold at each corner, from the workload run, are listed below, from its power
corners in run 20 (make power-corners-fold), each against the tile's run of the same corner, measured as in
section 13.3, with the strip's of section 13.3 (release 1.2) in brackets.

======  ==================  ==================  ====================  ====================
Corner  Tile power (mW)     Engine power (mW)   Engine drop VDD (%)   Engine drop VSS (%)
======  ==================  ==================  ====================  ====================
SS      8.37 (8.37)         144.06 (142.85)     1.48 (1.57)           1.49 (1.58)
TT      10.29 (10.29)       161.68 (160.29)     1.48 (1.39)           1.48 (1.58)
FF      13.42 (13.42)       189.94 (188.23)     1.59 (1.50)           1.60 (1.70)
======  ==================  ==================  ====================  ====================

The fold draws about 0.9% more than the strip at each corner. The tiles and SRAMs count the same in both, so
the difference lies in the engine's own cells, among them the 1,213 cells that the repair after routing
added in the east margin (section 15.3). Its worst drop stands in the north row, on VDD at
u_tile_2 and on VSS at u_tile_1, and the worst rail is VDD at FF, 0.20% + 1.59% = 1.79% of the 3% limit.
The fold carries the strip's power over 405 feed points per rail, against 414 and 391 in the strip, with
M7 straps at half the release pitch (Holyhead-SWA Engine Specification, section 18.6). The SRAM figures
rest on the power budgets of section 8.1.

15.7 Checks
-----------

engine_fold gave SIGNOFF PASS in run 20, with 31 checks, under the locked engine limits as they stand: setup
+39.9 ps at SS (in the normalizer), hold +10.9 ps at FF, static drop 1.48% at TT, the die-area goal met
(93,604 um2 against 94,500) and the ports kept against the ECO engine's final DEF. Its macros, routing and lvs
checks passed with the tiles in both orientations, and its levels check read the tile's run.

The project's own checks passed on the same build (make check-own-fold, after the sign-off run, whose IR
reports at TT its targets check reads). The fold's floorplan check found every one of the 6,128 signal pins of
the eight tiles on its layer's track, on M4 and M5, and the rows, channels, outline, pins, ring tiers and turn
registers where section 18 of the Holyhead-SWA Engine Specification puts them. All ten chains shifted, every
control output was known after reset at normal and minimum reset lengths, the tile models agreed with flat
timing within 1.1 ps at every tile port pin (within 1.1 ps on the 382 U-turn pins and 0.0 ps on the turn into
tile 7), the fold's engine models within 3.5 ps at every engine port, and the abstract routed from outside in
four orientations. The targets check met all 36 of its targets for the fold, among them the drop at TT of
0.18% + 1.48% on VDD and 0.17% + 1.48% on VSS. The worst U-turn slew at SS after the repair is 110.0 ps at
u_tile_4/feed_in_didx[1], against the tile's 320 ps limit and the tile model's largest input slew index of
319.9 ps. Each of the fold's seven planted faults was caught (make check-faults-fold).

16 Spare-Cell Base and Revision 2
=================================

16.1 What an Integrator Sees
----------------------------

engine_spare is the ECO engine of release 1.2 with 1,456 spare and tie cells in free sites of its west region
(Holyhead-SWA Engine Specification, section 19). Its function, ports, pins, pin order, outline and the place
of every cell of the ECO engine are release 1.2's, so a chip that taped out the ECO engine takes it as a new
base revision without a change at its own level. engine_metal is revision 2 of the register file made on that
base in wires and vias alone: every cell, fill cell and tap keeps its master and its place. Their views stand
in views/spare and views/metal under the release names, and make handoff-spare and make handoff-metal write
their hand-offs. The figures below come from the sign-off runs of run 22 (Run 22: Spare-Cell Base and
Metal-Only Change).

==========================  ==========================================  ==========================================
Item                        engine_spare                                engine_metal
==========================  ==========================================  ==========================================
registers (APB)             revision 1: ID 0x5357_4101                  revision 2: ID 0x5357_4102, CAPS at 0x010,
                                                                        STATUS bit 4 apb_error (Interface
                                                                        Specification, sections 4.6 and 4.7)
ports, pins, outline        release 1.2's                               release 1.2's
abstract                    equal to the ECO engine's below the banner  equal to the ECO engine's below the banner
timing models               new values, same pins and arcs              new values, same pins and arcs
clk insertion, mean at SS   502.9 ps (ECO engine 502.4 ps)              503.0 ps
setup at SS, hold at FF     +25.4 ps, +5.6 ps                           +25.8 ps, +5.6 ps
scan chains                 chain 8 grows by 35, chain 9 by 5           as engine_spare
power at TT, workload       160.40 mW (ECO engine 160.30 mW)            160.40 mW
==========================  ==========================================  ==========================================

The worst hold at FF in both levels is a scan link between two spare flip-flops of cluster 2, 5.6 ps against
the ECO engine's 8.5 ps. The tile is unchanged and carries no spares.

16.2 Scan
---------

The spare scan flip-flops sit on chain 8 (35) and chain 9 (5), so test patterns of release 1.2 must be
generated again for the base. A spare that a later change takes stays on its chain, so the chains of
engine_metal are those of engine_spare, with spare_1_SDFHx1_3 carrying apb_error in chain 9. The spare
first stages (DFFHQNx1) are on no chain, as a synchronizer's first stage is.

16.3 Power
----------

The pool adds 0.17 uW of leakage and 0.082 mW of clock power in its 56 spare flip-flops at TT. Power and the
worst static drop at each corner are listed below from the power corners of run 23 (Run 23: Release 1.6),
beside the frozen engine's of the same run. Revision 2 moves neither.

==========  ==========================  ==========================  ==========================
Corner      engine_spare                engine_metal                frozen engine
==========  ==========================  ==========================  ==========================
SS          142.95 mW, VSS 1.58%        142.95 mW, VSS 1.58%        142.85 mW, VSS 1.58%
TT          160.40 mW, VSS 1.58%        160.40 mW, VSS 1.58%        160.29 mW, VSS 1.58%
FF          188.37 mW, VSS 1.70%        188.37 mW, VSS 1.70%        188.23 mW, VSS 1.70%
==========  ==========================  ==========================  ==========================

Each drop is the engine's own, within its 1.8% share, and the tile's (0.16% to 0.20%) comes on top.

16.4 A Later Metal-Only Change
------------------------------

A later change is made on engine_metal's or engine_spare's final database as revision 2 was:

1. The change is written as a patch on the sources of the level it starts from, with its bench.
2. Its synthesis is compared with the starting level's, register by register, which gives the registers
   that differ and the new ones.
3. The new RTL is synthesized onto the pool's masters, and each cone gate takes the nearest free spare of its
   master. A new register takes a free spare scan flip-flop that is clocked in its domain.
4. The changed nets are routed again with fill in place. No cell is added, removed, resized or moved, and the
   sign-off frozen check holds base_layers against the starting database.

A change that needs more spares of a master than the pool has left, or a constant (the pool holds no tie
cell for logic), cannot be made in metal: the pool is resized in the base and both levels are built again.
After revision 2, cluster 1 by the APB registers has no NAND2x1, AOI21x1 or AO21x1 left, so a change there
takes them from cluster 2, 36 um further east.

16.5 A Second Metal-Only Change
-------------------------------

Every cluster holds the count of each master that release 1.2's change mapped to (Holyhead-SWA Engine
Specification, section 19.3), and the metal stage takes a spare by its master's name alone. After revision 2
the cluster by the APB registers holds few of the masters that revision 2 used, so a second change is mapped
onto what the clusters near it have left, in these steps on the starting level:

1. The free spares are read per cluster and per master from the starting level's final DEF, for a second
   change engine_metal's. A spare is free while every input but its clock and scan pins sits on a tie net and,
   for a gate, its output is open, as the pool check reads it.
2. The clusters that the change may use are chosen, starting with the one nearest to the registers that it
   changes.
3. The change is synthesized onto the pool's masters. Every master that the chosen clusters no longer hold, or
   hold fewer of than this first mapping needs, is then barred, and the change is synthesized again onto the
   rest. Synthesis cannot map without an inverter, a buffer and a two-input NAND or NOR, so the one of these
   with the most free spares stays allowed even when it is short.
4. The cones of the second synthesis are counted per master against the free spares of the chosen clusters,
   and each cone gate is given the nearest free spare of its master, as the metal stage gives it. The stage
   searches the whole pool, so this mapping shows from which cluster each spare would come and how far it
   lies from the mean of the pins that its gate meets.
5. If every gate finds its spare in the chosen clusters, the metal stage of section 16.4 runs on the cones of
   the second synthesis. Otherwise the next cluster along the band is added and steps 3 and 4 are repeated.
   Barring more masters is no way out, because the cones grow onto the masters that are left.

A new register takes a spare scan flip-flop of its own clock. Cluster 1 is the only cluster on pclk and has
four of them left after revision 2, and the other clusters hold clk flip-flops only.

make metal-dry-run makes steps 1 to 4 on engine_metal's final DEF with revision 2's cones standing in for a
second change, first with cluster 1 alone and then with clusters 1 and 2, and writes its reports to
build/metal_dry. Its results (Run 24: Second Metal-Only Change, Dry Run) are listed below by the clusters
allowed, with distances from each gate's spare to the mean of its pins.

=======  ===============================  ==========  =================================  =============
Allowed  Masters barred                   Cone gates  Result                             Mean, largest
=======  ===============================  ==========  =================================  =============
1        NAND2x1, OR2x2, AOI21x1, AO21x1  78          short of AND2x2 by 15, NOR2x1 by   36.2, 88.7 um
                                                      19 and AO22x1 by 1
1 and 2  AO21x1                           77          fits                               33.8, 57.8 um
=======  ===============================  ==========  =================================  =============

With cluster 1 alone, 35 of the gates would take spares in clusters 2 and 3, and the distances include
them. With clusters 1 and 2 every gate finds its spare there, at most 57.8 um from its pins, where revision 2
on engine_spare took spares up to 63.5 um away (Run 22: Spare-Cell Base and Metal-Only Change).

17 Ring Buffers in 256x256 SRAMs
================================

17.1 What an Integrator Sees
----------------------------

engine_wide is a drop-in for the ECO engine's slot with other macros inside (Holyhead-SWA Engine
Specification, section 20). Its outline (692.928 x 131.76 um), ports, pin shapes, pin order and layers are
the ECO engine's, and its register file reads as revision 2. Each ring buffer stands in two 256x256 SRAMs in
place of four 256x128 SRAMs, so the engine holds six macros in place of ten. Its views stand in views/wide
under the release names, and make handoff-wide writes its hand-off. The figures below come from the
sign-off and power runs of run 25 (Run 25: Ring Buffers in 256x256 SRAMs) unless the text names another run.

==========================  ============================================================================
Item                        engine_wide against release 1.6's engine_metal
==========================  ============================================================================
function, registers         revision 2 (ID 0x5357_4102), with the ring memories of section 17.2
ports, pins, pin order      the ECO engine's, held by the sign-off frozen check against its final DEF
outline                     the ECO engine's, 692.928 x 131.76 um
abstract                    the ECO engine's pins and layers, and obstruction boxes of the grid's shapes
                            0.009 um beyond the north edge over the two ring channels in place of four
tile                        the release tile, in orientation N, as released
timing models               the ECO engine's pins and arcs, with new values (section 17.3)
power grid, bumps           the strip's grid and bump plan, with macro grids over the wide macros
scan chains                 chain 8 holds 3,393 flip-flops, chain 9 64, the tile chains as released
==========================  ============================================================================

17.2 Macros
-----------

The macros inside the engine are listed below. The chip must merge the SRAMs' layout, which the platform
lacks, into the engine's GDS as for the strip.

=========================================  ================  ==================  =====  =====================
Instances                                  Macro             Size (um)           Count  Orientation
=========================================  ================  ==================  =====  =====================
u_kring_bank_0 and 1, u_vring_bank_0 and   fakeram7_256x256  33.25 x 84.0        4      FN for bank 0, N for
1, each as u_macro                                                                      bank 1
u_ksink and u_vsink, each as u_macro       fakeram7_128x64   16.72 x 21.6        2      FN, N
u_tile_0 to u_tile_7                       swa_tile          52.704 x 131.76     8      N
=========================================  ================  ==================  =====  =====================

The ring pairs stand at x = 0 and 90.936 um along the north edge, each 90.936 um wide with a 24 um channel
between its pin edges, and the sink pair at the strip's place (x = 137.7 um, south edge).

17.3 Clocks
-----------

The insertion delays that the models carry on the engine's clock pins are listed below, as minimum to
maximum clock tree path at the first slew index, rising, in ps, against the ECO engine's models of release
1.2 (views/eco). The engine's tree uses clock buffers of the SLVT flavour, as the 1.25 GHz grade does, and
reaches its tile pins earlier than the strip's.

======  ==========================  ==========================
Corner  clk, wide (ECO engine)      pclk, wide (ECO engine)
======  ==========================  ==========================
SS      445.0 to 520.4 (464.6 to    52.4 to 57.5 (81.3 to
        532.5)                      92.7)
TT      349.7 to 414.7 (356.0 to    41.2 to 46.4 (62.9 to
        415.2)                      71.9)
FF      298.4 to 358.3 (294.7 to    35.5 to 40.3 (52.5 to
        347.6)                      60.0)
======  ==========================  ==========================

By the targets check of run 25, the root reaches the tile clock pins within 305.5 ps at SS (budget 340 ps)
and within 11.5 ps of each other, and its latest flip-flop in 537.9 ps at SS (budget 580 ps, limit 600 ps).
The four ring macros' clock pins hang on the register tree at 541.4 to 556.0 ps at SS.

17.4 Power and IR Drop
----------------------

Power at the workload and the worst static drop at each corner are listed below from the power runs of run
25, beside engine_metal's of the release 1.6 build. The SRAMs' figures rest on their typical views and are
estimates. The views charge each macro the same energy on every clock edge, so the four fewer ring macros
take 12.5 mW off at TT, and fewer reads would show no saving.

==========  ======================  ======================  ============================
Corner      engine_wide             engine_metal            Worst drop, engine_wide
==========  ======================  ======================  ============================
SS          130.97 mW               142.95 mW               VSS 1.58% at u_tile_7
TT          148.27 mW               160.40 mW               VSS 1.58% at u_tile_7
FF          176.37 mW               188.37 mW               VSS 1.70% at u_tile_7
==========  ======================  ======================  ============================

Each drop is the engine's own, within its 1.8% share, and the tile's (0.16% to 0.20%) comes on top. The
analysis takes 8 mW for each 256x256 SRAM and 2 mW for each 128x64 SRAM, 36 mW as in the strip.

17.5 What Did Not Change
------------------------

The tile, its views and its GDS are the release tile's, and the chip's tile-level integration is unchanged.
The engine's ports, port budgets, clocks, modes, reset and scan ports, the bump plan and the layers are the
strip's. The function is revision 2's, so software sees no difference, and the engine's throughput (one key
per eight cycles, 1,208 cycles for a steady-state block) is the strip's. Every open item of section 14
applies to engine_wide as to the strip.

18 Area-Recovered Tile and Engine
=================================

18.1 What an Integrator Sees
----------------------------

tile_compact is the tile at 50.112 x 131.76 um with the released ports, pin order, function and latency, and
engine_compact is engine_wide with eight of these tiles, 672.192 x 131.76 um (Holyhead-SWA Engine
Specification, section 21). A chip that places engine_compact sees engine_wide's pins at their places on an
outline that ends 20.736 um further west. A chip that places the tile itself sees the released pins on the
west edge, the east-edge pins at the same heights on a narrower outline, and clk and scan_en moved with the
middle of the north edge. The views stand in views/compact under the release names, and make handoff-compact
writes the hand-off of both levels. The figures below come from the sign-off, power and own-check runs of run
27 (Run 27: Area-Recovered Tile and Engine).

==========================  ============================================================================
Item                        tile_compact and engine_compact against the tile and engine_wide
==========================  ============================================================================
function, registers         the released tile's, with 6,500 registers in place of 6,810; revision 2's in
                            the engine (ID 0x5357_4102)
ports, pins, pin order      the tile's ports and pin order, west-edge pins at their released places;
                            engine_wide's engine pins, held by the frozen checks of both levels
outline                     tile 50.112 x 131.76 um (6,602.8 um2), engine 672.192 x 131.76 um (88,568 um2)
tile pitch in the engine    56.16 um (50.112 um of tile and a 6.048 um channel), tile 0 at x = 222.912 um
timing models               the same pins and arcs, with new values (section 18.3)
power grid, bumps           the strip's grid and bump pitches on the shorter outline (section 18.4)
scan chains                 the tile's 16 chains of 406 or 407 flip-flops, chain 8 of the engine 3,393
==========================  ============================================================================

18.2 Tile Pins
--------------

Every signal pin of the west edge keeps its released layer and offset, and its partner on the east edge
keeps the same height, so neighbouring tiles still meet pin to pin across the 6.048 um channels (check-own-
compact found 382 partners, largest offset 0.000 um). The north-edge pins move with the middle of the edge.

=========  ===========  ====================  ====================
Pin        Layer        Released x (um)       tile_compact x (um)
=========  ===========  ====================  ====================
clk        M5           25.836                24.540
scan_en    M5           26.844                25.548
=========  ===========  ====================  ====================

18.3 Clocks
-----------

The insertion delays that the engine models carry on the clock pins are listed below, as minimum to maximum
clock tree path at the first slew index, rising, in ps, against engine_wide's models (views/wide).

======  ==========================  ==========================
Corner  clk, compact (wide)         pclk, compact (wide)
======  ==========================  ==========================
SS      479.0 to 553.3 (445.0 to    59.3 to 64.0 (52.4 to
        520.4)                      57.5)
TT      370.8 to 429.7 (349.7 to    47.4 to 50.8 (41.2 to
        414.7)                      46.4)
FF      311.4 to 362.2 (298.4 to    41.0 to 43.9 (35.5 to
        358.3)                      40.3)
======  ==========================  ==========================

The clock at the engine's pins must therefore arrive up to 34 ps earlier at SS than for engine_wide. By the
targets check of run 27, the tile's pin reaches its latest flip-flop in 234.1 ps at SS (budget 240 ps), the
engine's root reaches the tile clock pins within 286.5 to 293.5 ps at SS and its latest flip-flop in 565.1 ps
(budget 580 ps, limit 600 ps), with 31.1 ps of skew across the engine and 17.6 ps within a tile.

18.4 Power, IR Drop and Bumps
-----------------------------

Power at the workload and the worst static drop at each corner are listed below from the power runs of run
27, each engine run reading the tile's run of the same corner. The SRAMs' figures rest on their typical views
and are estimates.

==========  ==============  ==============  ================  =============================
Corner      tile_compact    engine_compact  engine_wide       Worst drop, engine_compact
==========  ==============  ==============  ================  =============================
SS          7.145 mW        121.26 mW       130.97 mW         VDD 1.56% at u_ksink
TT          8.819 mW        136.53 mW       148.27 mW         VSS 1.33% at u_tile_4
FF          11.486 mW       160.99 mW       176.37 mW         VSS 1.43% at u_tile_4
==========  ==============  ==============  ================  =============================

Each drop is the engine's own, within its 1.8% share, and the tile's (0.15% to 0.17%) comes on top. The top's
own power at TT is 10.705 mW against engine_wide's 10.639 mW (Run 27, section 9).

The bumps keep the pitches of section 8.2 on the shorter outline. The VDD column at x = 686.6 um and the last
M9 strap of each rail fall off the die, so the map has one VDD column fewer than the strip's, as listed below.

==============================  ======================================================  ===
Item                            Value                                                   Run
==============================  ======================================================  ===
VDD bump columns                x = 6.6 + 40 k, k = 0 to 16 (17 columns)                27
VSS bump columns                x = 24.0 + 40 k, k = 0 to 16 (17 columns)               27
bump rows                       y = 10.88 + 30 j, j = 0 to 4                            27
feed points                     391 on VDD, 391 on VSS                                  27
==============================  ======================================================  ===

18.5 What Did Not Change
------------------------

The engine's ports, port budgets, clocks, modes, reset and scan ports, layers, west region and channels are
engine_wide's, and its function is revision 2's, so software sees no difference. The tile's function, latency
and throughput (1,208 cycles for a steady-state block) are the released tile's, and its ports keep their
order. The released levels and their views are unchanged.
