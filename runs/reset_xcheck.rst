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
