====================================
Holyhead-SWA Interface Specification
====================================

1 Ports
=======

1.1 Port List
-------------

swa_engine is the hard macro of one Holyhead-SWA attention engine. It takes queries, keys and values from
the network interface to the south over a 128-bit AXI4-Stream, returns BF16 attention outputs to the matrix
array to the north over a 64-bit AXI4-Stream, and is configured over APB from the west. Its function and
arithmetic are given in the Holyhead-SWA Engine Specification. The ports of swa_engine are listed below.

=============  =========  ====  =========  =====  =============================
Port           Direction  Bits  Clock      Edge   Function
=============  =========  ====  =========  =====  =============================
clk            input      1                west   core clock, 1.125 GHz
rst_n          input      1     async      west   core reset, active low
pclk           input      1                west   APB clock, 200 MHz
presetn        input      1     async      west   APB reset, active low
paddr          input      12    pclk       west   APB address
psel           input      1     pclk       west   APB select
penable        input      1     pclk       west   APB enable
pwrite         input      1     pclk       west   APB write
pwdata         input      32    pclk       west   APB write data
prdata         output     32    pclk       west   APB read data
pready         output     1     pclk       west   APB ready
pslverr        output     1     pclk       west   APB error
s_axis_tdata   input      128   clk        south  ingress beat, 16 FP8 elements
s_axis_tuser   input      2     clk        south  packet type
s_axis_tlast   input      1     clk        south  last beat of a packet
s_axis_tvalid  input      1     clk        south  beat valid
s_axis_tready  output     1     clk        south  beat taken
m_axis_tdata   output     64    clk        north  output beat, four BF16 values
m_axis_tlast   output     1     clk        north  last beat of a block
m_axis_tvalid  output     1     clk        north  beat valid
m_axis_tready  input      1     clk        north  beat taken
scan_en        input      1                west   scan shift enable
scan_in        input      10    clk, pclk  west   scan chain inputs
scan_out       output     10    clk, pclk  west   scan chain outputs
=============  =========  ====  =========  =====  =============================

The engine has no other port. clk and pclk are asynchronous to each other.

1.2 Timing Budgets
------------------

The delay budgets of the ports are listed below. A budget is the part of the clock period that lies outside
the engine. It counts from the mean clock arrival at the engine's registers, and its minimum delay is 0.
Each input is driven by a BUFx4_ASAP7_75t_R, and each output drives 10 fF. rst_n and presetn are
asynchronous inputs, bounded to one clk period (888.9 ps) from the pin to the synchronizer.

=============================================================  ===========  =====  ===========  ============
Ports                                                          Clock        Mode   Input delay  Output delay
=============================================================  ===========  =====  ===========  ============
s_axis_tdata, tuser, tlast, tvalid, tready                     clk          func   355 ps       355 ps
m_axis_tdata, tlast, tvalid, tready                            clk          func   400 ps       400 ps
paddr, psel, penable, pwrite, pwdata, prdata, pready, pslverr  pclk         func   2.5 ns       2.5 ns
every port                                                     clk or pclk  shift  3.0 ns       3.0 ns
=============================================================  ===========  =====  ===========  ============

2 Ingress Stream
================

2.1 Packets
-----------

The ingress is an AXI4-Stream receiver of 128-bit beats. s_axis_tuser gives the packet type of each beat, as
listed below.

=====  ======  =====  ==================================
tuser  Packet  Beats  Contents
=====  ======  =====  ==================================
0      START   1      start of a sequence, tdata ignored
1      QUERY   32     the eight query rows of one block
2      KEY     4      the K row of one key
3      VALUE   4      the V row of one key
=====  ======  =====  ==================================

2.2 Beat Layout
---------------

In each beat, element e (0 to 15) occupies tdata[8e+7:8e] as an FP8 E4M3 byte. The beats of each packet
carry the elements listed below, where p0 is the first position of the block and j is the key.

