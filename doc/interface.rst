.. ===========================================================================
.. interface.rst
.. Conchoid-PEA slice ports, registers and rules
.. ===========================================================================

=============================
Conchoid-PEA slice interface
=============================

1. Ports
========

The slice ports are listed below by interface. Every output comes straight
from a flop. Inputs reach their first flop through the receiving unit's own
input logic.

.. table:: Slice ports

   =================  ===  =====  =====  ==============================================
   Port               Dir  Width  Clock  Function
   =================  ===  =====  =====  ==============================================
   ``clk``            in   1             core clock, 125 or 135 MHz by grade
   ``rst_n``          in   1             core reset, active low, asynchronous assertion
   ``pclk``           in   1             APB clock, 50 MHz
   ``presetn``        in   1             APB reset, active low, asynchronous assertion
   ``s_axis_tdata``   in   32     clk    two input samples, lower-numbered in 15:0
   ``s_axis_tvalid``  in   1      clk    input beat valid
   ``s_axis_tready``  out  1      clk    input beat accepted when valid and ready
   ``s_axis_tlast``   in   1      clk    beat 255 of an input frame
   ``m_axis_tdata``   out  32     clk    two output samples, lower-numbered in 15:0
   ``m_axis_tvalid``  out  1      clk    output beat valid
   ``m_axis_tready``  in   1      clk    output beat taken when valid and ready
   ``m_axis_tlast``   out  1      clk    beat 255 of an output frame
   ``mesh_w_in``      in   16     clk    P of the west neighbour slice's column 31
   ``mesh_w_out``     out  16     clk    P of slice column 0
   ``mesh_e_in``      in   16     clk    P of the east neighbour slice's column 0
   ``mesh_e_out``     out  16     clk    P of slice column 31
   ``apb_sel``        in   1      pclk   APB select
   ``apb_enable``     in   1      pclk   APB access phase
   ``apb_write``      in   1      pclk   APB write
   ``apb_addr``       in   13     pclk   APB byte address
   ``apb_wdata``      in   32     pclk   APB write data
   ``apb_rdata``      out  32     pclk   APB read data
   ``apb_ready``      out  1      pclk   APB transfer ends
   ``apb_slverr``     out  1      pclk   APB error response, valid with ``apb_ready``
   ``start``          in   1      clk    start the program at CONTROL.ENTRY
   ``done``           out  1      clk    one-cycle strobe: the program has stopped
   ``scan_en``        in   1             scan shift enable
   ``test_mode``      in   1             test mode, holds reset bypasses
   ``scan_in``        in   41            scan chain inputs
   ``scan_out``       out  41            scan chain outputs
   =================  ===  =====  =====  ==============================================

Bit ``r`` of each mesh port is row r. ``mesh_e_out[r]`` lies at the same offset
along the east edge as ``mesh_w_in[r]`` along the west edge, and
``mesh_e_in[r]`` as ``mesh_w_out[r]``, so that abutted slices connect
straight. Scan chain ``8t + i`` (0 to 31) is chain i of tile t. Chains 32 to
39 hold the slice's own ``clk`` flops and chain 40 its ``pclk`` flops. In
functional mode ``scan_en`` and ``test_mode`` are 0.

``start`` is sampled at the rising edge that ends the cycle in which it is
high. A run counts from that cycle t to the cycle in which ``done`` is high.
A HALT at CONTROL.ENTRY gives ``done`` in cycle t + 15, and every
instruction issued before the HALT and every bubble adds one cycle. A run
that ends in an error stop right after an issued instruction has ``done``
one cycle earlier than a HALT in place of the offending instruction would.
An error stop on the instruction at ENTRY gives ``done`` in cycle t + 6, and
the datasheet (section 5) gives the rule for every error stop.

2. APB address map
==================

APB addresses are byte addresses, and ``apb_addr[1:0]`` is ignored. The
microcode store takes 0x0000 to 0x0FFF, eight bytes a word, and the registers
start at 0x1000.

.. table:: Address map

   ===============  ============  ======  ====  ================================================
   Address          Name          Domain  Type  Function
   ===============  ============  ======  ====  ================================================
   0x0000 - 0x0FFF  STORE         core    RW    word ``addr[11:3]``, low half at ``addr[2]`` = 0
   0x1000           ID            APB     RO    0x5045_4131
   0x1004           BRIDGE        APB     RO    bit 0 CORE_RESET: the core is in reset
   0x1010           STATUS        core    RO    sequencer and stream status, W1C bits below
   0x1014           CONTROL       core    RW    edge selects and entry address
   others           reserved              --    ``apb_slverr`` = 1, reads 0, writes ignored
   ===============  ============  ======  ====  ================================================

