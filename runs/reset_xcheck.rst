.. ===========================================================================
.. reset_xcheck.rst
.. Four-state reset check finds an unknown tlast
.. ===========================================================================

===============================================
Four-state reset check finds an unknown tlast
===============================================

The first run of the four-state reset check (section 1 of the reset check
document) failed on one control output:

.. code-block:: text

   XCHECK FAIL: m_axis_tlast unknown in 256 of 256 samples from 264 ns

``m_axis_tlast`` was loaded with ``m_axis_tdata`` behind the output data
clock gate, which opens only when a beat is loaded. Its enable was unknown
in the first two cycles, so the gated clock loaded an unknown value, and the
gate then stayed shut until the first output beat. The specification asks
only ``s_axis_tready``, ``m_axis_tvalid`` and ``done`` to be cleared, but no
user expects an unknown stream control. ``m_axis_tlast`` now sits on the emit
bank's clock, which is open in reset, and is cleared there.

.. table:: Four-state reset check

   ======  =======  ========================
   Run     Commit   Result
   ======  =======  ========================
   before  ff954d9  fail, ``m_axis_tlast`` X
   after   d587e00  pass, 256 cycles checked
   ======  =======  ========================

The check was later extended to the state after reset and to each reset
alone (reset check document, sections 1 and 3). It now compares the valid,
command and state flops of every unit with their reset values one cycle
after each release, reads ID, BRIDGE, STATUS and CONTROL over APB and runs a
program of two NOPs and a HALT, and it applies the resets together
(``both``), ``rst_n`` first (``core_first``) or ``presetn`` first
(``apb_first``).

.. code-block:: text

   XCHECK PASS: 669 clk cycles with every control output known, 84 state and register checks
   ERROR: rtl/slice/pea_seq.sv:720: pea_seq: read and write on one port cycle
   XCHECK: u_apb.acknowledge_seen is X, expected 0, at 24 ns

The first line is the default run. The second comes from the ``apb_first``
order, in which the core runs from its unknown start state until ``rst_n``
falls, and the design's assertions fire on it. The outputs and the state
after the reset are right in that run, and it is kept as a listed miss. The
third shows the extended check failing on a bad input. A ``rst_n`` of two
cycles, which the output checks alone had passed, leaves the acknowledge
synchronizer unknown.

.. table:: Extended reset check

   ===================  ========  ==========================================================
   Run                  Check     Result
   ===================  ========  ==========================================================
   ``both``             before    pass, outputs only
   ``both``             extended  pass, 669 cycles and 84 state and register checks
   ``core_first``       extended  pass, as above
   ``apb_first``        extended  FAIL, 29 assertion errors before ``rst_n``, state correct
   ``+rst_cycles=2``    extended  FAIL, ``u_apb.acknowledge_seen`` unknown
   ===================  ========  ==========================================================

All five runs were made on the RTL of commit ``cabe2ee``.

The global-OR, PE registers and memories, the store and the clock-gated data
banks are not compared, because reset does not clear them. Resets in
traffic and the windows at the edges of each reset are left to the
testbench's reset test.