======  ===============================  ========================================================
Packet  Beat                             Elements in the beat
======  ===============================  ========================================================
QUERY   4r + i (r = 0 to 7, i = 0 to 3)  elements 16i to 16i + 15 of query row r, position p0 + r
KEY     i = 0 to 3                       elements 16i to 16i + 15 of the K row of key j
VALUE   i = 0 to 3                       elements 16i to 16i + 15 of the V row of key j
======  ===============================  ========================================================

2.3 Packet Order
----------------

A sequence has N positions, with N a multiple of 8, and is sent as one START packet followed by N/8 blocks.
Block b (p0 = 8b) consists of its QUERY packet and then, for each key j from p0 to p0 + 7, a KEY packet and
a VALUE packet. The start of a stream is shown below.

====  ===========================================================  =====
Step  Packets                                                      Beats
====  ===========================================================  =====
1     START                                                        1
2     QUERY of block 0 (positions 0 to 7)                          32
3     KEY 0, VALUE 0, KEY 1, VALUE 1, and so on to KEY 7, VALUE 7  64
4     QUERY of block 1 (positions 8 to 15)                         32
5     KEY 8, VALUE 8, and so on to KEY 15, VALUE 15                64
6     further blocks in the same pattern, up to position N - 1
====  ===========================================================  =====

tlast is high on the last beat of each packet, that is on the START beat, on beat 31 of a QUERY packet and
on beat 3 of a KEY or VALUE packet, with beats counted from 0. The packet boundaries are set by the beat
counts, not by tlast.

The host keeps these rules:

* It begins every sequence with a START packet, also after a core reset.
* It sends the packets in the order above.
* Before the START of a sequence that depends on a WINDOW write, it waits until STATUS.cfg_pending reads 0.
* It keeps a beat on the port, unchanged, until the beat is taken.

2.4 Acceptance
--------------

The ingress holds a beat while any of the conditions below is true for it.

=========  ===============  ============================================================
Condition  Beat             Held while
=========  ===============  ============================================================
1          any              core_rst is set, or the core copy of the configuration has
                            not been loaded since the core reset
2          START            the sequencer is not idle (Engine Specification, section
                            6.5)
3          QUERY            the tiles' next-block buffers hold a complete block that has
                            not started
4          KEY or VALUE of  its ring slot is not free (Engine Specification, section
           key 16 or above  6.4)
5          KEY or VALUE     the write buffer of its ring or sink memory is full
=========  ===============  ============================================================

s_axis_tready is driven from a register and gated only by core_rst, so the ingress takes beats into a short
input buffer and applies conditions 2 to 5 to the beat at the head of that buffer. A held beat waits there,
the beats behind it wait in the buffer, and s_axis_tready falls once the buffer is full. A hold does not
change the order or the content of the stream, and a legal stream cannot deadlock (Engine Specification,
section 6.6).

2.5 Stream Errors
-----------------

The ingress checks the type and tlast of each beat against the packet order. Its response to each error is
listed below. protocol_error is the sticky bit 3 of STATUS. A beat of the wrong type that is taken while
the ingress holds no other beat sets protocol_error at the next clk edge.

+------------------------------------+-------------------------------------------------------------+
| Condition                          | Action                                                      |
+====================================+=============================================================+
| a beat whose type is not the       | The beat is taken and dropped, the expected type stays the  |
| expected one                       | same, and protocol_error is set. START is always expected.  |
+------------------------------------+-------------------------------------------------------------+
| tlast low on the last beat of a    | The beat is used as if tlast were right, and protocol_error |
| packet, or high on another beat    | is set. A START with tlast low takes effect and leaves      |
|                                    | protocol_error set.                                         |
+------------------------------------+-------------------------------------------------------------+
| a beat other than START after a    | The beat is taken and dropped, and protocol_error is not    |
| core reset, before the first START | changed.                                                    |
+------------------------------------+-------------------------------------------------------------+

