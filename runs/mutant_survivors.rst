.. ===========================================================================
.. mutant_survivors.rst
.. Run F2: mutant survivors and the tests added
.. ===========================================================================

==============================================
Run F2: mutant survivors and the tests added
==============================================

The first mutant check of the slice (run F2) passed its bars but left six
survivors. Each one was answered with a better test, and the design was not
changed for any of them.

.. table:: Survivors and their tests

   =============================================  ===========================================  ================
   Survivor                                       Test added                                   Now
   =============================================  ===========================================  ================
   ``presetn`` stuck at the test-mode bypass mux  resets with ``test_mode`` = 1 in run reset   caught
   row 15 keeps P on a south move                 all-ones planes moved against every edge     caught
   SR tap inverted as a write source              SR taps written at lengths 32 and 5          caught
   column control reset terms (two mutants)       reset held with writes in flight (inflight)  survive, listed
   root gate enable ``tile_busy`` held at 1       none: changes power only                     survives, listed
   =============================================  ===========================================  ================

The tile's own draw then showed a PE whose C register loaded while masked.
The idle case now loads every register of a masked PE with its complement
and writes them unmasked, and catches it. The survivors that remain are
listed as known weaknesses in the verification document, with the reason
why no test from the specification can show them.

.. table:: Mutant checks

   =====  =====  ==================  ==============  =========
   Run    Level  All modules caught  Control caught  Survivors
   =====  =====  ==================  ==============  =========
   F2     slice  26 of 30            18 of 20        6
   after  slice  29 of 30            18 of 20        3
   after  tile   29 of 30            20 of 20        1
   =====  =====  ==================  ==============  =========

Run H1: reset count, tile clock and equivalent survivors
=========================================================

The inflight case now runs a writer whose repeated word turns P and B over
a cycle of four, and the generator counts the operations that complete
after ``rst_n`` falls from the rule of the datasheet, section 5 (element
operations up to E = R + 1, writes up to E = R - 1). The mutant that takes
``~rst_n`` out of the column control gate enable lets the repeated word
run once more at R + 2, and the reset run catches it::

   97,control,caught,test=reset,"rtl/tile/pea_colctl.sv:62: ... stuck at 1 in '~rst_n' ..."

A probe of the tile clock pins by hierarchical name was tried for
``tile_busy``. It builds on RTL, but the mutant check builds a flattened copy
of the slice and stopped with ``Can't find definition of 'u_tile0' in
dotted scope/variable: 'dut.u_tile0'``, so the probe was taken out. The
mutant only keeps the tile clocks running, and is recorded as equivalent
in the verification document with the two other survivors that change
nothing after a reset.

.. table:: Mutant checks of run H1

   =====  =====  ==================  ==============  ===================================
   Run    Level  All modules caught  Control caught  Survivors
   =====  =====  ==================  ==============  ===================================
   F2     slice  26 of 30            18 of 20        6
   H1     slice  28 of 30            19 of 20        3 (``tile_busy``, ``colctl_update_q``,
                                                     ``bc_sp`` in the broadcast enable)
   H1     tile   29 of 30            20 of 20        1 (``~rst_n`` in ``ctl_update``)
   =====  =====  ==================  ==============  ===================================
