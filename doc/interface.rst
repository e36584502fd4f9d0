Wickenburg-VLE interface
========================

The engine ``vle`` has three interfaces. Vertices come in from the transform stage on a 224-bit valid/ready link,
lit colors go out to primitive assembly on a 128-bit valid/ready link, and the host writes light and material
state over an AHB-Lite slave. Both links run on ``core_clk``. The AHB-Lite slave runs on ``hclk``, which is
asynchronous to the core. This document gives what is seen at the ports and registers. How the colors are computed
is given in the specification.

The design has three revisions, base, eco_a and eco_b, with the same ports. eco_a changes only how long a vertex
can wait, and eco_b adds the SATURATED flag in FLAGS (section Saturation flag). A behaviour that belongs to some
revisions names them, and the rest holds for all three.

Below, T_c and T_h are the ``core_clk`` and ``hclk`` periods, 1.111 ns and 2.5 ns. Figures in brackets are for
those periods.

Ports
-----

Every input is registered at the boundary except ``col_out_ready`` and the AHB-Lite address-phase inputs, and
every output leaves from a flop.

==================  ===  =====  ========  ==========================================================
Port                Dir  Width  Clock     Description
==================  ===  =====  ========  ==========================================================
``core_clk``        in   1                core clock, 900 MHz
``core_rst_n``      in   1      async     core reset, active low
``hclk``            in   1                AHB-Lite clock, 400 MHz, asynchronous to ``core_clk``
``hresetn``         in   1      async     fabric reset, active low
``vtx_in_valid``    in   1      core_clk  vertex word valid
``vtx_in_ready``    out  1      core_clk  engine takes a vertex word
``vtx_in_data``     in   224    core_clk  vertex word
``col_out_valid``   out  1      core_clk  color word valid
``col_out_ready``   in   1      core_clk  primitive assembly takes a color word
``col_out_data``    out  128    core_clk  color word
``ahb_hsel``        in   1      hclk      slave select
``ahb_haddr``       in   13     hclk      byte address
``ahb_htrans``      in   2      hclk      transfer type
``ahb_hwrite``      in   1      hclk      write when high
``ahb_hsize``       in   3      hclk      transfer size, only 3'b010 (32 bits) is served
``ahb_hwdata``      in   32     hclk      write data
``ahb_hready``      in   1      hclk      bus ready, the previous transfer has completed
``ahb_hreadyout``   out  1      hclk      this slave's transfer completes
``ahb_hrdata``      out  32     hclk      read data
``ahb_hresp``       out  1      hclk      0 OKAY, 1 ERROR
``scan_en``         in   1                scan shift enable, and test enable of every clock gate
``scan_in``         in   8                scan chain inputs
``scan_out``        out  8                scan chain outputs
==================  ===  =====  ========  ==========================================================

Both resets are asserted asynchronously and released synchronously inside the block. A reset pin must stay high for
at least 12 T_c + 12 T_h [43 ns] before it falls again, because a reset that begins sooner can end its exchange on
the previous reset's acknowledge; a sooner reset is not allowed. HBURST, HPROT and HMASTLOCK are not ports, because
a register slave whose reads have no side effects has no use for them. The scan chains are described in the
specification, section Scan.

Vertex and color words
----------------------

Position and normal are FP32 in eye space, and the normal must be of unit length, because the engine does not
normalize it. The material color is RGBA8.

=======  ============  ===============
Bits     Field         Format
=======  ============  ===============
31:0     position x    FP32
63:32    position y    FP32
95:64    position z    FP32
127:96   normal x      FP32
159:128  normal y      FP32
191:160  normal z      FP32
199:192  color R       unsigned 8-bit
207:200  color G       unsigned 8-bit
215:208  color B       unsigned 8-bit
223:216  color A       unsigned 8-bit
=======  ============  ===============

The color word holds four RGBA8 colors, each with red in its low byte. When two-sided lighting is off, the back
colors equal the front colors.

=======  ================  ============
Bits     Color             Alpha
=======  ================  ============
31:0     front primary     vertex alpha
63:32    front secondary   0
95:64    back primary      vertex alpha
127:96   back secondary    0
=======  ================  ============

