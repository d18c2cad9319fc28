.. ===========================================================================
.. verification_xcheck.rst
.. Four-state reset check of the slice
.. ===========================================================================

=================================
Conchoid-PEA slice reset X check
=================================

1. Design
=========

The reset check is a four-state simulation of ``pea_slice`` with the PDK's
SRAM functional models and its clock gate cell model, in which every flop,
latch and SRAM word starts unknown. Both clocks run (``clk`` at 8 ns and
``pclk`` at 20 ns). ``rst_n`` is held low for 32 ``clk`` cycles and
``presetn`` for 8 ``pclk`` cycles while every other input is idle (stream
valids 0, ``m_axis_tready`` 1, APB idle, and ``start``, ``scan_en``,
``test_mode`` and the mesh inputs 0). The resets are applied in one of three
orders. The check runs the RTL without delays and does not depend on the
``clk`` period, so its run at 8 ns serves both grades.

.. table:: Reset orders

   ==============  ==========================================================================
   Order           Resets
   ==============  ==========================================================================
   ``both``        both low from time 0, each released after its length
   ``core_first``  ``rst_n`` alone from time 0 with ``presetn`` high, then ``presetn`` alone
                   from four ``clk`` cycles after the release of ``rst_n``
   ``apb_first``   ``presetn`` alone from time 0 with ``rst_n`` high, then ``rst_n`` alone
                   from four ``pclk`` cycles after the release of ``presetn``
   ==============  ==========================================================================

In the two split orders each reset acts alone on a domain that is still in
its unknown start state. The state of each domain is compared with its reset
value one cycle of its clock after its reset is released. The outputs are
then sampled in the middle of each cycle for 256 ``clk`` cycles, after which
the registers are read over APB and a program of two NOPs and a HALT is
written and started. The testbench is ``tests/xcheck/pea_slice_xcheck_tb.sv``.

2. Checked outputs
==================

The control outputs below are checked in every sample of their clock, from
the release of both resets to the end of the run.

.. table:: Checked outputs

   ==========================================  =====  ===========================================
   Output                                      Clock  Rule
   ==========================================  =====  ===========================================
   ``s_axis_tready``, ``m_axis_tvalid``,       clk    0 or 1 after the release, and 0 from the
   ``done``                                           second edge of ``rst_n`` low to its release
   ``m_axis_tlast``                            clk    0 or 1 after the release
   ``apb_ready``                               pclk   0 or 1
   ``apb_slverr``, ``apb_rdata``               pclk   0 whenever ``apb_ready`` is not 1
   ==========================================  =====  ===========================================

The rules in reset and outside ``apb_ready`` are those of the interface
document, sections Resets and APB transfers.

3. Checked state
================

The state below is compared with its reset value, which is 0 where no
other value is given. Names are instances and flops of the RTL.

.. table:: State after reset

   =====================================================  =====  ===============================
   State                                                  Clock  Value
   =====================================================  =====  ===============================
   ``u_apb``: ``bus_state``, ``request``, ``apb_ready``,  pclk   idle, no request, no response
   ``apb_slverr``, ``apb_rdata``
   ``u_apb``: ``core_state``, ``core_req``,               clk    idle, no access, no acknowledge
   ``acknowledge``, ``request_seen``,
   ``acknowledge_seen``
   ``u_seq``: run and drain, issue pipeline, start        clk    halted, STATUS and CONTROL 0,
   samples, STATUS and CONTROL words, reply, port                SR length field 31 (length 32)
   command and element control valid, ``sr_len``
   ``u_store``: access valid, read pending,               clk    no access, no held low half
   acknowledge, held low half valid
   ``u_spctl``: window, shift count, service state,       clk    no window, RELEASED, output
   plane counts, result flags, shift command,                    room 32
   ``out_room``
   ``u_ctin``, ``u_ctout``: banks, beat and plane         clk    empty, no beat, no valid
   counters, valid flags, ``m_axis_tvalid``,
   ``m_axis_tlast``
   ``u_bcast0`` to ``3``: shift-plane and port            clk    no command
   commands
   ``u_memport0`` to ``3``: write enables, read done      clk    no access
   each tile: port command, read pipeline, update         clk    no command, update flags 1,
   flags, north control and shift-plane registers                control registers known
   each column control of each tile: shift,               clk    no command, no register enabled
   exchange, H load, SR enable, register enables
   registers over APB: ID, BRIDGE, STATUS, CONTROL        pclk   0x5045_4131, 0, 0, 0, no
                                                                 ``apb_slverr``
   program of two NOPs and a HALT from entry 0            clk    one ``done`` pulse within 40
                                                                 cycles, STATUS with STOP_PC 2
   =====================================================  =====  ===============================