2.6 Sequence Start and Core Reset
---------------------------------

A START beat is held until the sequencer is idle and is then taken. The effects of a taken START are given
in the Engine Specification, section 6.5. A block whose beats were only partly sent before the START
produces no output.

After a core reset the ingress takes and drops every beat until it takes a START. Beats that the network
interface still offers from the interrupted sequence therefore never reach the memories or the tiles, and
the host must begin the sequence again with a START.

3 Output Stream
===============

The output is an AXI4-Stream transmitter of 64-bit beats. Each block of eight rows gives 128 beats, in the
order of the blocks on the ingress. Within a block, rows 0 to 7 follow in order with 16 beats each. The
contents of beat 16r + i (r = 0 to 7, i = 0 to 15) are listed below, where O[r][n] is output n (0 to 63) of
row r as a BF16 value.

=================  ===========  ============  ============  ============
Beat of the block  tdata[15:0]  tdata[31:16]  tdata[47:32]  tdata[63:48]
=================  ===========  ============  ============  ============
16r + i            O[r][4i]     O[r][4i+1]    O[r][4i+2]    O[r][4i+3]
=================  ===========  ============  ============  ============

m_axis_tlast is high on beat 127 of each block and low on all other beats. The output values are computed as
given in the Engine Specification, section 4. When m_axis_tready is low, the engine holds the beat and stops
the blocks in turn, so no data is lost.

4 APB Registers
===============

4.1 Transfers
-------------

The APB port is an APB3 completer with zero wait states. pready is high whenever the APB domain is out of
reset, so each access completes in its first access cycle, and prdata and pslverr are valid in that cycle.
While apb_rst is set, pready is low and no access completes. paddr[1:0] are ignored.

The register file exists in two revisions, which ID[7:0] tells apart. Revision 1 (0x01) is that of the ECO
engine, engine_fast, engine_fold and engine_spare. Revision 2 (0x02), that of engine_metal, engine_wide and
engine_compact, adds CAPS and STATUS.apb_error. The frozen engine of release 1.1 also reads 0x01, but it has
no error clear and answers pslverr to a STATUS write. The result of each kind of access is listed below, with
the revisions in which it holds. In revision 1, offset 0x010 is one of the other offsets.

=============================================  ========  ==================================================
Access                                         Revision  Result
=============================================  ========  ==================================================
read of ID, WINDOW, STATUS or LANES            1, 2      register value, bits above the fields read 0
read of CAPS                                   2         register value
write of WINDOW with pwdata from 1 to 128      1, 2      WINDOW takes pwdata[7:0], and cfg_pending is set
write of WINDOW with pwdata of 0 or above 128  1, 2      pslverr, WINDOW and cfg_pending unchanged
write of STATUS                                1, 2      no pslverr, and pwdata[3] = 1 clears
                                                         protocol_error (4.5)
write of STATUS                                2         pwdata[4] = 1 also clears apb_error (4.7)
write of ID or LANES                           1, 2      pslverr, no effect
write of CAPS                                  2         pslverr, no effect
read of any other offset                       1, 2      prdata of 0 and pslverr
write of any other offset                      1, 2      pslverr, no effect
=============================================  ========  ==================================================

In revision 2, every access that answers pslverr also sets STATUS.apb_error (section 4.7).

4.2 Register Map
----------------

The registers are listed below. Bits outside the listed fields read 0.

======  ======  ========  ===========  ===========  ==========================================================
Offset  Name    Revision  Access       Reset        Fields
======  ======  ========  ===========  ===========  ==========================================================
0x000   ID      1, 2      RO           0x5357_41RR  [31:8] engine identifier, [7:0] revision RR
0x004   WINDOW  1, 2      RW           0x0000_0080  [7:0] window length W, 1 to 128
0x008   STATUS  1         RO, bit 3    [0] = 1,     [0] cfg_pending, [1] core_ready, [2] core_busy,
                          W1C          see 4.3      [3] protocol_error
