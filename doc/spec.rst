.. ===========================================================================
.. spec.rst
.. Conchoid-PEA slice specification
.. ===========================================================================

=============================
Conchoid-PEA slice datasheet
=============================

1. Design
=========

Conchoid-PEA is one slice of a bit-serial SIMD processing array for a radar
and imaging processor. A slice holds 512 processing elements (PEs) in 16 rows
by 32 columns, built from four identical tiles (``pea_tile``) of 16 rows by
8 columns, and a slice top (``pea_slice``) with the sequencer, the stream
corner-turns, the PE-memory port registers, the APB interface and 13 SRAMs.

A broadcast sequencer fetches one 64-bit microinstruction per cycle from its
microcode store and issues the same operation to every PE. Each PE works on
one bit per cycle and owns one bit column of its tile's two PE memories.
Samples enter as an AXI4-Stream at the west edge, are turned into bit planes
and shifted into the array, and results leave the same way at the east edge
while compute continues. The slice runs at 125 MHz, or at 135 MHz in its
faster grade, at the slow corner (1.08 V, 125 C) in IHP SG13G2.

Data formats are 16-bit two's complement and IEEE binary32 with
round-to-nearest-even and subnormals flushed to zero. Arithmetic is done by
microcode, and results are bit-exact against the reference model running the
same microcode (section 14).

2. Levels and names
===================

The names below are fixed and are used by the sign-off configurations.

.. table:: Levels, clocks and modes

   ==================================  ========================================
   Item                                Name
   ==================================  ========================================
   Tile level, module, sign-off name   ``pea_tile``
   Slice level, module, sign-off name  ``pea_slice``
   Tile instances                      ``u_tile0`` (west) to ``u_tile3`` (east)
   Core clock, 125 or 135 MHz          ``clk``
   APB clock, 50 MHz, asynchronous     ``pclk``
   Resets, active low                  ``rst_n`` (core), ``presetn`` (APB)
   Modes                               ``func``, ``scan_shift``
   Sizing parameter                    ``COLUMNS``, columns per tile, 8
   ==================================  ========================================

The slice top contains the sequencer (``pea_seq``), the microcode store wrapper
(``pea_store``), the APB interface and clock crossing (``pea_apb``), the input
corner-turn (``pea_ctin``), the output corner-turn (``pea_ctout``), the
shift-plane control (``pea_spctl``), one PE-memory port block per tile
(``pea_memport``), the per-tile broadcast registers (``pea_bcast``) and the
root clock gates. SRAMs, clock gates, reset synchronizers and bit
synchronizers are instantiated through wrappers (``pea_sram512x64``,
``pea_sram256x32``, ``pea_clkgate``, ``pea_rstsync``, ``pea_sync``).

3. Processing element
=====================

3.1 State
---------

Each PE holds the registers below. PE data registers are not reset and are
initialized by microcode.

.. table:: PE registers

   ========  =====  ========================================================
   Register  Width  Function
   ========  =====  ========================================================
   C         1      carry of the full adder
   G         1      context flag; masks register writes of masked
                    instructions, and memory writes with ``wr_mask``
   A         1      adder operand
   P         1      adder operand and mesh register; feeds the global-OR
   B         1      adder sum and general result bit
   S         1      shift-plane bit
   H         1      staging bit, exchanged with S at each plane boundary
   SR        32     shift register; its output tap gives a length of 1 to 32
   ========  =====  ========================================================

3.2 Operation
-------------

All registers of all PEs update together at the edge E of an instruction,
from the values they held before E. The following terms are used.

.. table:: PE operands

   ==========  ===============================================================
   Term        Value
   ==========  ===============================================================
   M           the PE's bit of the plane read by the most recent instruction
               that carried a read, up to and including this one
   sum, carry  full adder of A, P xor ``p_inv`` and C
   logic       ``lut[{A, P}]``, a two-input truth table from the instruction
   sr_out      ``SR[sr_len - 1]``, where ``sr_len`` is the length set by SETSR
   masked      the instruction is masked (``mask`` = 1) and G = 0
   ==========  ===============================================================

A masked PE keeps A, P, B, C and SR. G, H and S are never masked. A write of SR to
PE memory takes ``sr_out`` after E with the length of the next cycle, so a
SETSR that changes the length must not directly follow such a write. A
bubble keeps the length, and the length is 32 after reset. The SR
shifts as ``SR <= {SR[30:0], in}``. The field encodings are in section 4.3.

3.3 Mesh and global-OR
----------------------

P loads from the north, east, south or west neighbour's P in one cycle. The
mesh wraps nowhere. North of row 0 and south of row 15 read zero. West of
slice column 0 reads ``mesh_w_in[r]`` when CONTROL.MESH_W_SEL is 1 and zero
otherwise, and east of slice column 31 reads ``mesh_e_in[r]`` when
CONTROL.MESH_E_SEL is 1. ``mesh_w_out[r]`` is P of row r in slice column 0,
and ``mesh_e_out[r]`` is P of row r in slice column 31, both straight from
the PE flops.