.. table:: STATUS (0x1010), reset value 0

   =====  =========  ====  ==========================================================
   Bits   Field      Type  Meaning
   =====  =========  ====  ==========================================================
   0      RUNNING    RO    the sequencer runs
   1      ERROR      RO    the last run stopped on an error; cleared by ``start``
   3:2    CAUSE      RO    1 port collision, 2 H order, 3 stack, 0 with ILLEGAL; cleared
                           by ``start``
   4      FRAME_ERR  W1C   an input frame ended away from beat 255
   5      ILLEGAL    RO    the last run stopped on an illegal operation (``op`` 11 to 15),
                           with ERROR = 1; cleared by ``start``
   24:16  STOP_PC    RO    address of the HALT or of the instruction that erred
   =====  =========  ====  ==========================================================

.. table:: CONTROL (0x1014), reset value 0

   =====  ==========  ====  =======================================================
   Bits   Field       Type  Meaning
   =====  ==========  ====  =======================================================
   0      MESH_W_SEL  RW    1: west of slice column 0 reads ``mesh_w_in``; 0: zero
   1      MESH_E_SEL  RW    1: east of slice column 31 reads ``mesh_e_in``; 0: zero
   24:16  ENTRY       RW    address of the first instruction after ``start``
   =====  ==========  ====  =======================================================

Unlisted bits read 0 and ignore writes.

3. APB transfers
================

A transfer has a setup phase (``apb_sel`` = 1, ``apb_enable`` = 0) and an
access phase that lasts until ``apb_ready`` = 1. ``apb_rdata`` and
``apb_slverr`` are valid in the cycle of ``apb_ready`` and are 0 otherwise.

* APB-side registers (ID, BRIDGE) and reserved addresses end in the first
  access cycle.
* Core accesses (STORE, STATUS, CONTROL) cross to ``clk`` and back and end
  some ``pclk`` cycles later.
* While the core is in reset, core accesses end in the first access cycle
  with ``apb_slverr`` = 1 and have no effect.
* STORE accesses while the sequencer runs end with ``apb_slverr`` = 1 and
  change nothing.
* A STORE write of a low half is held in the core; the write of the high
  half of the same word commits both halves. A read returns the addressed
  half of the stored word and leaves the held half alone.

The start edge of a transfer is the rising edge of ``pclk`` that ends its
setup phase, and its ready edge is the one at which ``apb_ready`` rises. A
core access passes through the cycles below, which section 6 refers to by
number. The request and the acknowledge each cross through a two-flop
synchronizer.

.. table:: Core access cycles

   ===  ===================  =====  ====================================================
   No.  Cycle                Clock  Extent
   ===  ===================  =====  ====================================================
   1    setup                pclk   setup phase, up to the start edge
   2    payload loaded       pclk   first access cycle, or the cycle after a held
                                    cycle 1, address and data held for the core
   3    request raised       pclk   from the end of cycle 2 until the request is seen
                                    in ``clk``
   4    request seen         clk    request out of its synchronizer, access not yet
                                    issued
   5    core access          clk    from the issue of the access to the core's reply
   6    reply loaded         clk    reply held, acknowledge not yet raised
   7    acknowledge raised   clk    until the acknowledge is seen in ``pclk``
   8    acknowledge seen     pclk   the cycle before the ready edge
   9    ready                pclk   ``apb_ready`` = 1, and the request drops
   10   request dropped      clk    until the core side sees the request low
   11   acknowledge dropped  clk    until the ``pclk`` side sees the acknowledge low
   ===  ===================  =====  ====================================================

The access is issued at the third ``clk`` edge after the request rises. A
STATUS or CONTROL access reads or writes its register at the fourth, the
edge W of section 5. The acknowledge rises at the sixth ``clk`` edge after
the request for STATUS and CONTROL, at the seventh for STORE writes and at
the eighth for STORE reads. A transfer that closely follows a core
access stays in cycle 1 until the acknowledge of that access has been seen
low.

4. Streams
==========

Both streams follow AXI4-Stream. A beat moves when valid and ready are both
1 at a ``clk`` edge. ``s_axis_tready`` may depend on nothing outside the
slice. The output holds ``m_axis_tdata``, ``m_axis_tlast`` and
``m_axis_tvalid`` until the beat is taken.

* Input frames are 256 beats. Beat 255 carries ``tlast``. An early
  ``tlast`` drops the partial frame. A missing ``tlast`` keeps the frame.
  Both set STATUS.FRAME_ERR, at the ``clk`` edge after the one that takes
  the faulty beat.