0x008   STATUS  2         RO, bits 3   [0] = 1,     as revision 1, and [4] apb_error
                          and 4 W1C    see 4.3
0x00C   LANES   1, 2      RO           0x0000_0008  [31:0] elements per tile and cycle
0x010   CAPS    2         RO           0x0840_1080  fixed parameters of the engine (4.6)
======  ======  ========  ===========  ===========  ==========================================================

The values that differ between the revisions are listed below.

============  ===================================  =================================================
Item          Revision 1                           Revision 2
============  ===================================  =================================================
ID            0x5357_4101                          0x5357_4102
offset 0x010  unlisted, reads 0 with pslverr       CAPS, reads 0x0840_1080, a write answers pslverr
STATUS[4]     reads 0, a write has no effect       apb_error, a write with pwdata[4] = 1 clears it
pslverr       no other effect                      sets apb_error
============  ===================================  =================================================

WINDOW holds the window length of the sequences that start after it has reached the core. LANES is the
number of elements that a tile handles per cycle, and a tile takes one key every 64/LANES cycles.

4.3 Status
----------

The fields of STATUS are listed below. Bits 1 to 3 come from the core through synchronizers, so they follow
the core by up to three pclk cycles and one clk period, and they have no reset value. cfg_pending is 1 after an APB reset.
apb_error is held in the pclk domain and is 0 after an APB reset.

===  ==============  =====================================================================
Bit  Field           Meaning
===  ==============  =====================================================================
0    cfg_pending     A WINDOW value has not reached the core yet. It is set by an accepted
                     WINDOW write and by the end of an APB reset, and it is held set while
                     the core requests the configuration after a core reset. It is cleared
                     when the APB side sees the acknowledge of a transfer and WINDOW has
                     not been written since that transfer's value was latched.
1    core_ready      The core is out of reset and holds a configuration (core_rst low and
                     cfg_loaded high).
2    core_busy       A block is being loaded (from its first QUERY beat), waits to start
                     or issues its keys, drain requests are pending, or an output beat
                     waits (m_axis_tvalid high). A taken START alone leaves it 0.
3    protocol_error  Sticky. Set by a stream error (section 2.5), cleared by a taken START,
                     by a core reset and by a STATUS write with pwdata[3] = 1 (section 4.5).
4    apb_error       Revision 2. Sticky. Set by every access that answers pslverr, cleared
                     by a STATUS write with pwdata[4] = 1 and by an APB reset (section
                     4.7). Reads 0 in revision 1.
===  ==============  =====================================================================

4.4 Configuration Procedure
---------------------------

To change the window length, the host writes WINDOW, reads STATUS until cfg_pending is 0, and then sends the
START of the sequence that uses the new value. The core takes its active copy of the configuration only when
a START is taken. A sequence that has started is not affected by a later write.

After an APB reset alone, WINDOW holds 128 again, and the host rewrites it before the next START if it needs
another value. After a core reset alone, the engine fetches the current WINDOW value by itself, and
s_axis_tready stays low until it has. With both domains out of reset, cfg_pending is cleared at most 20 pclk
cycles after the latest of the last accepted WINDOW write and the edges that clear core_rst and apb_rst, and
s_axis_tready rises at most 40 pclk cycles after the later of the edges that clear core_rst and apb_rst.

4.5 Clearing protocol_error
---------------------------

A STATUS write with pwdata[3] = 1 clears protocol_error in the core. The other bits of pwdata have no effect
on it, and a STATUS write with pwdata[3] = 0 leaves it. The clear crosses from pclk to clk by the four-phase
handshake of the Engine Specification, section 3.3, so it lands in the core some cycles after the write, and
STATUS shows it only after the status synchronizer. Its timing is listed below, in edges counted from the pclk
edge P0 at which the write completes. The figures hold when no other clear is in flight and neither domain
is in reset.