Each tile registers the OR of its 128 P bits at every edge of its clock,
which runs through a reset, so after ``rst_n`` the global-OR is that of the
P bits kept. The sequencer registers the OR of the four tiles, and tests it
as condition GOR.

3.4 Bit mapping
---------------

PE (row r, column c) of a tile owns bit ``16c + r`` of the tile's 128-bit
PE-memory plane. Bits 0 to 63 are in the tile's west SRAM and bits 64 to 127
in its east SRAM. Tile t holds slice columns ``8t`` to ``8t + 7``.

4. Sequencer and microinstruction
=================================

4.1 Word format
---------------

A microinstruction has a sequencer part, a port part and an element part.
Reserved bits must be written as zero and are ignored.

.. table:: Microinstruction fields

   =====  ===========  ===================================================
   Bits   Field        Meaning
   =====  ===========  ===================================================
   63:60  ``op``       sequencer operation (section 4.2), 11 to 15 illegal
   59:40  ``imm``      operation immediate
   39     ``rd_en``    read a plane from PE memory
   38:36  ``rd_ar``    address register of the read
   35     ``rd_inc``   increment ``rd_ar`` after the read, only with
                       ``rd_en``
   34     ``wr_en``    write a plane to PE memory
   33:31  ``wr_ar``    address register of the write
   30     ``wr_inc``   increment ``wr_ar`` after the write, only with
                       ``wr_en``
   29:27  ``wr_src``   register written: B, A, C, G, P, H, SR, S (0 to 7)
   26     ``wr_mask``  write only where G = 1 after E
   25:24  reserved
   23     ``mask``     masked instruction
   22:20  ``a_sel``    A: keep, M, P, B, sr_out, 0, 1, C (0 to 7)
   19:17  ``p_sel``    P: keep, M, north, east, south, west, A, B (0 to 7)
   16:15  ``b_sel``    B: keep, sum, logic, M (0 to 3)
   14:13  ``c_sel``    C: keep, carry, 0, 1 (0 to 3)
   12:10  ``g_sel``    G: keep, M, 1, logic, C, B, G and M, G and not M
   9      ``p_inv``    invert P into the adder
   8:5    ``lut``      truth table of logic, bit index ``{A, P}``
   4:3    ``sr_op``    SR: hold, shift in sum, shift in M, shift in B
   2:1    ``h_op``     H: none, reload from M, release (3 is reserved)
   0      reserved
   =====  ===========  ===================================================

4.2 Sequencer operations
------------------------

The operations and their immediates are listed below. A branch has two delay
slots: the two instructions after it always execute, and the target follows.

.. table:: Sequencer operations

   =====  =====  =========================================  ===============================================
   op     Name   Immediate                                  Action
   =====  =====  =========================================  ===============================================
   0      NOP    none                                       next instruction
   1      JUMP   ``imm[8:0]`` target                        jump after two delay slots
   2      CALL   ``imm[8:0]`` target                        push the address after the delay slots; jump
   3      RET    none                                       return after two delay slots
   4      LOOP   ``imm[18:9]`` count - 1, ``imm[8:0]`` end  repeat the body (next instruction to end)
   5      BR     ``imm[12:9]`` condition, ``imm[8:0]``      jump if the condition holds
   6      BRN    ``imm[12:9]`` condition, ``imm[8:0]``      jump if the condition does not hold
   7      WAIT   ``imm[12:9]`` condition                    issue this instruction once the condition holds
   8      LDAR   ``imm[11:9]`` register, ``imm[8:0]``       load an address register
   9      SETSR  ``imm[4:0]`` length - 1                    set the SR length from this instruction on
   10     HALT   none                                       issue this instruction, then stop
   11-15  --     ignored                                    illegal: never issued, error stop (section 4.4)
   =====  =====  =========================================  ===============================================

Codes 11 to 15 are illegal operations. An instruction with one of them is
never issued and stops the sequencer as an error stop with STATUS.ILLEGAL
set (section 4.4). The call stack and the loop stack are four deep each,
and ``start`` empties both. A push onto a full stack or a pop from an empty one stops the sequencer with
error cause 3 (stack).

The conditions are:

.. table:: Conditions

   ====  ========  =========================================================
   Code  Name      True when
   ====  ========  =========================================================
   0     GOR       the registered OR of P over the slice is 1
   1     EX        a plane boundary has passed and its H write is not issued
   2     IN_VALID  the plane last exchanged into H was stream input; false
                   after ``rst_n`` until the first exchange
   3     IN_FIRST  that plane was plane 0 of an input frame; false after
                   ``rst_n`` until the first exchange
   4     ALWAYS    always
   ====  ========  =========================================================

Other codes are false.

4.3 Issue, stalls and delay slots
---------------------------------

One instruction is issued (decoded) per cycle. A WAIT whose condition is
false issues nothing in that cycle, holds fetch, and is tried again in the
next cycle. A cycle in which nothing is issued is a bubble. Port latencies,
collisions and condition visibility are counted in cycles, bubbles included.

