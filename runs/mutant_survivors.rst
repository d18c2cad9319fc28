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