=============================================  ==================================================
Event                                          When
=============================================  ==================================================
clear_req rises                                at P0
protocol_error is cleared in the core          at the third to fifth clk edge after P0, within
                                               4.5 ns of P0
a STATUS read returns bit 3 as cleared, or as  if it completes at P6 or later
set again by a later error
a STATUS read returns the value before the     if it completes at P2, the earliest read after the
clear                                          write
the next clear can start its own handshake     at P10 at the latest
a clear that waits behind another is sent      when the handshake ahead has ended, at P10 of the
                                               clear ahead at the latest, lands within 4.5 ns of
                                               that edge, and shows in STATUS from P16 of the
                                               clear ahead
=============================================  ==================================================

A read that completes at P3, P4 or P5 returns either value. A clear also removes an error that the core
raised between P0 and the edge at which the clear lands, because the core cannot tell that error from an
older one. An error raised at that edge or later stays set (section 7). To tell a new error from an old one,
the host writes clears at least ten pclk cycles apart, so that none waits behind another, and reads STATUS
with reads that complete at P6 or later. Any 1 that such a read returns is an error raised after the clear
landed.

A clear written while another is in flight is kept, and it is sent by a handshake of its own once the first
has ended, so it lands after its own write. Further clears written before that handshake starts are merged
into it. In the ten pclk cycles after a core reset ends, a clear can wait behind the acknowledge of a
handshake that the reset interrupted, and then lands at most ten pclk cycles later than the table gives.

4.6 Capabilities
----------------

CAPS, in revision 2, holds the fixed parameters of the engine, so that software can find them without a table
of revisions. It reads 0x0840_1080, and its fields are listed below. A write answers pslverr and has no effect.

=======  =====================  =====
Bits     Field                  Value
=======  =====================  =====
[7:0]    largest window length  128
[15:8]   sink keys              16
[23:16]  head dimension         64
[31:24]  rows per query block   8
=======  =====================  =====

4.7 Refused Access Flag
-----------------------

STATUS.apb_error, in revision 2, records that the APB port has refused an access since the flag was last
cleared. Its events are listed below, at pclk edges.

========================================================  ================================================
Event                                                     apb_error
========================================================  ================================================
an access completes with pslverr (section 4.1)            set at the edge at which the access completes
a STATUS write with pwdata[4] = 1 completes               cleared at the edge at which the write completes
a STATUS write with pwdata[4] = 0, or any other access    unchanged
without pslverr
apb_rst is set by an APB reset                            cleared at the next edge, and held at 0 while
                                                          apb_rst is set
core reset alone                                          unchanged
========================================================  ================================================

pwdata[3] and pwdata[4] of a STATUS write act independently, so one write can clear both flags, or either
one. A STATUS write never answers pslverr, so a set and a clear never meet in one access. Because prdata is
registered at the end of the setup phase, a STATUS read returns the flag as it stood then. The first access
that shows a set or a clear is the access after the one that made it, also when that access starts in the
next pclk cycle. A read that waits through an APB reset returns the register values of the cycle before the
one in which it completes.

5 Scan Ports
============

scan_en selects mode shift. In mode func it must be held at 0, and scan_in is then ignored. In mode shift
both clocks run at 10 ns and chain k shifts from scan_in[k] to scan_out[k]. The chains are listed in the
Engine Specification, section 14. They are inserted during layout, so the RTL and the synthesized netlist
drive scan_out with 0. The RTL has no chains. In mode shift its clock gates are open and its state is
undefined, so an RTL simulation turns the engine's assertions off from the rise of scan_en until both resets
have ended. Both resets are applied before mode func resumes.

6 Resets at the Ports
=====================

Both resets are asynchronous and active low, and their minimum low times are given in the Engine
Specification, section 10.2, together with the power-on order (rst_n rises only after presetn has been low
for its minimum length). The behaviour of each port around a reset is listed below. A reset of both domains
together has both effects.