Link rules
----------

Both links follow the same rules. A word is transferred at a rising edge of ``core_clk`` at which valid and ready
are both high. Once the sender raises valid, it holds valid high and the data stable until the transfer. Ready may
be high or low in any cycle, whether or not valid is high, and a receiver may wait for valid before raising ready.
The engine keeps these rules as the receiver of the vertex link and as the sender of the color link, and it
expects them of its neighbors.

The engine can take one vertex word and give one color word in every cycle. ``vtx_in_ready`` comes from a flop, so
each cycle with ready high reserves an entry of the 64-entry input FIFO. ``col_out_ready`` acts in the cycle it
arrives, so no word is sent twice and valid never falls before a transfer. Colors leave in the order the vertices
arrived, whatever the number of lights per vertex. The cycles a vertex takes are given in the specification,
section Throughput and latency. With the color link stalled the engine takes 140 vertices before it drops
``vtx_in_ready``: 64 in each FIFO and 12 in the slots and the stages around them. LEVELS then reads 0x00400040,
which counts the two FIFOs' entries and none of the other 12.

While the core is in reset, and after it until the fabric has acknowledged the reset, ``vtx_in_ready`` and
``col_out_valid`` are low (section Core reset). No transfer therefore takes place in the first cycle after a core
reset ends. The transform stage may hold a vertex valid through the reset, and it is taken once ``vtx_in_ready``
rises. A vertex transferred before the reset and not yet lit is lost, and so is a color word not yet transferred.

AHB-Lite slave
--------------

The slave follows AMBA AHB-Lite. A transfer starts at an ``hclk`` edge A at which ``ahb_hsel`` and ``ahb_hready``
are high and ``ahb_htrans`` is NONSEQ or SEQ, which are treated alike. IDLE and BUSY are not transfers and get OKAY
without wait states. Only 32-bit transfers with address bits 1:0 zero are served. Any other size or alignment, and
any unmapped address, gets the ERROR response. A transfer completes at the edge at which ``ahb_hreadyout`` is high
in its data phase, and a new address phase can be sampled at that same edge, so transfers can follow each other
without idle cycles.

The data phase of each kind of transfer is given below. I is the edge at which the command channel becomes idle
(section Command channel).

==============================================  ==========================  ==========================  ==========
Transfer                                        Cycle after A               Next cycle                  Completes
==============================================  ==========================  ==========================  ==========
read                                            HREADYOUT 0, OKAY           HREADYOUT 1, OKAY, HRDATA   A+2
any ERROR                                       HREADYOUT 0, HRESP 1        HREADYOUT 1, HRESP 1        A+2
PARAM write                                     HREADYOUT 1, OKAY                                       A+1
command write, channel idle                     HREADYOUT 1, OKAY                                       A+1
command write, channel busy                     HREADYOUT 0 until I+1                                   I+2
==============================================  ==========================  ==========================  ==========

Read data is loaded at A+1 and shows the registers as they are after edge A, so a write or a snapshot that lands at
A is visible. Outside read data phases ``ahb_hrdata`` keeps its last value. A PARAM write takes its data at A+1
and writes the RAM at A+2. A command write takes its data at its completing edge, and the channel is busy from
then on. A command write sampled at the same edge at which another command write completes finds the channel busy.
In every cycle without an open data phase, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY.

Register map
------------

Addresses are byte addresses. The versioned writes (PARAM, SPEC_FRONT, SPEC_BACK, LIGHT_ENABLE, LIGHT_MODEL and
SWAP) go to the shadow version, which is NOT(STATUS.VERSION). They are served only when KNOWN is 1, PENDING is 0,
and the core's reset indication is not seen. Otherwise they get ERROR and have no effect. Writes to SPEC_FRONT,
SPEC_BACK, LIGHT_ENABLE, LIGHT_MODEL, SWAP and FLAGS are commands, which the core executes after they cross
(section Command channel).