A LOOP body starts at the instruction after the LOOP and ends at ``end``,
which must be at least three instructions after the LOOP. Loop ends are
detected at fetch, so loops cost no cycle. Nested loops must not share an end
address. An address register is loaded by LDAR, and the same instruction's
read and write still use the old value. Address registers keep their values
from run to run, and ``rst_n`` clears them. A read and a write use the register
values before the instruction's increments. If both increment the same
register it advances by two.

4.4 Errors
----------

The sequencer stops with an error cause in STATUS when an instruction would
break one of the rules below. The offending instruction is not issued.
Nothing of it takes effect: its element part, its PE-memory read and write,
its address-register increments, its stack push or pop and its SR length
are dropped. The edge that ends the cycle in which it would issue sets
STATUS.ERROR and CAUSE and loads STOP_PC with its address. The instructions
issued before it complete, and RUNNING falls at the edge at which ``done``
rises (section 5).

.. table:: Error stops

   =====  ==============  ==================================================================
   Cause  Name            Rule broken
   =====  ==============  ==================================================================
   0      illegal         ``op`` is 11 to 15, with STATUS.ILLEGAL set
   1      port collision  a read issued 5 cycles after a write (both use the one port cycle)
   2      H order         an H write, reload or release out of the order of section 7.2
   3      stack           a push onto a full stack or a pop from an empty one
   =====  ==============  ==================================================================

An illegal operation is checked ahead of the other rules, because the rest
of an illegal word has no defined meaning. A word that is illegal and also
collides on the port or breaks the H order stops with ILLEGAL set and cause
0. A stack error needs ``op`` 2 to 4, so it never meets an illegal
operation. A word that breaks several of rules 1 to 3 reports the lowest
cause. An illegal word is never a WAIT, so it stops in the
first cycle in which it is decoded. An illegal word in the delay slot of a
taken branch stops the run before the branch target issues. The words
fetched after an illegal word are dropped as after any stop.
``start`` clears ERROR, CAUSE and ILLEGAL at the edge at which the program
counter loads CONTROL.ENTRY.

5. Pipeline
===========

Edges are counted from E, the edge at which instruction k updates the PE
registers. The instruction is decoded in the cycle that ends at edge E-7.

.. table:: Instruction pipeline

   ====  =====================================================  ================
   Edge  Stage                                                  Place
   ====  =====================================================  ================
   E-9   microcode store samples the program counter            north band
   E-8   instruction register at the store's output pins        north band
   E-7   decode, address generation, port arbitration           sequencer
   E-6   per-tile broadcast register of the port command        north band
   E-5   tile north input register of the port command          tile
   E-4   port command register at the SRAM pins                 south band
   E-4   element control and shift command leave the sequencer  sequencer
   E-3   SRAM samples the read; per-tile broadcast registers    SRAM, north band
         of element control (``bc_ctl``) and shift (``bc_sp``)
   E-2   read data register at the SRAM pins; tile north        south band, tile
         input register of ``bc_ctl`` and ``bc_sp``
   E-1   tile south input register of read data; column         tile
         control registers
   E     PE registers update                                    tile
   E+1   write data and mask registers at the SRAM pins         south band
   E+2   SRAM samples the write                                 SRAM
   ====  =====================================================  ================

The port does one access per cycle. The read of instruction k uses port cycle
E-3 and its write port cycle E+2, which is the read slot of the instruction
issued five cycles later. The sequencer merges that write with the read of
the instruction issued five cycles later into one port command, and stops
with a port collision if both exist. A read issued six or more cycles after a
write sees the written plane. A read issued four or fewer cycles after it
sees the old plane.

The shift command for edge E is decided by the shift-plane control in the
cycle that ends at E-4 and follows the element control through the same
registers. The tile and corner-turns act on it at E.

The global-OR tested by an instruction is the OR of P after every
instruction issued at least 10 cycles earlier. With the two delay slots, a
taken branch on the global-OR of instruction k affects instructions from
k + 13 on when no bubble intervenes.

``start`` is sampled by a register at the edge that ends the cycle t in
which it is high. If the sequencer is halted, the program counter is loaded
with CONTROL.ENTRY at the next edge, the store samples it at the edge after
that (E-9 of the first instruction), and the first instruction is decoded in
cycle t + 4. ``done`` is asserted for exactly one cycle, at the third edge
after the E edge of the HALT instruction (or of the last instruction issued
before an error stop), so every write has reached the SRAM when ``done``
rises. A HALT decoded in cycle d gives ``done`` high in cycle d + 11, so a
HALT at ENTRY gives it in cycle t + 15. An error stop in cycle d, whose run
last issued an instruction in cycle L, gives ``done`` in cycle
max(d + 2, L + 11). An error stop with nothing issued before it in the run
gives ``done`` in cycle d + 2, which is t + 6 for the instruction at ENTRY.

When ``rst_n`` falls, let R be the first rising edge of ``clk`` after it.
``rst_n`` clears STATUS and CONTROL at R. The element operations of the instructions whose E edge is at or before
R + 1 complete, and the writes of those whose E edge is at or before R - 1
reach the PE memories. Every later operation, write and read is dropped.
M is undefined after a reset, so microcode reads a plane before it uses M.

