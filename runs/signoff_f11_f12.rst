.. ===========================================================================
.. signoff_f11_f12.rst
.. Runs F11 and F12: whole sign-off of both levels
.. ===========================================================================

==================================================
Runs F11 and F12: whole sign-off of both levels
==================================================

1. Runs
=======

Both levels were built from an empty build folder at commit ``f67a7e6``
and signed off whole by ``make -k signoff SIGNOFF_FLAGS=--record``, the
tile first (run F11, layout T4) and the slice on the tile's passing report
(run F12, layout S7). Both gave SIGNOFF PASS, and their figures are
recorded in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS pea_tile: 29 passed; not applicable: frozen, macros, levels, faults, record
   SIGNOFF PASS pea_slice: 31 passed; not applicable: frozen, faults, record

The main figures of the two runs are listed below.

.. table:: Figures of runs F11 and F12

   ==============================  ==============  ==============
   Figure                          Tile (F11)      Slice (F12)
   ==============================  ==============  ==============
   Setup slack, slow (ns)          +1.774          +0.240
   Hold slack, worst corner (ns)   +0.107          +0.063
   Die area (um2)                  795,060         6,873,100
   Cell area (um2)                 527,120         508,720
   Power, sign-off (mW)            2.52            20.09
   add16, start to done (cycles)   66              66
   Streams (samples per kcycle)    1000 / 1000     1000 / 1000
   ==============================  ==============  ==============

The slice's worst setup path runs from the microcode store's read data to
the instruction register, and its worst hold path from a PE memory port
register to the SRAM's write enable at the fast corner:

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.24039 ns, u_store.u_sram.u_macro/A_DOUT[61] to u_store.ir[61]$_DFF_P_/D
   hold/func/fast_1p32V_m40C  | 0.06288 ns, u_memport0.east_wen$_DFF_P_/Q to u_pemem1.u_macro/A_WEN
   levels                     | pea_tile: build/signoff/pea_tile/report.json says PASS

2. Own checks of the same build
===============================

``make signoff`` ran the project's own checks on the same layouts. Every
one passed except the comparison of the slice's Liberty views with flat
timing, which is listed in ``signoff/pending``.

.. code-block:: text

   pin_offsets: pass  tile     48 of 48 pairs on one offset, worst 0.000 um, limit 0.005 um
   pin_offsets: pass  slice    32 of 32 pairs on one offset, worst 0.000 um, limit 0.005 um
   clock_tree: pass  tile_insertion u_tile0   1.540 ns from the clock pin at 1.916 to the last flop, limit 2.7
   clock_tree: pass  slice_insertion          3.654 ns from the clk port to the last sink, limit 5.1
   clock_tree: pass  skew                     0.401 ns over 26948 register and memory clock pins, limit 0.8
   clock_tree: pass  sram_advance             13 SRAM clock pins 3.253 to 3.566 ns, spread 0.313, advance ... up to 0.115, limit 0.30
   model_vs_flat: pass  slack_difference      4424 of 4424 tile port paths within 0.100 ns, worst -0.009 ns (slow)
   check-scan: pea_slice 41 chains, longest 682 (limit 800), pass
   check-gating: pea_slice idle run 26972 of 27022 flops with a stopped clock, 99.81%, 0 unseen (limit 95.0%), pass
   check-power: pea_slice whole idle 2.383 mW of 31.097 mW, 7.66% (limit 15.0%), pass
   check-power: stream in_samples_per_kcycle 1000 (limit 1000), pass
   check-ir: pea_slice VSS worst drop 4.64 mV, 0.387% of 1.20 V (limit 1.50%), pass
   xcheck: pass, log build/xcheck/xcheck.log
   model_vs_flat: FAIL  slack_difference      596 of 598 slice port paths within 0.100 ns, worst -2.301 ns at rst_n max, 2 over

3. What was not checked
=======================

DRC and LVS treat the tile and the SRAMs as black boxes at the slice, with
the tile's own run as the proof inside it, and sign-off does not check
metal density. Sign-off's slice power counts each tile with the power of
its own run. The project's power check analyses the slice flat instead.
