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
``test_mode`` and the mesh inputs 0). Both resets are then released, and the
outputs are sampled in the middle of each cycle for 256 ``clk`` cycles. The
testbench is ``tests/xcheck/pea_slice_xcheck_tb.sv``.

2. Checked outputs
==================

The control outputs below are checked in every sample of their clock.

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

3. Outputs not checked
======================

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

4. Running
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
   ``+rst_cycles=N``       32       ``clk`` cycles of ``rst_n`` low
   ``+preset_cycles=N``    8        ``pclk`` cycles of ``presetn`` low
   ``+check_cycles=N``     256      ``clk`` cycles checked after the release
   ``+x_input=NAME``       none     holds one input at X (``rst_n``, ``presetn``,
                                    ``s_axis_tvalid``, ``m_axis_tready``, ``apb_sel``, ``start``,
                                    ``scan_en`` or ``test_mode``), and a reset named here is X
                                    instead of low until its release
   ======================  =======  =============================================================

5. Result
=========

The runs below were made on the RTL as it stands.

.. table:: Runs

   ===========================  ======  ================================================================
   Arguments                    Result  Findings
   ===========================  ======  ================================================================
   none                         FAIL    ``m_axis_tlast`` X in 256 of 256 samples, from 264 ns
   ``+rst_cycles=2``            FAIL    ``m_axis_tlast`` only, as above
   ``+x_input=rst_n``           FAIL    ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and
                                        ``done`` X in every sample, the three cleared outputs also X in
                                        reset, and 290 assertion errors of the sequencer and store
   ``+x_input=start``           FAIL    ``m_axis_tlast`` only, and 245 port assertion errors
   ===========================  ======  ================================================================

Every other control output is 0 or 1 in every run with the resets driven low.
``m_axis_tlast`` is loaded together with ``m_axis_tdata`` through a clock
gate enabled only by an output beat load, and it has no reset, so it keeps
its start value until the first output beat. The specification lists only
``s_axis_tready``, ``m_axis_tvalid`` and ``done`` as cleared, so this is a
gap between the specification and the check rather than a coding error.

Note that the RTL's ``if`` and ``case`` statements take the else branch on
X, so an unknown idle input or a reset of 2 cycles shows no new finding on
the control outputs here. A simulation of the netlist, in which the gates
pass X on, is needed for such cases.
