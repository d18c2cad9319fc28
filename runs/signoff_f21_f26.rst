.. ===========================================================================
.. signoff_f21_f26.rst
.. Runs F21 to F26: sign-off and release runs of release 1.2
.. ===========================================================================

=============================================================
Runs F21 to F26: sign-off and release runs of release 1.2
=============================================================

1. Runs F21 and F22
===================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``e64c140`` with an empty build folder, on the 15-core machine. It started
at 15:50 UTC and ended after 64 min 3 s with exit status 2. Run F21 is its
tile sign-off run and run F22 its slice sign-off run; both gave SIGNOFF PASS
and wrote their figures to ``runs/signoff.csv``, committed in ``2504355``.
The summary is copied from the run:

.. code-block:: text

   steps: signoff summary, 11 steps in 64m03s (logs in build/steps/signoff)
   steps:    1 gds                    pass        1m35s
   steps:    2 handoff                pass        0m52s
   steps:    3 signoff-pea_tile       pass        8m34s  SIGNOFF PASS pea_tile: 29 passed; not applicable: frozen, macros, levels, faults, record
   steps:    4 signoff-pea_slice      pass       47m31s  SIGNOFF PASS pea_slice: 31 passed; not applicable: frozen, faults, record
   steps:    5 check-exit             pass        0m33s
   steps:    6 check-spares           pass        0m02s
   steps:    7 checks                 pass        0m36s
   steps:    8 check-test-power       FAIL        3m45s  not listed
   steps:    9 xcheck                 pass        0m00s
   steps:   10 equiv                  pass        0m09s
   steps:   11 check-model-slice      FAIL        0m26s  listed in signoff/pending as slice_views_vs_flat
   steps: signoff: 9 passed, 1 failed and listed, 1 failed and not listed, 0 not run, 0 listed but passing
   steps: signoff: FAIL

The power check failed on its own count of drivers without parasitics:

.. code-block:: text

   check-power: FAIL, pea_tile run has 288 drivers without parasitics, pea_slice run has
       1072 drivers without parasitics, flat slice has 2224 drivers without parasitics

These are the open outputs of the spare cells, which have no net and so no
parasitics to miss. The check now counts a driver on no net apart (commits
``8b09a35`` and ``ba5299f``), and ``make check-test-power`` then passed on
the same build: idle power of the slice 1.608 of 30.887 mW (5.21%) and of
the top's own cells 1.581 of 12.006 mW (13.17%), streams 1000 and 1000,
IR drop at most 0.18% (tile) and 0.22% (slice). With one net taken out of
the tile's SPEF the mended check still counts that driver and fails (test
and power checks document, section 9). The spare check, new in this
release, passed in the run.

The last step failed at all three corners on ``rst_n`` and ``presetn``
alone, as listed in ``signoff/pending`` (1.28, 0.75 and 0.48 ns for
``rst_n`` at slow, typical and fast); every other slice port path of the
views agreed with flat timing within 12 ps.

The slice's main figures, recorded, against run F18 of release 1.1:

.. table:: Recorded figures of the slice

   ======================  ===========  ===========
   Figure                  F18 (1.1)    F22 (1.2)
   ======================  ===========  ===========
   setup_slack_ns          0.095073     0.504458
   hold_slack_ns           0.071562     0.064296
   cell_area_um2           508351       514038
   die_area_um2            6.87306e+06  6.96852e+06
   power_mw                19.628       19.6126
   synth_cells             10287        10287
   timed_endpoints         26044        26044
   excepted_endpoints      1312         1312
   wire_length_um          1.81918e+06  1.78183e+06
   ======================  ===========  ===========

The worst setup path of run F22 is a PE SRAM read, ``u_pemem1`` into
``u_memport0.east_rdata[24]``. The store's read into the instruction
register, the worst path of run F18, has +0.560 ns in the flow's timing.
The tile's recorded figures moved with its spare cells: setup +1.717 ns
(+1.774 ns in run F17), hold +0.101 ns (+0.107 ns), cell area 533,247 um2
(527,125 um2). Both runs left the mutant survivors of release 1.1:
``tile_busy`` and ``colctl_update_q`` at the slice, survivor 19 at the tile.

2. Runs F23 and F24
===================

After the record was committed, ``signoff run --release`` ran at both
levels on the same build, at commit ``2504355``, whose changes since
``e64c140`` are the recorded figures, the power and floorplan checks and
documents:

.. code-block:: text

   SIGNOFF PASS pea_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS pea_slice: 32 passed; not applicable: frozen, faults

They ran from 17:02 to 17:26 UTC, both compared the record (17 and 18
items passed) and, as a release of over 10,000 cells, ran the kit's main
DRC rules only; runs F21 and F22 ran the extra rules as well on the same
build.

3. Runs F25 and F26
===================

A plain ``make signoff``, as the README writes it, ran from another empty
build folder in a fresh clone of commit ``2504355``, which holds the
mended power check and the recorded figures. It ran from 17:02 to 18:11
UTC beside runs F23 and F24, in 69 min 25 s, and ended with exit status 0:

.. code-block:: text

   steps: signoff summary, 11 steps in 69m25s (logs in build/steps/signoff)
   steps:    1 gds                    pass        2m51s
   steps:    2 handoff                pass        1m40s
   steps:    3 signoff-pea_tile       pass       15m18s  SIGNOFF PASS pea_tile: 30 passed; not applicable: frozen, macros, levels, faults
   steps:    4 signoff-pea_slice      pass       45m06s  SIGNOFF PASS pea_slice: 32 passed; not applicable: frozen, faults
   steps:    5 check-exit             pass        0m30s
   steps:    6 check-spares           pass        0m01s
   steps:    7 checks                 pass        0m31s
   steps:    8 check-test-power       pass        2m51s
   steps:    9 xcheck                 pass        0m01s
   steps:   10 equiv                  pass        0m09s
   steps:   11 check-model-slice      FAIL        0m26s  listed in signoff/pending as slice_views_vs_flat
   steps: signoff: 10 passed, 1 failed and listed, 0 failed and not listed, 0 not run, 0 listed but passing
   steps: signoff: pass with 1 listed failure(s), see signoff/pending

Both sign-off runs compared the record (17 and 18 items passed), and the
slice views row failed as listed. The build's GDS files and every hand-off
sum equal those of runs F21 to F24, so the layout repeats exactly from an
empty build folder at the pinned four threads.

4. Hand-off
===========

The build of runs F21 to F24, a second build of commit ``e64c140`` from an
empty build folder and the build of runs F25 and F26 gave the same GDS,
DEF and netlist files byte for byte. Every layout, netlist, parasitics, abstract and Liberty file differs
from release 1.1; the constraints and the tile's pin order do not. The sums
are in the release notes, under release 1.2, hand-off files.