6. Memories
===========

The thirteen SRAMs are the kit's single-port macros. SRAM outputs go straight
into registers at the SRAM pins. ``A_DLY`` is tied to 1 and the BIST inputs
are tied inactive.

.. table:: SRAMs

   ==================  ===================================  =====  ===============
   Use                 Macro                                Count  Size (um)
   ==================  ===================================  =====  ===============
   PE memory, 2/tile   ``RM_IHPSG13_1P_512x64_c2_bm_bist``  8      784.48 x 191.34
   Microcode store     ``RM_IHPSG13_1P_512x64_c2_bm_bist``  1      784.48 x 191.34
   Staging, ping-pong  ``RM_IHPSG13_1P_256x32_c2_bm_bist``  4      416.64 x 118.78
   ==================  ===================================  =====  ===============

PE-memory writes use the bit mask. The instance names are
``u_pemem0`` to ``u_pemem7`` (tile t holds ``u_pemem{2t}`` west and
``u_pemem{2t+1}`` east), ``u_store``, ``u_stage_in0``, ``u_stage_in1``,
``u_stage_out0`` and ``u_stage_out1``, each holding the macro as ``u_macro``.

7. Shift plane and corner-turns
===============================

7.1 Frames and planes
---------------------

A frame is 512 16-bit samples. Sample n of a frame belongs to PE row
``n mod 16`` and slice column ``n div 16``. Each 32-bit beat carries two
samples, the lower-numbered in bits 15:0, so a frame is 256 beats. Plane b of
a frame is bit b of its 512 samples, and a frame travels as planes 0 to 15.

The shift plane moves all S bits one column east at each shift. Slice column
0 takes the input column from the input corner-turn, and slice column 31
leaves to the output corner-turn. A plane takes 32 shifts (a window). Column
``c`` of an input plane is fed at the shift ``32 - c`` of its window, so
column 31 enters first. Column c of the outgoing plane leaves at the same
shift.

7.2 Exchange and H service
--------------------------

