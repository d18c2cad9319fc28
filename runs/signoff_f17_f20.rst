.. ===========================================================================
.. signoff_f17_f20.rst
.. Runs F17 to F20: whole sign-off and release runs of release 1.1
.. ===========================================================================

=====================================================================
Runs F17 to F20: whole sign-off and release runs of release 1.1
=====================================================================

1. Runs F17 and F18
===================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``e5474ee`` with an empty build folder, on the 15-core machine, while a CI
run from a fresh clone shared it for its first 11 minutes. It started at
08:06 UTC and ended after 49 min 20 s with exit status 0. Run F17 is its
tile sign-off run and run F18 its slice sign-off run; both wrote their
figures to ``runs/signoff.csv``, committed in ``b31e766``. The summary is
copied from the run:

.. code-block:: text

   steps: signoff summary, 10 steps in 49m20s (logs in build/steps/signoff)
   steps:    1 gds                    pass        1m59s
   steps:    2 handoff                pass        0m50s
   steps:    3 signoff-pea_tile       pass        8m56s  SIGNOFF PASS pea_tile: 29 passed; not applicable: frozen, macros, levels, faults, record
   steps:    4 signoff-pea_slice      pass       33m24s  SIGNOFF PASS pea_slice: 31 passed; not applicable: frozen, faults, record
   steps:    5 check-exit             pass        0m35s
   steps:    6 checks                 pass        0m28s
   steps:    7 check-test-power       pass        2m38s
   steps:    8 xcheck                 pass        0m01s
   steps:    9 equiv                  pass        0m08s
   steps:   10 check-model-slice      FAIL        0m21s  listed in signoff/pending as slice_views_vs_flat
   steps: signoff: 9 passed, 1 failed and listed, 0 failed and not listed, 0 not run, 0 listed but passing
   steps: signoff: pass with 1 listed failure(s), see signoff/pending

The last step failed at all three corners on ``rst_n`` and ``presetn``
alone, as listed in ``signoff/pending`` (3.25, 2.01 and 1.31 ns for
``rst_n`` at slow, typical and fast); every other slice port path of the
views agreed with flat timing within 6 ps.

The slice's main figures, recorded, against run F12 of release 1.0:

.. table:: Recorded figures of the slice

   ======================  ===========  ===========
   Figure                  F12 (1.0)    F18 (1.1)
   ======================  ===========  ===========
   setup_slack_ns          0.240386     0.095073
   hold_slack_ns           0.06288      0.071562
   cell_area_um2           508721       508351
   power_mw                20.0856      19.628
   synth_cells             10269        10287
   timed_endpoints         26038        26044
   excepted_endpoints      1306         1312
   wire_length_um          1.7987e+06   1.81918e+06
   ======================  ===========  ===========

The worst setup path of run F18 is the store SRAM's read into the
instruction register ``u_store.ir[54]``: the SRAM's clock pin arrives
0.50 ns after the register's, so the 6.78 ns access leaves 0.095 ns. The
tile's recorded figures are unchanged (setup +1.774 ns, hold +0.107 ns).
Both runs left the mutant survivors of release 1.0: ``tile_busy`` and
``colctl_update_q`` at the slice, survivor 19 at the tile.

2. Runs F19 and F20
===================

After the record was committed, ``signoff run --release`` ran at both
levels on the same build, at commit ``b31e766``, whose changes since
``e5474ee`` are the recorded figures and the text of the listed row:

.. code-block:: text

   SIGNOFF PASS pea_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS pea_slice: 32 passed; not applicable: frozen, faults

Both release runs compared the record (17 and 18 items passed) and, as a
release of over 10,000 cells, ran the kit's main DRC rules only; runs F17
and F18 ran the extra rules as well on the same build.

3. Hand-off
===========

The tile's hand-off files equal release 1.0's, byte for byte; the slice's
committed views equal the build's. The sums are in the release notes,
section 1.4.
