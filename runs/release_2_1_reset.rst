.. ===========================================================================
.. release_2_1_reset.rst
.. Record of the release 2.1 runs: rst_n through the clear to three ports
.. ===========================================================================

==========================================================
Release 2.1: rst_n through the clear to the stream ports
==========================================================

1. Runs
=======

The flow and check figures are from the slow corner, at 7.4 ns where the
flow reports them (the slice is laid out against the 135 MHz constraints)
and at 8 ns in the view check. CL2 and CL3 ran from scripts that were not
committed; N17 is the layout of commit ``d479a1c``, built again to equal
DEF and netlist by the record at ``9fa7c3c``.

.. table:: Runs of release 2.1

   ====  ======================================  ==========================================================
   Run   What                                    Result
   ====  ======================================  ==========================================================
   CL1   layout N16 timed flat with the clear    ``rst_n`` to ``s_axis_tready`` 6.47 ns, ``m_axis_tvalid``
         arcs on and the 125 MHz constraints     6.42 ns, ``done`` 5.11 ns, slack -2.27, -2.22 and -0.61 ns;
                                                 the same ports from the synchronizer's clk edge -2.60,
                                                 -2.54 and -0.94 ns, two clock gate enables -0.39 and
                                                 -0.02 ns
   CL2   clear pins on three nets named by side  setup +0.106 ns in the flow; ``rst_n`` to
                                                 ``s_axis_tready`` 2.84 ns; sign-off's parasitics group
                                                 failed at 135 MHz on the net ``reset_clear_east``
   CL3   the nets numbered, drivers named apart  setup +0.060 ns; clock check failed: ``u_pemem4`` 0.310 ns
                                                 ahead of the tiles' mean, over 0.30 ns
   N17   up to four delays on an SRAM branch     setup +0.060 ns, hold +0.086 ns in the flow; every SRAM
                                                 0.220 to 0.280 ns ahead; sign-off's timing groups at
                                                 135 MHz pass, setup +0.076 ns, hold +0.068 ns
   ====  ======================================  ==========================================================

2. The paths on layout N16 (CL1)
================================

With ``sta_preset_clear_arcs_enabled`` set, layout N16 was timed flat at
slow with the slice constraints. Three paths from ``rst_n`` failed their
bound: through the first synchronizer stage's clear (0.40 ns), the bypass
mux (0.60 ns) and the core reset net to the clear of ``s_axis_tready``'s
flop at 5.38 ns, the port at 6.47 ns against 4.20 ns required. Repair had
built the core reset net as one chain of ``load_slew`` and ``fanout``
buffers through all its loads: 22 buffers deep to ``s_axis_tready`` and 17
to ``m_axis_tvalid``. The net carries the synchronous resets of most core
registers as well as eleven clear pins.

The same arcs carry a fall of the second synchronizer stage launched by
clk, which failed at the three ports and at the enables of
``u_ctin.u_gate_accept`` (-0.39 ns) and ``u_ctout.u_gate_data``
(-0.02 ns). Such a fall never happens (constraints document, section 5);
with ``set_false_path -from clk -fall_through u_rstsync_core.u_bypass/X``
only the three ``rst_n`` paths still failed. The paths from ``rst_n``
through the clears into registers kept +0.47 ns at 8 ns
(``u_ctout.bank_ready[0]``), which is about -0.13 ns at 7.4 ns.

The view writer followed the clear arcs as soon as the constraints enabled
them: a view written from N17 carries six timing groups from ``rst_n``,
early and late at each of the three ports. It had none before.

3. Clear nets (CL2 and CL3)
===========================