.. list-table::
   :header-rows: 1
   :widths: 16 13 20 51

   * - Address
     - Name
     - Read
     - Write
   * - 0x0000 to 0x07FF
     - PARAM
     - 0
     - Parameter word of the shadow version, FP32, converted to FP24. Address bits 10:8 give the light, 7:5 the
       row and 4:2 the word. Versioned.
   * - 0x0800 to 0x0BFF
     - SPEC_FRONT
     - 0
     - Front specular table entry ``addr[9:2]`` of the shadow version. Versioned command.
   * - 0x0C00 to 0x0FFF
     - SPEC_BACK
     - 0
     - Back specular table entry ``addr[9:2]`` of the shadow version. Versioned command.
   * - 0x1000
     - LIGHT_ENABLE
     - last value written
     - Bits 7:0 enable lights 0 to 7 in the shadow version. Versioned command.
   * - 0x1004
     - LIGHT_MODEL
     - bits 1:0, last value written
     - Bit 0 TWO_SIDED enables two-sided lighting, and bit 1 SPOT selects the program that allows spot lights, in
       the shadow version. Versioned command.
   * - 0x1008
     - SWAP
     - 0
     - Bits 15:0 give K, the index of the first vertex of the shadow version. Versioned command.
   * - 0x100C
     - STATUS
     - fields below
     - ERROR
   * - 0x1010
     - FLAGS
     - bit 0 LATE, bit 1 LOST, bit 2 SATURATED (eco_b, 0 in base and eco_a)
     - Write 1 to clear. Command. LATE and SATURATED clear in the core, LOST clears at the completing edge.
   * - 0x1014
     - LEVELS
     - bits 6:0 input FIFO level, 22:16 output FIFO level
     - ERROR
   * - 0x1018
     - ID
     - 0x564C4501
     - ERROR
   * - 0x101C to 0x1FFF
     - unmapped
     - ERROR
     - ERROR

Register bits not listed read as 0 and are ignored on writes. LIGHT_ENABLE and LIGHT_MODEL read back the last
value whose write completed with OKAY, even if that command was later lost. A core reset does not change the read
back, although it clears the core's masks.

=====  ========  ===========  ============================================================================
Bit    Field     Source       STATUS meaning
=====  ========  ===========  ============================================================================
0      VERSION   snapshot     version the core uses for newly accepted vertices
1      ARMED     snapshot     a swap waits for vertex K
2      DRAINED   snapshot     no vertex of the other version is in the input FIFO or in a slot
3      PENDING   fabric       a swap or a reset is not yet confirmed by a snapshot
4      KNOWN     fabric       the fabric knows the core's version
5      LATE      snapshot     sticky, a SWAP arrived after vertex K had been accepted
6      LOST      fabric       sticky, a command was dropped by a core reset
31:16  COUNT     snapshot     vertices accepted since the core's reset, modulo 65536
=====  ========  ===========  ============================================================================

After a fabric reset STATUS reads 0x00000008, and FLAGS, LEVELS, LIGHT_ENABLE and LIGHT_MODEL read 0.

=====  ==========  ========  =========================================================================
Bit    Field       Source    FLAGS meaning
=====  ==========  ========  =========================================================================
0      LATE        snapshot  sticky, a SWAP arrived after vertex K had been accepted
1      LOST        fabric    sticky, a command was dropped by a core reset
2      SATURATED   snapshot  eco_b: sticky, an attenuation reciprocal returned MAX. Reads 0 in base and eco_a
=====  ==========  ========  =========================================================================

Parameter RAM rows
------------------

Each light has eight rows of eight words. A word written in FP32 is stored as FP24 in bits 23:0, with bits 31:24
zero. The material rows are rows 4 and 5 of light 0. Words marked 0, rows 6 and 7, and rows 4 and 5 of lights 1 to
7 are never read.

========  =======  =======  =======  ==========  =======  =======  =======  =============
Row       word 0   word 1   word 2   word 3      word 4   word 5   word 6   word 7
========  =======  =======  =======  ==========  =======  =======  =======  =============
0         Px       Py       Pz       w           k0       k1       k2       spot exponent
1         Sx       Sy       Sz       cos cutoff  Acl r    Acl g    Acl b    0
2         Dcl r    Dcl g    Dcl b    SSf r       SSf g    SSf b    0        0
3         SSb r    SSb g    SSb b    0           0        0        0        0
4         Ef r     Ef g     Ef b     Eb r        Eb g     Eb b     0        0
5         Acs r    Acs g    Acs b    0           0        0        0        0
========  =======  =======  =======  ==========  =======  =======  =======  =============