+---------------+--------------------------------+--------------------------------+------------------------------------+
| Event         | Ingress                        | Output                         | APB                                |
+===============+================================+================================+====================================+
| rst_n falls   | s_axis_tready falls at the     | m_axis_tvalid falls at the     | No effect. The status bits of the  |
|               | second clk edge after the      | same edge. The beats in the    | core follow after the synchronizer |
|               | fall. A beat can still be      | output FIFO and the blocks in  | delay, and apb_error is kept.      |
|               | taken on the first two edges,  | the engine are lost, so a      |                                    |
|               | and on no later one.           | block being sent ends without  |                                    |
|               |                                | tlast. A beat can still be     |                                    |
|               |                                | taken on those two edges.      |                                    |
+---------------+--------------------------------+--------------------------------+------------------------------------+
| rst_n rises   | s_axis_tready stays low until  | The next beat is the first     | cfg_pending is set by the core's   |
|               | the core copy is loaded. Beats | beat of the first block of the | request and clears once the        |
|               | are then taken and dropped     | next sequence.                 | configuration has been sent.       |
|               | until a START is taken.        |                                |                                    |
+---------------+--------------------------------+--------------------------------+------------------------------------+
| presetn falls | No effect.                     | No effect.                     | pready falls at the second pclk    |
|               |                                |                                | edge after the fall. An access can |
|               |                                |                                | still complete on the first two    |
|               |                                |                                | edges, and on no later one.        |
+---------------+--------------------------------+--------------------------------+------------------------------------+
| presetn rises | No effect. A block in flight   | No effect.                     | pready rises with the edge that    |
|               | is not disturbed.              |                                | clears apb_rst, so an access phase |
|               |                                |                                | completes on the next edge. The    |
|               |                                |                                | registers hold their reset values, |
|               |                                |                                | and the default WINDOW is sent to  |
|               |                                |                                | the core, where it takes effect at |
|               |                                |                                | the next START.                    |
+---------------+--------------------------------+--------------------------------+------------------------------------+

7 Concurrent Requests
=====================

The outcome wherever two requests meet on one address or resource is listed below.