4. Not checked
==============

The outputs below carry data and may stay unknown after reset.

.. table:: Data outputs

   ==============================  ==========================================================
   Output                          Reason
   ==============================  ==========================================================
   ``m_axis_tdata``                counts only while ``m_axis_tvalid`` is 1
   ``mesh_w_out``, ``mesh_e_out``  P of slice columns 0 and 31, and PE data registers are not
                                   reset (specification, section Processing element)
   ``scan_out``                    scan chain data
   ==============================  ==========================================================

The state below is not compared.

* PE registers, PE memories, the store and the staging SRAMs, which reset
  does not clear, and the data banks behind clock gates (payload, reply,
  staging data), which count only with their valid flags.
* The global-OR of the sequencer and of each tile. It is the OR of P, which
  is not reset, so it is unknown in four states once the tiles clock after
  the release.
* The SRAM pin registers of the corner-turns and the tiles' column control
  fields other than the commands and enables above (selects, truth table,
  SR tap, write source), which act only with a command or enable.
* Reset in traffic, the windows at the edges of each reset, and resets
  shorter than the minimum. The testbench's reset test covers these
  (verification document, section 4.3).

5. Running
==========

The check is run from the project root with ``make xcheck`` or
``tools/xcheck.sh``, and its log is written to ``build/xcheck/``. A run
passes only when the testbench prints ``XCHECK PASS`` and the simulator
reports no error, so an assertion of the design also fails it. The plusargs
below change the stimulus and name the log.

.. table:: Plusargs

   ======================  =======  =============================================================
   Plusarg                 Default  Effect
   ======================  =======  =============================================================
   ``+order=NAME``         both     reset order of section 1
   ``+rst_cycles=N``       32       ``clk`` cycles of ``rst_n`` low
   ``+preset_cycles=N``    8        ``pclk`` cycles of ``presetn`` low
   ``+check_cycles=N``     256      idle ``clk`` cycles checked after the release
   ``+x_input=NAME``       none     holds one input at X (``rst_n``, ``presetn``,
                                    ``s_axis_tvalid``, ``m_axis_tready``, ``apb_sel``, ``start``,
                                    ``scan_en`` or ``test_mode``), and a reset named here is X
                                    instead of low until its release
   ======================  =======  =============================================================

6. Result
=========

The default run was made on the present RTL, with the illegal-operation
logic and its STATUS bit, in the sign-off record of runs F39 to F43
(``make signoff`` at commit ``e3797ca``). That logic adds one flop, ILLEGAL,
which is cleared by ``rst_n`` and which the run reads back as STATUS bit 5.
The runs in the other orders and with ``+rst_cycles=2`` were made on the
RTL of commit ``cabe2ee``, before that logic (record "Four-state reset
check finds an unknown tlast"). The runs with ``+x_input=rst_n`` and
``+preset_cycles=1`` are in no run record.

.. table:: Runs

   ===========================  ======  ================================================================
   Arguments                    Result  Findings
   ===========================  ======  ================================================================
   none                         pass    669 ``clk`` cycles, 84 state and register checks
   ``+order=core_first``        pass    as above
   ``+order=apb_first``         FAIL    outputs, state and registers as above, and 29 assertion
                                        errors of the sequencer and store before ``rst_n`` falls
   ``+rst_cycles=2``            FAIL    ``u_apb.acknowledge_seen`` X after the release
   ``+x_input=rst_n``           FAIL    state, registers, program and control outputs X, and
                                        assertion errors of the sequencer and store
   ``+preset_cycles=1``         pass    as the first run
   ===========================  ======  ================================================================

In the ``apb_first`` order the core runs from its unknown start state until
``rst_n`` falls, and the design's assertions on the port command and the
store port see unknown values there. The reset then clears every checked
flop, and nothing that the assertions flag remains after it. The run is kept
as a listed miss. A slice that gets ``rst_n`` only after ``presetn`` at
power-on runs its core uninitialized until then, which the specification
does not forbid.

A run with ``+rst_cycles=2`` fails on the acknowledge synchronizer on the
``pclk`` side, which no reset clears. It takes the acknowledge only at
``pclk`` edges, and two ``clk`` cycles hold no two of them. A ``presetn``
of one cycle passes, because the APB reset synchronizer holds the unit in
reset for two more edges after the release, which clears its flops.

Note that the RTL's ``if`` and ``case`` statements take the else branch on
X, so an unknown idle input shows no new finding on the control outputs
here. In the ``core_first`` order the APB side's unknown request reaches the
core as X, and the core stays idle for the same reason. A simulation of the
netlist, in which the gates pass X on, is needed for such cases.