P is the light position, or the unit direction toward a directional light, and w is its fourth coordinate. The
attenuation factors are k0, k1 and k2, and S is the unit spot direction. Acl and Dcl are the light's ambient and
diffuse colors. The material's ambient and diffuse colors are the vertex color. SSf and SSb are the front and back
material specular colors times the light's specular color, multiplied by the host. Ef and Eb are the front and
back emission, and Acs is the global ambient color. The parameters that make a light a point, directional or spot
light are given in the specification, section Light types. A draw with a spot light among its enabled lights must
set SPOT in LIGHT_MODEL. With SPOT clear the engine runs a shorter program that ignores the spot parameters, so a
spot light is lit as a point light.

Specular tables
---------------

Each face has a table of 256 entries in each version. Entry i covers N·H from i/256 to (i + 1)/256. It holds a
value in bits 15:0, unsigned with 15 fraction bits (0x8000 is 1.0), and a slope in bits 31:16, two's complement
in the same units. The specification, section Specular lookup, gives how an entry is interpolated.

For a shininess s the host fills entry i with value = round((i/256)^s × 2^15) and slope =
round((((i + 1)/256)^s - (i/256)^s) × 2^15), clamped to the signed 16-bit range. The value of x^s at x = 1 is
taken as 0x8000.

Versions and swap
-----------------

The host prepares a draw in the shadow version while the core lights the current one. It then writes SWAP with K,
the index of the new draw's first vertex, counting vertices accepted since the core's reset modulo 65536. The core
tags vertex K and every later vertex with the new version as the link accepts them, so the change falls exactly on
the draw boundary without a drain. A draw takes these steps.

#. Read STATUS until KNOWN is 1 and PENDING is 0.
#. Write the parameter rows, both specular tables, LIGHT_ENABLE and LIGHT_MODEL of the new draw.
#. Write SWAP with K. PENDING is set at the SWAP's address phase.
#. Read STATUS until ARMED is 1 or VERSION has changed, then release the draw to the transform stage.
#. PENDING falls once a snapshot shows the new version current, no swap armed and the old version drained.

Whether a SWAP is late is decided by the rule in the specification, section Version swap. A late SWAP changes the
version at once and sets LATE, and the vertices from K up to that point have been lit with the old state. For
example, with 1000 vertices counted, K = 1000 arms the swap for the next vertex and K = 33767 arms it 32,767
vertices ahead, while K = 999 and K = 33768 are late. With 65,530 vertices counted, K = 5 is armed and takes effect
at the sixth vertex after the count wraps.

After a core reset the core is on version 0 with every light disabled, so the host writes version 1 and swaps
before the first draw.

Command channel
---------------

A command write puts its command in a channel that holds one command, and the next command write waits until the
core has executed it and the four-phase handshake has returned. Commands execute in the order their writes
complete. Each crossing below is acted on at the third edge of the receiving clock after the sending edge, or at
the fourth when a synchronizer's first flop resolves late.

=====================================================  ==================================================
Step                                                   Edge
=====================================================  ==================================================
command write completes, request rises                 C
core takes the command                                 3rd core edge after C
core executes it and raises acknowledge                4th core edge after C [3 to 4 ns]
fabric drops the request                               3rd hclk edge after the acknowledge rises
core drops the acknowledge                             3rd core edge after the request falls
channel idle                                           I, 3rd hclk edge after the acknowledge falls
waiting command write completes                        I+2
=====================================================  ==================================================

A specular table entry is written into its RAM at the core edge after the command executes. Back-to-back command
writes complete between 5 T_c + 6 T_h and 7 T_c + 8 T_h apart [9 to 11 hclk cycles].

Status snapshot
---------------