+--------------------------------------+------------------------------------------------------------------------+
| Requests                             | Outcome                                                                |
+======================================+========================================================================+
| A ring write and a ring read meet on | The read is done first, and the write waits in the write buffer. A     |
| one bank in one cycle.               | slot is written only once it is free (Engine Specification, section    |
|                                      | 6.4), so a read never returns a newer key than the block needs.        |
+--------------------------------------+------------------------------------------------------------------------+
| A sink write arrives while a block   | The write waits for a cycle without a sink read. A sink key is never   |
| reads the sink memory.               | read before it is written, because a block starts only when every key  |
|                                      | up to p0 + 7 is written.                                               |
+--------------------------------------+------------------------------------------------------------------------+
| Query beats of a block arrive while  | The beats wait (condition 3 of section 2.4).                           |
| the next-block buffers hold a block  |                                                                        |
| that has not started.                |                                                                        |
+--------------------------------------+------------------------------------------------------------------------+
| WINDOW is written during a           | WINDOW takes the new value at once and cfg_pending stays set. The      |
| configuration transfer.              | transfer in flight completes with the value latched at its start, and  |
|                                      | the latest WINDOW value is sent after it. A value that is overwritten  |
|                                      | before it is latched does not reach the core.                          |
+--------------------------------------+------------------------------------------------------------------------+
| WINDOW is read while cfg_pending is  | The read returns the latest written value, which the core may not hold |
| set.                                 | yet.                                                                   |
+--------------------------------------+------------------------------------------------------------------------+
| STATUS is read while a core status   | The read returns the old or the new value of the bit.                  |
| bit changes.                         |                                                                        |
+--------------------------------------+------------------------------------------------------------------------+
| A START arrives while a sequence is  | The START waits until the sequencer is idle. The running blocks        |
| running.                             | complete and their outputs are sent, and a partly loaded block is      |
|                                      | discarded without output.                                              |
+--------------------------------------+------------------------------------------------------------------------+
| A WINDOW write races a START.        | The host must see cfg_pending = 0 before it sends the START of a       |
|                                      | sequence that depends on the write. Otherwise the active copy is       |
|                                      | whichever value the core had received when the START was taken.        |
+--------------------------------------+------------------------------------------------------------------------+
| A core reset meets a configuration   | The core loads the configuration again after its reset, and            |
| transfer.                            | cfg_pending stays set until it has.                                    |
+--------------------------------------+------------------------------------------------------------------------+
| An APB reset meets a configuration   | The core copy keeps the value of the interrupted transfer or the one   |
| transfer.                            | before it, until the default value arrives with the transfer that      |
|                                      | follows the reset. The active copy changes only at the next START.     |
+--------------------------------------+------------------------------------------------------------------------+
| A stream error is raised at the clk  | The error wins and protocol_error stays set, so no error is lost. A    |
| edge at which a clear lands.         | taken START at that edge sets or clears the flag by its own rule       |
|                                      | (section 2.5).                                                         |
+--------------------------------------+------------------------------------------------------------------------+
| A clear is written while another     | The second clear is sent after the first handshake has ended and lands |
| clear is in flight.                  | after its own write (section 4.5). More clears written before it is    |
|                                      | sent are merged into it.                                               |
+--------------------------------------+------------------------------------------------------------------------+
| A core reset meets a clear.          | The core reset clears protocol_error. A clear that has not landed by   |
|                                      | the edge that clears core_rst lands at the later of the next clk edge  |
|                                      | and its landing edge of section 4.5. If it lands at that next edge, it |
|                                      | has no effect, because no beat can be taken in that cycle. If it lands |
|                                      | later, it clears errors raised before it lands, as in section 4.5. Its |
|                                      | handshake ends normally. A clear written in the ten pclk cycles after  |
|                                      | the reset can land up to ten pclk cycles late (section 4.5).           |
+--------------------------------------+------------------------------------------------------------------------+
| An APB reset meets a clear.          | A clear whose clear_req rose at or before the edge that sets apb_rst   |
|                                      | lands, because clear_req then stays high for at least one pclk cycle.  |
|                                      | This includes a write that completes on the first or second pclk edge  |
|                                      | after presetn falls. A clear that still waits behind another at that   |
|                                      | edge is lost. An APB reset never sets or clears protocol_error by      |
|                                      | itself. After the reset, a new clear waits until the core has lowered  |
|                                      | the acknowledge of an interrupted handshake, so it lands at most ten   |
|                                      | pclk cycles later than section 4.5 gives.                              |
+--------------------------------------+------------------------------------------------------------------------+
| Both resets meet a clear.            | Each reset acts as in the two rows above. protocol_error is 0 when     |
|                                      | core_rst clears, and a clear whose clear_req is still high then lands  |
|                                      | as in the core reset row. The first clear written after both resets    |
|                                      | lands at most ten pclk cycles later than section 4.5 gives.            |
+--------------------------------------+------------------------------------------------------------------------+
| An APB reset meets a refused access  | An access that completes on the first or second pclk edge after        |
| (revision 2).                        | presetn falls sets apb_error, and apb_rst then clears it. An access    |
|                                      | that waits through the reset completes on the edge after apb_rst       |
|                                      | clears and sets the flag by the rules of section 4.7.                  |
+--------------------------------------+------------------------------------------------------------------------+
| A core reset meets apb_error         | The core reset has no effect on the flag, and a clear or a refused     |
| (revision 2).                        | access during the core reset acts as at any other time.                |
+--------------------------------------+------------------------------------------------------------------------+
| The output stalls while blocks run.  | The output FIFO fills, drain requests stop, the last key of the next   |
|                                      | block waits, and the ingress then holds beats. No data is lost.        |
+--------------------------------------+------------------------------------------------------------------------+
