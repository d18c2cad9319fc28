.. ===========================================================================
.. signoff_f15_f16.rst
.. Runs F15 and F16: make signoff in one plain run, release 1.0.1
.. ===========================================================================

===================================================================
Runs F15 and F16: ``make signoff`` as written, release 1.0.1
===================================================================

1. The fault
============

A plain ``make signoff`` (no ``-k``) on a clean checkout of commit
``7bdf21d`` built both levels and the hand-off and ran the project's own
checks, but stopped with status 2 at the listed failure of
``check-model-slice-slow``, before either sign-off run had started. The
rule named ``signoff-pea_tile`` and ``signoff-pea_slice`` third and
fourth, yet make built them last.

The cause was the line ``.SECONDARY:`` with no prerequisites in the
Makefile. It makes every target secondary, and make 4.4 then builds a
missing target that comes from a pattern rule only after the other
prerequisites of the rule that names it. A four-line Makefile shows it:

.. code-block:: text

   .SECONDARY:
   x-%: ; @echo run x-$*
   a: ; @echo run a
   b: ; @echo run b
   all: a x-one x-two b      # prints: run a, run b, run x-one, run x-two

With ``.NOTINTERMEDIATE:`` in its place the order is a, x-one, x-two, b.
``make ci`` had the same fault: its ``ci-gate-``, ``early-`` and
``function-`` targets ran after ``xcheck``. Runs F11 to F14 used
``make -k``, which ran every step and hid the order.

2. The fix
==========

Commit ``38b9371`` replaces ``.SECONDARY:`` by ``.NOTINTERMEDIATE:``, makes
the per-level targets static pattern rules, and runs the steps of
``make signoff``, ``make ci`` and ``make handoff`` through
``checks/steps.sh``: each step in a make call of its own, in the order of
the README, with a log of its own in ``build/steps/TARGET/``. A failed
check does not stop the steps after it, a failed build step does, and the
target ends with a summary of every step. It exits non-zero for a failure
that ``signoff/pending`` does not list, a step that was not run, or a
listed step that passes.

3. Runs F15 and F16
===================

``make signoff`` was run exactly as the README gives it, in a fresh clone of
commit ``38b9371`` with an empty build folder, on the 15-core machine, while
layout and check runs of release 1.1 shared it. It started at 07:08 UTC and
ended after 53 min 34 s with exit status 0. Run F15 is its tile sign-off run
and run F16 its slice sign-off run.
The verdict lines and the summary are copied from the run:

.. code-block:: text

   SIGNOFF PASS pea_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS pea_slice: 32 passed; not applicable: frozen, faults

   steps: signoff summary, 10 steps in 53m34s (logs in build/steps/signoff)
   steps:    1 gds                    pass        1m53s
   steps:    2 handoff                pass        0m45s
   steps:    3 signoff-pea_tile       pass        7m14s  SIGNOFF PASS pea_tile: 30 passed; not applicable: frozen, macros, levels, faults
   steps:    4 signoff-pea_slice      pass       38m22s  SIGNOFF PASS pea_slice: 32 passed; not applicable: frozen, faults
   steps:    5 check-exit             pass        0m39s
   steps:    6 checks                 pass        0m36s
   steps:    7 check-test-power       pass        3m45s
   steps:    8 xcheck                 pass        0m01s
   steps:    9 equiv                  pass        0m09s
   steps:   10 check-model-slice      FAIL        0m10s  listed in signoff/pending as slice_views_vs_flat
   steps: signoff: 9 passed, 1 failed and listed, 0 failed and not listed, 0 not run, 0 listed but passing
   steps: signoff: pass with 1 listed failure(s), see signoff/pending

The last step fails at the slow corner on the two reset ports, as listed
in ``signoff/pending``. Because the step's make call stops at its first
failure, the typical and fast corners of that step were not run in F16;
runs F11 and F12 ran them with ``make -k``. Since commit ``c9958d3`` each
step runs with ``make -k``, so every part of a step runs.

Every figure of the own checks equals release 1.0: pin offsets 48 of 48
and 32 of 32 pairs at 0 um, tile insertion 1.540 to 1.542 ns (slow), slice
insertion 3.654 ns, skew 0.401 ns, SRAM advance at most 0.115 ns, top
registers up to 0.286 ns from the tiles' mean, the tile views against flat
timing 4,424 of 4,424 paths within 100 ps (worst 9, 7 and 5 ps at slow,
typical and fast), scan 41 chains of at most 682 flops, gating 99.81%,
idle power 2.383 of 31.097 mW (7.66%; top's own cells 19.27%), streams
1000 and 1000, IR drop 0.19% (tile) and 0.39% (slice), the four-state reset
check and both equivalence proofs. Every hand-off file has the checksum of
release 1.0, and the committed views equal the built ones.

4. Failing steps caught
=======================

``make handoff`` and ``make ci`` were each run once from an empty build
folder in a scratch clone of commit ``38b9371`` with one input damaged on
purpose, to see the summary and the exit status catch a failure that is
not listed.

For ``make handoff``, a line with an unknown command was appended to the
clone's copy of ``flow/handoff.tcl``. The view script stopped at that line
in the tile's first view, and the run ended with status 2 after 2 min 49 s:

.. code-block:: text

   steps: handoff summary, 4 steps in 2m49s (logs in build/steps/handoff)
   steps:    1 gds                    pass        2m38s
   steps:    2 handoff-pea_tile       FAIL        0m11s  not listed
   steps:    3 handoff-pea_slice      NOT RUN  (handoff-pea_tile failed)
   steps:    4 handoff-sums           NOT RUN  (handoff-pea_tile failed)
   steps: handoff: 1 passed, 0 failed and listed, 1 failed and not listed, 2 not run, 0 listed but passing
   steps: handoff: FAIL
   make: *** [Makefile:376: handoff] Error 1

For ``make ci``, one word of the clone's copy of
``tests/cases/add16/out.hex`` (the add16 case's expected output) was
changed. The model tests found the case files out of date, and the
testbench of both levels' function runs failed on the case; every other
step passed. The run ended with status 2 after 7 min 8 s:

.. code-block:: text

   steps: ci summary, 11 steps in 7m08s (logs in build/steps/ci)
   steps:    1 model-check            FAIL        0m02s  not listed
   steps:    2 gds                    pass        2m48s
   steps:    3 ci-gate-pea_tile       pass        0m12s
   steps:    4 ci-gate-pea_slice      pass        0m08s
   steps:    5 early-pea_tile         pass        0m23s  SIGNOFF PARTIAL pea_tile (not signed off): 4 passed; not applicable: pl
   steps:    6 early-pea_slice        pass        0m20s  SIGNOFF PARTIAL pea_slice (not signed off): 4 passed; not applicable: p
   steps:    7 check-floorplan        pass        0m03s
   steps:    8 equiv                  pass        0m06s
   steps:    9 xcheck                 pass        0m01s
   steps:   10 function-pea_tile      FAIL        1m03s  not listed  SIGNOFF FAIL pea_tile (not signed off): 2 passed; failed: b
   steps:   11 function-pea_slice     FAIL        2m02s  not listed  SIGNOFF FAIL pea_slice (not signed off): 2 passed; failed: 
   steps: ci: 8 passed, 0 failed and listed, 3 failed and not listed, 0 not run, 0 listed but passing
   steps: ci: FAIL

In both runs make itself printed the failed target and exited with status
2, after the summary.