The core loads a snapshot of its version, ARMED, DRAINED, LATE, the count and both FIFO levels, and in eco_b
SATURATED, all from one core cycle, at a core edge S. It holds the state before edge S, so a change that the core
makes at S shows in the next snapshot. STATUS, LEVELS, FLAGS.LATE and FLAGS.SATURATED show it from
the third hclk edge after S. Snapshots repeat every 4 T_h + 4 T_c to 6 T_h + 6 T_c [6 to 9 hclk cycles]. A change
in the core at core edge X is visible to an address phase sampled after X + 9 T_h + 6 T_c at the latest [12 hclk
cycles], and PENDING falls at most one hclk edge after the snapshot that clears it. A FLAGS write that clears LATE
takes effect with the first snapshot loaded after the CLEAR executes, and so does one that clears SATURATED.

Saturation flag
---------------

In eco_b, FLAGS bit 2, SATURATED, reads 1 once an attenuation reciprocal of a vertex has returned MAX, which
happens exactly when an enabled light's attenuation sum k0 + k1 d + k2 d² is +0 in FP24, including a sum that is
flushed to +0 below 2^-126. RSQ results of MAX and lights beyond the enabled count do not set it. The specification,
section Saturation flag, gives the rule with examples. In base and eco_a the bit reads 0 and a write of it has no
effect.

The core keeps the flag, and FLAGS shows it through the status snapshot like LATE. A saturation is seen by an
address phase sampled more than 9 T_h + 6 T_c after the core edge that sets the flag [12 hclk cycles]. For a vertex
alone in the engine that runs the point program and saturates in its first light, that edge is the 69th core edge
after the link transfers the vertex.

A FLAGS write with bit 2 set is a command. The core executes it at the fourth core edge after the write completes,
or the fifth when a synchronizer's first flop resolves late, and clears the flag there. FLAGS shows the flag clear
from the first snapshot loaded after that edge. A saturation in the core cycle that ends at that edge wins, and the
flag stays set. A FLAGS write with bit 2 zero leaves it. The flag stays set until such a write or a core reset,
whatever the vertices that follow.

==============================  ================================================================================
Reset                           SATURATED as read in FLAGS
==============================  ================================================================================
core reset alone                The core clears the flag. FLAGS keeps the value of the last snapshot before the
                                reset, during the reset and until the first snapshot after it, which shows 0.
                                That snapshot also sets KNOWN.
fabric reset alone              The core keeps the flag. FLAGS reads 0 from the first access served after the
                                reset (edge 5) until the first snapshot after it, which sets KNOWN and shows the
                                core's flag.
==============================  ================================================================================

Core reset
----------

The core domain is reset at the third core edge after ``core_rst_n`` falls and at every edge up to the fourth after
it rises. A core reset empties the slots and both FIFOs, clears the count, LATE, in eco_b SATURATED, and both
versions' light enable masks, TWO_SIDED and SPOT bits, and returns the core to version 0 with no swap armed. The
parameter RAMs and specular tables keep their contents.

The core raises its reset indication at the third core edge after ``core_rst_n`` falls, and the fabric sees it at
edge R, the third hclk edge after that [7 to 9 ns after the pin falls]. From R on, the fabric behaves as follows.

* A command in the channel is dropped and LOST is set, readable by a read sampled at R. The command may or may not
  have executed, because its acknowledge can be on its way, so a lost table write must be repeated. A command
  whose acknowledge the fabric saw before R was executed.
* Every command write sampled at R or later gets ERROR, and one waiting for the channel gets ERROR starting in the
  cycle after R. The bus is never held.
* KNOWN is 0 and PENDING is 1, so PARAM writes get ERROR too. Reads are served.

Before R the fabric works normally. A command completing then enters the channel and is dropped with LOST, and a
PARAM write is written into the RAM. A command write that completes at R is dropped with LOST as well.

The core keeps its indication high after its reset until it sees the fabric's acknowledge, and ``vtx_in_ready``
stays low until then. When ``core_rst_n`` was low for at least about 6 T_c + 4 T_h [17 ns], so that the acknowledge
is already back, the indication falls at the fifth core edge after the pin rises and ``vtx_in_ready`` rises at
the sixth. The channel reopens at edge F, the third hclk edge after the indication falls [9 to 13 ns after the pin
rises]. A command write sampled at F gets one wait state, later ones none. The first snapshot after the reset is
captured about 4 T_c + 3 T_h after F, which sets KNOWN, and PENDING falls one hclk edge later with version 0
current [24 to 28 ns after the pin rises]. Versioned writes get ERROR until then.