* Output frame k carries the k-th group of 16 result planes, which
  microcode that reloads the results of input frame k in order makes the
  results of input frame k. Beat 255 carries ``tlast``.
* Each stream sustains one sample per cycle (a beat every two cycles) while
  the microcode serves every window in time.

5. Where requests meet
======================

The outcome is fixed wherever two requests can meet on one resource.

.. table:: Meeting requests

   ==============================================  =============================================================
   Case                                            Outcome
   ==============================================  =============================================================
   ``start`` and a STORE access in the same cycle  the access finishes first, and the run starts one cycle later
   ``start`` and a CONTROL write                   the program counter loads ENTRY at the edge after the one
                                                   that samples ``start``, so a write that takes effect at that
                                                   edge is too late and the run starts at the old ENTRY
   ``start`` while running                         ignored
   ``start`` or STORE access at ``done``'s edge    taken when ``start`` is sampled, or the access issued, at the
                                                   edge at which ``done`` rises, because the sequencer is halted
                                                   from that edge
   ``start`` while the core is in reset            ignored
   STORE access while running                      ``apb_slverr``, no change
   read and write on one PE-memory port cycle      error stop, cause 1, the read is not issued
   H write before an exchange or twice             error stop, cause 2
   reload or release while an H write is due       error stop, cause 2
   ``op`` 11 to 15                                 error stop, ILLEGAL and cause 0, nothing of the word is
                                                   issued
   ``op`` 11 to 15 and a port or H order error     error stop, ILLEGAL and cause 0
   H service late at the 32nd shift                the shift plane holds, both streams back-pressure
   input ready and the output staging full         the shift plane holds while S holds a result
   ``tlast`` early or missing                      section 4
   STATUS write and FRAME_ERR set in one cycle     the bit stays set
   CONTROL write while running                     a P load at edge E uses the edge selects held before E, so
                                                   selects written at edge W apply from E = W + 1, and
                                                   ``mesh_w_out`` or ``mesh_e_out`` shows them from W + 2
   STORE high half with no low half held           the high half is written alone, the low half is kept
   STORE high half, another word's low half held   the high half is written alone, and the other word's low
                                                   half stays held until its own high half
   STORE low half, another word's low half held    the new low half replaces it, and the other word's high half
                                                   is written alone
   ``rst_n`` while a low half is held              the held half is dropped, and the next high half of that
                                                   word is written alone
   ==============================================  =============================================================

6. Resets
=========

6.1 Lengths and order
---------------------

Each reset's minimum length is 32 ``clk`` cycles for ``rst_n`` and 8 ``pclk``
cycles for ``presetn``, with both clocks running. At power-on, ``presetn``
must be asserted no later than the release of ``rst_n``. An APB side that has
not been reset can otherwise hand the core one access with an arbitrary
address and data when the core leaves reset.

The outcome of each reset is given in the table below. The windows at the
edges of a reset follow in sections 6.2 to 6.4. In this section an edge is a
rising edge, and the first cycle after a release is the cycle that follows
the first edge at which the reset is high.

.. table:: Reset of one domain alone

   =================  ===================================================================================
   Reset              Outcome
   =================  ===================================================================================
   ``rst_n`` alone    sequencer halted, STATUS and CONTROL 0, stream staging emptied, ``s_axis_tready``,
                      ``m_axis_tvalid`` and ``done`` low from the edge after assertion until the release,
                      ``start`` ignored, PE registers, PE memories and the store keep their contents,
                      a core access in progress ends as section 6.2 gives, APB-side registers stay usable
   ``presetn`` alone  APB outputs 0 from the first ``pclk`` edge after assertion, the core keeps running
                      and keeps a held low half, a core access in progress gets no response and its write
                      follows section 6.3, no other write happens
   both               both of the above, and a write in progress follows the ``rst_n`` rule of
                      section 6.2
   =================  ===================================================================================

``rst_n`` clears the flops of ``s_axis_tready``, ``m_axis_tvalid`` and
``done`` through its synchronizer without waiting for a ``clk`` edge, so
each of these ports falls a fixed delay after ``rst_n`` falls. The Liberty
views carry that delay as an arc from ``rst_n`` to each of them
(Conchoid-PEA integration notes, section 5). The ports are low at the edge after assertion when
``rst_n`` falls early enough in the cycle for that delay and the setup time
of the register that samples them.

6.2 Core access at the assertion of ``rst_n``
----------------------------------------------

