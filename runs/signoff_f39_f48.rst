.. ===========================================================================
.. signoff_f39_f48.rst
.. Sign-off and release runs of release 1.6
.. ===========================================================================

==============================================
Runs F39 to F48: sign-off of release 1.6
==============================================

1. Record
=========

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``e3797ca`` with an empty build folder, in 116 min 30 s, and ended with
exit status 0. The tiles' sign-offs ran side by side, and then the three
slices'. The verdict and figure lines of each run are quoted below.

.. code-block:: text

   F39  figures: ... period_ns=8 setup_slack_ns=1.717 hold_slack_ns=0.10136
        SIGNOFF PASS pea_tile: 29 passed; not applicable: frozen, macros, levels, faults, record
   F40  figures: ... period_ns=7.4 setup_slack_ns=1.117 hold_slack_ns=0.10136
        SIGNOFF PASS pea_tile_135: 29 passed; not applicable: frozen, macros, levels, faults, record
   F41  figures: ... period_ns=8 setup_slack_ns=0.50446 hold_slack_ns=0.064293
        SIGNOFF PASS pea_slice_row: 32 passed; not applicable: faults, record
   F42  figures: ... period_ns=8 setup_slack_ns=0.6495 hold_slack_ns=0.064293
        SIGNOFF PASS pea_slice_dual: 32 passed; not applicable: faults, record
   F43  figures: ... period_ns=7.4 setup_slack_ns=0.049498 hold_slack_ns=0.064293
        SIGNOFF PASS pea_slice_135: 32 passed; not applicable: faults, record

The worst setup path of F43 and the frozen items of the two-grade slice
against release 1.5 read as follows.

.. code-block:: text

   setup/func/slow_1p08V_125C  0.049498 ns (at least 0),
     u_pemem5.u_macro/A_DOUT[63] to u_memport2.east_rdata[63]$_DFF_P_/D
   frozen: logic, ports, pins, pin_order, outline  0 changes each
   frozen: layer/TopVia1, TopMetal1, TopVia2, TopMetal2  0 changes each
   PASS  drc  3 of 3 items passed, 4083 s

The summary of the steps ends as below. The three listed failures are the
slice views row of ``signoff/pending``, on release 1.5 and on the
two-grade slice at each grade.

.. code-block:: text

   steps:   30 check-handoff-1.5      pass        0m11s
   steps:   33 check-dual-views       pass        1m44s
   steps:   36 dual-check-exit        pass        2m16s
   steps:   37 dual-grade135-check-model pass        1m45s
   steps:   45 dual-check-model-slice FAIL        0m30s  listed in signoff/pending as slice_views_vs_flat
   steps:   46 dual-grade135-check-model-slice FAIL        0m27s  listed in signoff/pending as slice_views_vs_flat
   steps:   50 dual-grade135-check-folds pass        0m04s
   steps: signoff: 61 passed, 3 failed and listed, 0 failed and not listed, 0 not run, 0 listed but passing
   steps: signoff: pass with 3 listed failure(s), see signoff/pending

2. Release runs
===============

``signoff run --release`` then ran at every configuration on the same
build, each with an output folder of its own outside ``build/signoff``.

.. code-block:: text

   F44  SIGNOFF PASS pea_tile: 30 passed; not applicable: frozen, macros, levels, faults
   F45  SIGNOFF PASS pea_tile_135: 30 passed; not applicable: frozen, macros, levels, faults
   F47  SIGNOFF PASS pea_slice_dual: 33 passed; not applicable: faults
   F48  SIGNOFF PASS pea_slice_135: 33 passed; not applicable: faults

The first release run of the release 1.5 slice failed.

.. code-block:: text

   power_mw  20.406, recorded as 19.614 (within 0.392)
   SIGNOFF FAIL pea_slice_row (not signed off): 32 passed; failed: record; not applicable: faults

The 0.792 mW are four tiles at 135 MHz (2.722 mW) in place of 125 MHz
(2.524 mW). The release 1.5 configuration names no tile run, and the run
took the tile's 135 MHz release run, which stood in the same folder as its
own output. With that run moved to a folder of its own, the run was made
again as F46.

.. code-block:: text

   F46  SIGNOFF PASS pea_slice_row: 33 passed; not applicable: faults
