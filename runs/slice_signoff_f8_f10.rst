.. ===========================================================================
.. slice_signoff_f8_f10.rst
.. Runs F8 and F10: slice sign-off on layouts S5 and S6
.. ===========================================================================

=====================================================
Runs F8 and F10: slice sign-off on layouts S5 and S6
=====================================================

1. Run F8
=========

Run F8 was a whole sign-off run of the slice on layout S5 (commit
``c6c25fe``), made with ``--record``. It passed 28 checks and failed two:

.. code-block:: text

   FAIL  drc    fail rule/NBL.c: 28 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
                fail rule/NBL.d: 28 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
                fail rule/NW.b1: 14 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
   SIGNOFF FAIL pea_slice (not signed off): 28 passed; failed: coverage, drc

Every DRC marker lay between the two PE SRAMs of a pair, which stood 0.4 um
apart. Layout S6 (commit ``eda2bbb``) sets them 4 um apart, as the staging
SRAMs already were. Coverage failed on a transient that passed again in run
F9 without a change (``--only coverage,bench``).

2. Run F10
==========

Run F10 ran ten checks on layout S6 (commit ``eda2bbb``) with ``--only`` and
without ``--record``, so its figures were not written to the run table. Its
verdict lines are below.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 1924 s
   figures: die_area_um2=6.8731e+06 cell_area_um2=5.0125e+05 setup_slack_ns=0.43823 hold_slack_ns=0.060184
   SIGNOFF PARTIAL pea_slice (not signed off): 10 passed; not run: lock, design, bench, coverage, mutants,
     gatesim, size, rtl, crossings, frozen, grid, power, ir, corners, parasitics, electrical, sdc,
     constrained, exceptions, rebuilt, levels, goals, faults, record

3. What was not run
===================

Layout S6 was never given a whole run. Bench, gatesim, coverage, mutants,
crossings, grid, power, IR, electrical and the level check last passed on
layout S5 (run F8) or on the RTL alone (run F9), not on S6. The slice was
therefore not signed off on S6.