Fabric reset
------------

The fabric domain is reset at the third hclk edge after ``hresetn`` falls and at every edge up to the fourth after
it rises. The core keeps lighting on its current version, and a swap that is armed stays armed and takes effect at
vertex K.

* During the reset ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. A transfer sampled at an edge in reset, in
  particular at edges 1 to 4 after ``hresetn`` rises, gets the two-cycle ERROR. A data phase that is open when the
  reset starts ends with ERROR, and one that completes at an edge in reset is not carried out.
* A command in the channel is abandoned. The core executes it only if it had already taken it, and then it
  finishes before the channel reopens.
* At edge 5 after ``hresetn`` rises, the first transfer is served normally. STATUS reads 0x00000008, versioned
  writes get ERROR, and a FLAGS write waits for the channel to open. The channel is idle from G+1, so a command
  write sampled from edge 5 up to G+1 completes at G+3.
* The fabric keeps its own reset indication high until the core acknowledges it. With the acknowledge already
  back, the indication falls at edge 5, the core sees it low at its third edge after that, and the fabric opens
  the channel at G, the third hclk edge after that core edge. The first snapshot is captured at G+1, which sets
  KNOWN [6 to 8 hclk edges after edge 4]. PENDING falls at G+2 if that snapshot shows no swap armed and the old
  version drained, or else one edge after the first later snapshot that does.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - SWAP behind a table write
     - The SWAP waits for the channel and completes at I+2. The core writes the table entry into the shadow
       version and then executes the SWAP, so the entry belongs to the version the SWAP makes current.
   * - SWAP behind a PARAM write
     - The RAM is written at A+2 of the PARAM write, long before the SWAP can execute, so every vertex of the new
       version reads the new word.
   * - Back-to-back SWAP
     - The first is served and sets PENDING at its address phase. The second, sampled at A+1 or later, gets ERROR
       and has no effect. Only one swap is ever outstanding.
   * - Versioned write while PENDING
     - ERROR, no effect, and the read back is unchanged. Reads and FLAGS writes are served.
   * - Vertex K accepted before its SWAP executes
     - Late swap. The version changes when the SWAP executes, LATE is set, and vertices K onward that were
       already accepted keep the old version. PENDING falls when they have drained.
   * - Vertex accepted in the same core cycle as the SWAP executes
     - It is counted before the late test and keeps the old version.
   * - Command in the channel when the core is reset
     - Dropped, LOST is set, and it may or may not have executed.
   * - Command waiting for the channel when the core is reset
     - ERROR.
   * - Command or versioned write while the core's reset indication is seen
     - ERROR, without wait states beyond the two ERROR cycles. Reads are served.
   * - First access after a core reset
     - A command sampled at F gets one wait state. Versioned writes get ERROR until KNOWN is 1.
       ``vtx_in_ready`` is low until the indication falls.
   * - First access after a fabric reset
     - Edges 1 to 4 after ``hresetn`` rises give ERROR. From edge 5 reads are served, versioned writes get ERROR
       until KNOWN is 1 and PENDING is 0, and a FLAGS write waits for the channel.
   * - FLAGS write clearing LOST at the edge a drop sets it
     - LOST stays 1.
   * - CLEAR of SATURATED executing at the core edge that a saturation sets it (eco_b)
     - SATURATED stays 1. A saturation one cycle earlier is cleared, one a cycle later sets it again.
   * - FLAGS write with bit 2 zero while SATURATED is set (eco_b)
     - SATURATED stays 1.
   * - Read of STATUS at the edge a snapshot is captured
     - Returns the new snapshot.
   * - PARAM write and lighting read of the same version
     - Cannot occur. Writes go to the shadow version and are refused while PENDING, that is, until no vertex of
       that version is left in the input FIFO or a slot.
   * - Table write and lookup on one specular RAM
     - Cannot occur, for the same reason. Each version has its own RAM per face.
   * - Command write while the channel is busy
     - Wait states until the channel is idle at I, then it completes at I+2.