The reply of a core access in progress when ``rst_n`` falls depends on
whether the first stage of the acknowledge synchronizer has already sampled
the acknowledge, that is on whether ``rst_n`` falls after the ``pclk`` edge
two before the ready edge that the access would have had.

.. table:: Reply at the assertion of ``rst_n``

   =====================================================  ===============================================
   ``rst_n`` falls                                        Reply
   =====================================================  ===============================================
   after the ``pclk`` edge two before the ready edge      normal, at that ready edge
   at any earlier time, or before the access starts       ``apb_slverr`` at the third ``pclk`` edge after
                                                          the assertion, or at the start edge if later
   =====================================================  ===============================================

The normal reply covers cycle 8 and the part of cycle 7 after the ``pclk``
edge that first samples the acknowledge.

A STORE write is committed if ``rst_n`` falls after the fourth ``clk`` edge
that follows the end of cycle 2, which lies in cycle 5, and is lost
otherwise. A STORE write that ends with ``apb_slverr`` can therefore have
been committed, with both halves as in a normal commit. A CONTROL write is
cleared by the reset in every case, and a read has no effect.

6.3 Core access at the assertion of ``presetn``
------------------------------------------------

A core access in progress when ``presetn`` falls gets no response. A STORE
or CONTROL write in it takes effect if a ``clk`` edge lies between the end of
cycle 2, when its request rises, and the assertion, and has no effect
otherwise.

6.4 Release
-----------

The first two ``clk`` edges at which ``rst_n`` is high still ignore
``start``. A ``start`` in the first cycle after the release is lost, and one
in the second cycle is taken.

The APB side sees the core out of reset from its view edge, which is the
second ``pclk`` edge after the second ``clk`` edge at which ``rst_n`` is high.
A core access whose start edge is at or before the view edge ends in its
first access cycle with ``apb_slverr`` and has no effect, and a later one is
served normally. BRIDGE.CORE_RESET reads 1 in every transfer whose start edge
lies after the second ``pclk`` edge after ``rst_n`` falls and no later than
the view edge.

After ``presetn`` rises, a transfer starts at the later of its start edge
and the third ``pclk`` edge at which ``presetn`` is high. An access to ID or
BRIDGE set up in the first cycle after the release therefore has one wait
state. A core access also stays in cycle 1 until the acknowledge of an access
cut by ``presetn`` has been seen low.

7. Clock gates
==============

The slice stops the clock of every register group that has nothing to do
in a cycle. No gate changes a port value or a cycle count of sections 3 to
6: a gate lets through every edge at which a register below it loads, and
a register that gets no edge keeps its value. The gates that stop whole
branches of the clock tree are listed below with what they stop and when
they let edges through. The leaf gates in front of each register group
work the same way at a finer grain (Conchoid-PEA slice datasheet, section
12).

.. table:: Tile root gates and unit gates

   ==========================  ==========================================  ==============================================
   Gate                        Stops                                       Lets an edge through in a cycle where
   ==========================  ==========================================  ==============================================
   ``u_tilegate0`` to ``3``    the tile's clock pin and its south band     the edge lies within two edges of the E edge
                               (memory port registers and the two          of an instruction, the SRAM edge of a port
                               PE-memory SRAMs)                            command or a shift, and from the assertion of
                                                                           ``rst_n`` to the edge after the tile's last
                                                                           reset edge (section 6)
   ``u_ctin.u_gate_unit``      the input corner-turn's bank slots,         a beat waits in the beat register, a bank is
                               writer, staging pins, read data, drain and  written into a staging SRAM, a staging SRAM
                               column registers                            is accessed, the drain or a column feed runs,
                                                                           or ``rst_n`` is asserted
   ``u_ctout.u_gate_unit``     the output corner-turn's column capture,    a column is taken from the array, a staging
                               writer, staging pins, read data and bank    write is pending, a staging SRAM is accessed
                               plane registers                             or read into the banks, or ``rst_n`` is
                                                                           asserted
   ``u_seq.u_gate_unit``       the sequencer's state, fetch, address, SR   the sequencer runs or drains, an instruction
                               length, pipeline and core registers         issues, a core register is accessed over APB,
                                                                           or ``rst_n`` is asserted
   ==========================  ==========================================  ==============================================

While the array waits between frame tiles with both streams quiet and the
APB idle, all seven gates are closed. The clock then runs only to the
gates themselves, the leaf gates left on the free tree (stream accept and
emit, the loop and call stacks, the broadcast, shift-plane control and
store registers), the five staging and microcode SRAMs and the registers
without a gate: the reset distribution, the root gate enables, the start,
done and global-OR registers and the APB crossing. With ``scan_en`` at 1
every gate is open.