On the edge that completes the 32nd shift of a window, H takes what S would
have taken (the west neighbour's S, or the input in column 0) and S takes H.
The east edge takes column 31 as on any shift. After the exchange, H holds
the plane that came in and S the plane to go out.

Microcode serves each boundary in the order below. Any other order stops
the sequencer with error cause 2 (H order).

.. table:: H service states

   =========  ===================================  ==========================================
   State      Entered by                           Allowed next
   =========  ===================================  ==========================================
   EXCHANGED  the exchange at the end of a window  H write (``wr_en``, ``wr_src`` = H)
   WRITTEN    the H write                          reload or release
   RELEASED   a release, or reset                  reload, release (no change), next exchange
   RELOADED   a reload (H from M, marks a result)  the next exchange
   =========  ===================================  ==========================================

A reload in RELEASED lets microcode send a result when no window is running,
because a result in H is work for the shift plane (section 7.3). Condition EX
is true in state EXCHANGED, and stream service starts with WAIT EX.

The exchange at the end of a window is decided in the cycle that ends at edge
X-4 for the exchange edge X. It is decided only in RELEASED or RELOADED, and
only when no H write, reload or release has been issued in that cycle or the
three cycles before it. An exchange therefore always comes after the E edge
of the last H service instruction and after the capture of the H write at
E+1. The state becomes EXCHANGED at edge X-4, so an H write issued after it
reads the new plane. If the service is late, the shift plane holds before its
32nd shift and both streams see back-pressure. No plane is lost or repeated.

7.3 When the shift plane runs
-----------------------------

A window starts when work exists and its output has room:

* work: an input plane is staged, or the plane in S is a result, or the
  plane in H is a result;
* room: the plane in S is not a result, or the output staging has room for
  one more plane.

A window that starts without a staged input plane shifts in zeros, and its
plane is marked not valid (condition IN_VALID is then false). Once started, a
window runs one shift per cycle until its 32nd shift, which waits for step 2
as above. The output corner-turn keeps only result planes, so leftover S and
H contents after reset never leave. Each output frame is made of the next 16
result planes, plane 0 first. The results of the last input frame before a
pause leave without a following frame, because a result in S or H is work.

7.4 Input corner-turn
---------------------

The input corner-turn collects 32 samples (two columns) in one of two
transpose banks, and writes the resulting 16 plane words into the staging
SRAM being filled. A frame fills one SRAM of the pair, and the other one is
drained plane by plane into column 0 while the next frame fills.
``s_axis_tready`` is low while neither bank can take a beat, and always
while ``rst_n`` is in reset.

``s_axis_tlast`` must mark beat 255 of each frame. An early ``tlast``
discards the partial frame, and the next beat starts a new frame. A frame
whose beat 255 lacks ``tlast`` is kept as complete. Both cases set
STATUS.FRAME_ERR.

7.5 Output corner-turn
----------------------

The output corner-turn collects result columns from slice column 31 into the
staging SRAM being filled, one frame of 16 planes per SRAM. A complete frame
is read back and turned into 256 beats in sample order. ``m_axis_tlast``
marks beat 255. Data and ``tlast`` stay stable while ``m_axis_tvalid`` is
high and ``m_axis_tready`` is low.

7.6 Throughput
--------------

The streams sustain one sample per cycle each way while the shift plane runs
every cycle, which needs the H service of each window to end before its 32nd
shift. A masked 16-bit add of two memory operands into a third takes 49
instructions and the port in every cycle, and a program of that routine and
a HALT runs from ``start`` to ``done`` in at most 70 cycles.

8. Clocks, resets and modes
===========================

8.1 Clocks
----------

``clk`` runs at 125 MHz (135 MHz in the faster grade) and ``pclk`` at
50 MHz, asynchronous to each other. In ``scan_shift`` both run at 25 MHz with ``scan_en`` and ``test_mode`` at 1.

The block has two speed grades on one layout. The chip chooses the ``clk``
frequency, and the same GDS serves either grade. Both grades are timed at
the slow corner (1.08 V, 125 C).

.. table:: Speed grades

   =====  ===============  =============  ==========================================
   Grade  ``clk`` period   ``clk`` bound  Kept from the 125 MHz grade
   =====  ===============  =============  ==========================================
   125    8.0 ns           8.0 ns         --
   135    7.4 ns           7.4 ns         ``pclk`` at 50 MHz, scan shift at 25 MHz,
                                          the uncertainty, the 5% derate, the port
                                          budgets in ns, insertion and skew limits
                                          and their shares, idle power, gating, IR
                                          drop, cell count and die area
   =====  ===============  =============  ==========================================

The ``clk`` bound is the one-period bound on ``rst_n`` and on the crossing
from ``pclk`` to ``clk`` (constraints document, section 5). A 7.4 ns period
leaves the throughput figures of section 7.6 unchanged per cycle and raises
them by 8% per second.

8.2 Resets
----------

``rst_n`` is asserted asynchronously and released through a synchronizer.
The synchronized reset is distributed to the tiles and far units through
registers. The flops of ``s_axis_tready``, ``m_axis_tvalid``, ``done`` and
the core side of the APB handshake are cleared asynchronously from the
synchronizer output. Every root and unit clock gate is held open from reset
assertion until the distributed reset has cleared the last tile and
south-band stage, so every valid and command flop is cleared.

.. table:: Minimum reset lengths

   ===========  =================  ==============================================
   Reset        Minimum length     Covers
   ===========  =================  ==============================================
   ``rst_n``    32 ``clk`` cycles  synchronizer, distribution, pipeline, crossing
   ``presetn``  8 ``pclk`` cycles  synchronizer and the partner's view of it
   ===========  =================  ==============================================

Both clocks must run during either reset. The outcome of each reset alone is
given in the interface document, section 6.

9. Interfaces
=============

The slice ports, APB registers and their rules are given in the interface
document. Port budgets count from the mean clock arrival at the port
registers. Port registers sit within 240 ps of that mean.

.. table:: Slice port budgets

   =============  =============================  =====  ==============
   Interface      Ports                          Edge   Budget (ns)
   =============  =============================  =====  ==============
   Input stream   ``s_axis_*``                   west   3.8 in and out
   Output stream  ``m_axis_*``                   east   3.8 in and out
   Mesh, west     ``mesh_w_in``, ``mesh_w_out``  west   2.8
   Mesh, east     ``mesh_e_in``, ``mesh_e_out``  east   2.8
   APB            ``apb_*``                      north  10 of ``pclk``
   Control        ``start``, ``done``            north  3.5
   =============  =============================  =====  ==============

The budgets stay in ns at the 135 MHz grade. Two stream budgets of 3.8 ns
and the 0.23 ns of uncertainty then add up to 7.83 ns, more than the
7.4 ns period, so a stream link between two abutted slices is not closed
by the budgets alone. It is judged by its own path through both slices'
timing views, which leaves it well inside the period (integration notes,
section 4.2). A chip's own logic on a stream port must keep to the budget
at either grade.

10. Tile
========

10.1 Tile ports
---------------

The tile's ports are grouped by edge. ``rst_n`` is the top's synchronous,
distributed reset.

.. table:: Tile ports

   =====  =================================================================================
   Edge   Ports
   =====  =================================================================================
   North  ``clk``, ``rst_n``, ``bc_ctl[30:0]``, ``bc_port[10:0]``, ``bc_sp[1:0]``, ``gor``,
          ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
   West   ``mesh_w_in[15:0]``, ``mesh_w_out[15:0]``, ``sp_in[15:0]``
   East   ``mesh_e_in[15:0]``, ``mesh_e_out[15:0]``, ``sp_out[15:0]``
   South  ``mem_rdata[127:0]`` (in), ``mem_wdata[127:0]``, ``mem_wmask[127:0]``,
          ``mem_addr[8:0]``, ``mem_ren``, ``mem_wen`` (out)
   =====  =================================================================================

``bc_ctl`` is the element control of the instruction at E, at the pins from
E-3. ``bc_port`` is the port command for the SRAM sampling edge S, at the pins
from S-3, and leaves on ``mem_addr``, ``mem_ren`` and ``mem_wen`` from S-2
(the tile's north input register) to the port registers, which capture it at
S-1.
``bc_sp`` (shift, exchange) has the timing of ``bc_ctl``. ``mem_rdata`` is the
read data register of the slice, captured at S+1 and registered again by the
tile at S+2. ``mem_wdata`` and
``mem_wmask`` carry the written register and the mask in the cycle after E.
``gor`` is the registered OR of the tile's P bits. ``sp_out`` is S of the
tile's column 7, and ``sp_in`` feeds S of column 0.

From bit 0, ``bc_ctl`` holds ``mask``, ``a_sel``, ``p_sel``, ``b_sel``,
``c_sel``, ``g_sel``, ``p_inv``, ``lut``, ``sr_op``, the H load bit,
``wr_src``, ``wr_mask`` and the SR length less one (bits 30:26), at the
widths of section 4.1. ``bc_port`` is {``addr[8:0]``, ``ren``, ``wen``} and
``bc_sp`` is {``shift``, ``exchange``}, most significant bit first.

10.2 Tile structure
-------------------

The tile registers ``bc_ctl``, ``bc_sp`` and ``bc_port`` at its north edge,
and ``mem_rdata`` at its south edge. One column control register per column
pair drives its two columns. Clock gates serve each column pair and register
class (A, B, C, G, P, S with H, SR), enabled from the column control
registers, and each PE has a gate of its own for SR, enabled by the SR
operation and G.

10.3 Tile port budgets
----------------------

Every tile port is registered on one side of the link, and the two sides of
each link share the 8 ns period less 0.23 ns of uncertainty. The tile's SDC
gives each input an external delay and each output an external load time as
below, for the worst of the four placements.

.. table:: Tile port budgets

   ==========================================  =================  =======================================
   Ports                                       Tile SDC (ns)      Outside the tile covers
   ==========================================  =================  =======================================
   ``bc_ctl``, ``bc_port``, ``bc_sp``          input delay 3.0    broadcast register and north-band wire
   ``mem_rdata``                               input delay 2.5    read data register at the SRAM pins
   ``mem_addr``, ``mem_ren``, ``mem_wen``      output delay 3.5   south-band wire to the port registers
   ``mem_wdata``, ``mem_wmask``                output delay 3.0   south-band wire and memport register
   ``sp_in``, ``mesh_w_in``, ``mesh_e_in``     input delay 4.57   neighbour flop and channel, or end zone
   ``sp_out``, ``mesh_w_out``, ``mesh_e_out``  output delay 4.57  channel and neighbour's input logic
   ``gor``                                     output delay 3.5   north-band wire to the sequencer
   ==========================================  =================  =======================================

A tile-to-tile link is therefore at most 3.2 ns of launch inside the sender
(clock-to-output and wire) plus 3.2 ns of capture inside the receiver, under
the 7.77 ns available.

The budgets stay in ns at the 135 MHz grade. Of its 7.17 ns (7.4 ns less
the uncertainty), an input with 4.57 ns of external delay leaves 2.6 ns
inside the tile, and a tile-to-tile link of 3.2 ns a side still fits with
0.77 ns to spare.

11. Floorplan
=============

11.1 Arrangement
----------------

The slice follows the data flow: control enters at the north, memory lies to
the south and streams run west to east.

* South row: the eight PE SRAMs flush with the core's south edge, mirrored so
  that their pins face north, each tile's pair under it.
* South band, between the SRAM pins and the tiles: the port command, read
  data and write data registers of each pair.
* Tile row: four ``pea_tile`` instances in R0, tile 0 west, with channels of
  at most 20 um.
* West end: input corner-turn logic. East end: output corner-turn logic.
* North band: the microcode store at the centre with its pins facing south,
  the two input staging SRAMs side by side in the north-west corner and the
  two output staging SRAMs in the north-east corner, the sequencer, APB, the
  per-tile broadcast registers and the root clock gates along each tile's
  north edge.

Every SRAM stands 4 um from its neighbour and keeps a 4 um halo free of
cells, for the kit's well spacing rules (3.2 um of P-well between buried
n-layers). The SRAM pairs (1,572.96 um) are wider than the tile pitch
(1,394.40 um with its 19.68 um channel), so the centred SRAM row places the
pairs 273.8, 91.3, 91.3 and 273.8 um outward of their tiles' centres. Each
south band routes that offset.

The tile is about 2.4:1 wide at 68% utilization. Its 16 rows run north to
south and its 8 columns west to east. The first floorplan derives the tile
outline from the synthesized cell area, and the slice outline from the tile
and SRAM rows. The limit on the slice die area is 7 mm2. The slice is
6,313.44 x 1,103.76 um, with 22 rows of logic under the store. Its outline,
signal pins, supply pins and pin order are those of the abstract that
release 1.6 hands over, so that a chip places either release in the same
site.

11.2 Spare cells
----------------

Both levels hold spare cells, so that a logic change after release can be
made in metal alone (Conchoid-PEA integration notes, section 8). The spares
are grouped in modules of one mix, which is the same at both levels. Each
module holds the 16 cells and 5 tie cells given below.

.. table:: Spare module mix

   ====================  =====  ============================================================
   Cell                  Count  Reason
   ====================  =====  ============================================================
   ``sg13g2_inv_1``      2      the commonest patch gate, two so that one module can build
                                a two-level term with the NAND or NOR gates
   ``sg13g2_buf_1``      1      drive for a lengthened net, or delay on a short path
   ``sg13g2_nand2_1``    2      the commonest patch gate, two for a NAND-NAND term
   ``sg13g2_nor2_1``     2      as the NAND gate, for the complementary term
   ``sg13g2_and2_1``     1      AND of two signals without an inverter
   ``sg13g2_or2_1``      1      OR of two signals without an inverter
   ``sg13g2_xor2_1``     1      a signal inverted under control, or two bits compared
   ``sg13g2_mux2_1``     1      choice between an old and a new value, the slice top's mux
   ``sg13g2_a21oi_1``    1      AND-OR term of three inputs in one cell
   ``sg13g2_o21ai_1``    1      OR-AND term of three inputs in one cell
   ``sg13g2_a22oi_1``    1      the most used logic cell of both levels (4,025 in the tile
                                and 1,423 in the slice top when the mix was chosen)
   ``sg13g2_sdfrbpq_1``  1      a new state bit, as the levels' scan flop with reset
   ``sg13g2_slgcp_1``    1      gating of a new or changed register, as the levels' clock
                                gate
   ``sg13g2_tielo``      5      ties for the module's 38 inputs, at most 8 each, the fanout
                                limit of the Liberty
   ====================  =====  ============================================================

The tile's synthesized logic has no 2:1 mux cell, because synthesis maps its
muxes into ``sg13g2_a22oi_1`` and inverters. The tile's modules still hold
``sg13g2_mux2_1``, the cell that the slice top uses, so that both levels
have one mix. This is a departure from the rule that spares are cells that
the level's logic uses.

A module is packed, widest cell first, into 4 rows of at most 17.76 um
(37 sites). Its cells take 142 of the 148 sites of its 17.76 x 15.12 um box.
This width lets a module stand in a channel between two tiles of the slice.

Every input of a spare is tied low by a tie cell of its own module. This
includes ``RESET_B`` of the flop, which therefore sits in reset, and ``CLK``
of the flop and of the clock gate, which hold the clock still. Outputs are
left open. The spare cells and their tie nets are FIRM and dont_touch, so
placement, timing repair and the ECO stage can neither move, resize, remove
nor use them. Spare flops are kept off the scan chains, and the scan and
gating checks count them apart. The spares are part of the netlist, the GDS,
LVS and the hand-off views.

Each logic cell must lie within 300 um of a spare of each kind, measured
Manhattan from cell centre to cell centre. The floorplan places modules on
given targets first. It then adds a module at the row point farthest from
any module, until each point of each row lies within 265.56 um of a module
centre. That distance is 300 um less the module's half extent (16.44 um),
half the 20 um sampling step and 8 um of slack. The targets of each level
are listed below.

.. table:: Module targets

   =====  ========================================================================
   Level  Targets
   =====  ========================================================================
   Tile   a lattice of 6 x 3 modules at the centres of equal parts of the core,
          which meets the spread rule with no further module
   Slice  lines along the middle of the south band (pitch 470 um) and of the
          north band (pitch 270 um), and one module at the middle of each channel
          between tiles and of each end zone, before the gaps are filled
   =====  ========================================================================

A channel's rows are 11.68 um wide between the 4 um halos of the tiles. Under
the channel's module they are widened to 17.76 um, ending 0.96 um from each
tile, which keeps the rails clear of the tiles' Metal1 obstruction.

The sequencer is given more spares than the rest of the slice top. The box
from the store SRAM's west edge less 400 um to its east edge plus 400 um,
and from the top of the tile row to the top of the core, gets modules until
it holds 2.5 times the module density of the rest of the core by row length.
The spare check requires at least the density of the rest by logic cell.

The exact figures of a build, with the distance of each kind, are in the
spare report (Conchoid-PEA layout checks, section 3.6). The share counts
the free spare cells against the standard cells of the level that are
neither fill, decap, tie, antenna nor spare cells. The counts of layouts
T5 and N17 are given below, from the spare check of the 2.1 record.

.. table:: Spare cells, layouts T5 and N17 (2.1 record)

   =====  =======  ===========  ===========  ==========  ================
   Level  Modules  Spare cells  Free spares  Share       Largest distance
   =====  =======  ===========  ===========  ==========  ================
   Tile   18       288          288          1.23%       under 215 um
   Slice  67       1,072        1,072        5.98%       under 275 um
   =====  =======  ===========  ===========  ==========  ================

In release 1.6, 13 spares of the slice top carry the illegal-operation
logic, which was added in metal on a finished layout (Conchoid-PEA
releases, section 6.1), so 1,059 of its spares are free (5.96%, sign-off
record of runs F39 to F43). Layout N17 holds that logic in its own cells,
so all 1,072 of its spares are free. Its sequencer box holds 1.35 times
the free spares per logic cell of the rest of the slice top.

12. Clock tree and clock gating
===============================

The tile's tree runs from its ``clk`` pin on the north edge, at most 2.7 ns
to every flop. The top's tree reaches the four tile clock pins within 150 ps
of each other, and its own flops at the tiles' flop arrival, so that the
slice stays within 5.1 ns of insertion and 0.8 ns of skew.

.. table:: Skew budget across the slice

   =====================================  ============
   Share                                  Budget (ns)
   =====================================  ============
   Skew inside a tile                     0.25
   Spread of the four tile clock pins     0.15
   Top registers against the tiles' mean  0.10
   SRAM clock advance                     0.30 at most
   Total                                  0.80
   =====================================  ============

A root clock gate in the top drives each tile's clock pin and its south band.
Its enable is decided one cycle early from the instruction and shift
pipelines and registered in a flop beside the gate, clocked from the balanced
tree, with no logic between. The gate is held open during reset as in
section 8.2. It gives a tile edge n only where n lies within two edges of the
E edge of an instruction, the SRAM edge S of a port command or a shift, so
with the shift plane idle a tile's clock has no edge after the one that
follows the rise of ``done``. The gate cell is ``sg13g2_slgcp_1``, with its
test enable on ``scan_en``. The corner-turns, sequencer and APB registers
have gates of their own. At least 95% of the flops sit behind a gate.

The input corner-turn, the output corner-turn and the sequencer each have a
unit gate (``u_gate_unit``) on ``clk`` above most of their leaf gates. Its
enable is the OR of the enables of the leaf gates below it, so each of them
still receives every edge that it lets through, no cycle is added, and the
branch of the tree from the unit gate to those leaf gates stops while none
of them is enabled. Only leaf gates whose enables come from the unit's own
registers or the shift-plane control hang below a unit gate, because the
unit gate's clock arrives earlier than theirs by the gate and the branch
between them. The leaf gates whose enables take a stream port (the accept
and beat gates of the input corner-turn, the bank, emit and data gates of
the output corner-turn) or decode the instruction register late in the
cycle (the loop, count and call stack gates of the sequencer) stay on the
free tree, with the SRAMs and the registers that have no gate. Every unit
gate's enable is held to the clock gating check at every corner, with the
constraints' uncertainty and derates and no exception.

.. table:: Unit gates

   =========================  ==================================================  ==========================
   Gate                       Leaf gates below it                                 Leaf gates left on ``clk``
   =========================  ==================================================  ==========================
   ``u_ctin.u_gate_unit``     bank slots (32), writer state, write data, staging  accept, beat
                              pins (2), read data (2), drain, column
   ``u_ctout.u_gate_unit``    column halves (2), take, write data, writer state,  bank, emit, output data
                              staging pins (2), read data (2), bank planes (32)
   ``u_seq.u_gate_unit``      state, fetch, address registers (8), SR length,     loop, count and call
                              port and element pipelines, status, control, reply  stacks (12)
   =========================  ==================================================  ==========================

The standard cells of the slice, tiles included, must draw at most 15% of
their full-load power while idle, because the array waits between frame
tiles on a solar budget. Full load is the sustained workload with both
streams running, and idle is the quiet part of the idle run, both measured
on the final netlist with its parasitics. The top's own cells are held to
the same 15% of their own full load, because a chip of slices waits with
every tile stopped and the top's clock tree then draws nearly all of the
array's idle power.

13. Power grid and scan
=======================

The tile's grid has Metal1 rails, Metal4 straps north to south and Metal5
straps east to west, with its supply pins on Metal5, and its signals use
Metal1 to Metal4. The top's grid uses Metal5, TopMetal1 and TopMetal2 and
reaches the tiles' Metal5 pins from TopMetal1. The SRAMs' ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins on Metal4 are crossed by Metal5 straps in a
macro grid. The slice's supply pins are the ends of its TopMetal1 straps
at the north and south edges, 3.00 x 3.00 um each. The 3% static IR-drop limit
is shared as 1.5% to the tile and 1.5% to the slice.

Scan is full, with chains of at most 800 flops, each chain of one clock,
stitched by location after the first global placement. The tile has 8
chains. The slice has chains of its own and brings every tile chain out on
ports of its own. SRAMs and spare flops are not in the chains.

14. Model and verification
==========================

The reference model (``model/``) executes the microcode at the instruction
level with the exact port latencies, bubbles, delay slots and error stops of
sections 4 and 5, and the shift plane at the level of windows. The assembler
encodes section 4.1 and rejects static port collisions. The routines are a
masked 16-bit add, a 16-bit subtract, a 16 x 16 multiply, binary32 add and
multiply, a mesh transfer in each direction, a global-OR loop and the stream
service of H. The float routines are compared with IEEE binary32 arithmetic
with flushing.

The testbench drives the slice through its ports only and compares every
result with the model's. It prints ``FIGURE add16_cycles N``,
``FIGURE in_samples_per_kcycle N`` and ``FIGURE out_samples_per_kcycle N``.