CL2 moved the eleven clear pins behind the synchronizer output, through
the two inverters that synthesis put there, onto three nets by thirds of
the die width: one pin west (``s_axis_tready``), nine in the middle (the
APB handshake's core side and ``done``) and one east (``m_axis_tvalid``).
``rst_n`` reached ``s_axis_tready`` in 2.84 ns, +0.76 ns at 7.4 ns. The
clock stage's timing repair rebuffered the nets, and the driver created
for the east third ended on the west flop. Sign-off's parasitics group then
found the net ``reset_clear_east`` without full parasitics at every
corner: its buffer carried the same name, and the two share one name in
the SPEF's name map. Every other timing group passed.

CL3 named the nets ``reset_clear_0`` to ``reset_clear_2`` and their drivers
``reset_clear_driver_0`` to ``_2``. Its tree came out differently, and the
ECO stage could not bring ``u_pemem4``'s branch into its window: with three
delays and a ``sg13g2_buf_4`` driver it stayed 0.318 ns ahead of the
tiles' mean through every trim round, and the clock check read 0.310 ns
against 0.30 ns.

4. Layout N17
=============

N17 allows a fourth delay on an SRAM branch. ``u_pemem4`` takes four and
lies 0.275 ns ahead, ``u_pemem5`` four as well, and every SRAM lies 0.220 to
0.280 ns ahead of the tiles' mean in the flow. ``rst_n`` reaches
``s_axis_tready`` in 2.94 ns, ``m_axis_tvalid`` in 2.71 ns and ``done`` in
2.14 ns at slow, against 3.6, 3.6 and 3.9 ns at 7.4 ns; the clear reaches
``s_axis_tready``'s flop output at 2.24 ns.

The view check on N17 passes at every corner and both grades. Every port
path and input-to-output pair but the worst from ``rst_n`` and ``presetn``
agrees with flat timing within 16 ps, the three ``rst_n`` arcs included.
The worst paths from ``rst_n`` and ``presetn`` to a register differ by
+1.968 and +0.759 ns at slow (view minus flat; -0.001 and +0.487 ns at
typical, -0.001 and +0.324 ns at fast). The check first held them to fixed
bounds of 3.5 and 1.2 ns, set above the latest clock arrival at a register
as read on N16; on N17 that arrival is 3.726 ns at slow, so the bounds are
now the latest clk and pclk arrival at a register in the flat session of
each corner (3.726 and 0.989 ns at slow). A record started at ``61a5cb7``
with the fixed bounds was stopped during the tiles' sign-off for this, and
gave no result; the record at ``9fa7c3c`` replaced it.

At slow the worst flat path from ``rst_n`` now runs through the
synchronizer's clear to ``u_seq.pc[0]``, 5.04 ns, where the
view's check counts that register's clock arrival. The fault runs fail as
meant: the view with ``m_axis_tdata[5]``'s clk arcs 0.3 ns later fails by
-0.322 ns, with both exception items passing, the view without the
``rst_n`` arcs has three pairs timed in the flat netlist only, and latest
arrivals of 0.1 ns fail the ``rst_n`` exception.

5. Weaknesses found on N17
==========================

* The read data registers behind the memory ports' read gates are to lie
  at most 0.08 ns after the tiles' mean. The clock stage places them within
  +0.080 ns, but on the ECO stage's extraction the west gate of
  ``u_memport0`` reaches +0.175 ns and three other gates +0.100 to +0.137
  ns, each with a ``sg13g2_buf_8`` delay buffer, the largest of its sizes. The
  top registers lie 0.183 ns from the tiles' mean in the clock check.
* Timing repair rebuffered the three clear nets, so that the driver of
  ``reset_clear_2``, created for the east third, drives the flop of
  ``s_axis_tready`` at the west edge.
* The hold repair put in 1,511 hold buffers besides the 1,271 delay cells
  (N16: 1,221 and 1,835).
* The IR drop (VDD 0.212%, VSS 0.196% at 125 MHz) and the current density
  (6.51% of its limit) fell against N16 (0.306%, 0.475% and 9.72%). As for
  N16's rise, the cause was not analysed.

6. Release 2.0 rebuilt (RB2)
============================

A fresh clone of ``75acafe`` with an empty build folder ran ``make
handoff`` in 8 min 57 s. The 22 files of the slice equal the sums that
the release notes give for release 2.0, and the 22 files of the tile equal
those of the 2.1 hand-off, whose tile is unchanged.

7. Sign-off record
==================

``make signoff SIGNOFF_FLAGS=--record`` at ``9fa7c3c`` from an empty build
folder in a fresh clone ended as follows (``build/steps/signoff``):

.. code-block:: text

   steps:    5 signoff-pea_slice      pass       47m21s  SIGNOFF PASS pea_slice: 31 passed; not applicable: frozen, faults, record
   steps:    6 signoff-pea_slice_135  pass       47m41s  SIGNOFF PASS pea_slice_135: 31 passed; not applicable: frozen, faults, record
   steps:   28 check-model-slice      pass        0m20s
   steps:   29 grade135-check-model-slice pass        0m22s
   steps:   30 check-faults-model-slice pass        0m08s
   steps: signoff: 48 passed, 0 failed, 0 not run
   steps: signoff: pass

The slice's runs F81 and F82 passed every group, DRC last:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 92 s
   PASS  clocks       16 of 16 items passed, 152 s
   PASS  lvs          12 of 12 items passed, 1139 s
   PASS  drc          3 of 3 items passed, 2838 s
   SIGNOFF PASS pea_slice: 31 passed; not applicable: frozen, faults, record

Their setup slack is +0.676 ns at 8 ns and +0.076 ns at 7.4 ns, both on
the read of ``u_pemem6`` into ``u_memport3``'s west read data, and their
hold slack +0.068 ns. The release runs F83 to F86 on the same
build passed with 30 checks at the tile and 32 at the slice.
