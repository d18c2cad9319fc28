.. ===========================================================================
.. bench_135.rst
.. Testbench at 7.4 ns, runs R1 to R8
.. ===========================================================================

====================================
Testbench at 7.4 ns, runs R1 to R8
====================================

1. Runs before the patch
========================

The testbench of release 1.3 (``build/eco/src``) was run at 7.4 ns on
both 135 MHz configurations, with ``signoff run ... --only
lock,design,bench`` at commit ``abf789a``. Lock and design passed. Of the
bench runs only the reset run failed, with the same four errors at the
slice (R1) and at the tile (R2):

.. code-block:: text

   ERROR  157015.0 ns rst_n across a CONTROL write, offset 17: ended 1 slverr 0 at 156783.3 ns, expected slverr 0 at 156803.3 ns (rst_n at 156778.2 ns)
   ERROR  157962.2 ns rst_n across a CONTROL write, offset 18: ended 1 slverr 0 at 157723.3 ns, expected slverr 0 at 157743.3 ns (rst_n at 157725.5 ns)
   ERROR  160744.6 ns rst_n across a CONTROL write, offset 21: ended 1 slverr 0 at 160483.3 ns, expected slverr 0 at 160503.3 ns (rst_n at 160507.9 ns)
   ERROR  161691.9 ns rst_n across a CONTROL write, offset 22: ended 1 slverr 0 at 161423.3 ns, expected slverr 0 at 161443.3 ns (rst_n at 161455.0 ns)
   NOTE reset: rst_n across a CONTROL write: 25 offsets, apb_slverr at 15, committed at 0
   BENCH FAIL (4 errors)

In each line the slice answered the write normally, one ``pclk`` cycle
(20 ns) before the ready edge that the bench expected.

2. Cause
========

Each sweep of the reset test first times an undisturbed transfer from its
launch to its ready edge, and then launches the same transfer once for
every ``clk`` cycle with a reset placed in that cycle. The reply of a reset
that falls less than two ``pclk`` cycles before the ready edge is judged
against that one undisturbed ready edge (interface document, section 6).
Every transfer is launched 1 ns after a ``pclk`` falling edge that finds
``clk`` low. At 8 ns the clocks repeat every 40 ns, and that edge lies
1.3 ns after a ``clk`` falling edge in every pattern, so every launch sees
the same ``clk`` edges. At 7.4 ns the clocks repeat only every 740 ns
(100 ``clk`` and 37 ``pclk`` cycles). The ``pclk`` falling edges then meet
``clk`` at 37 phases, 0.2 ns apart, of which 18 lie inside a low half and
one falls on a ``clk`` rising edge.

The request and the acknowledge of a transfer each cross between the two
clocks, so its ready edge moves by one ``pclk`` cycle with the phase. A
diagnostic copy of the bench launched the undisturbed CONTROL write at each
phase, and the launches fell into two groups:

.. table:: Undisturbed CONTROL write at 7.4 ns

   ======================================  ====================
   Launch after a ``clk`` falling edge     Ready edge
   ======================================  ====================
   1.1 to 3.5 ns                           launch + 149.0 ns
   3.7 to 4.5 ns                           launch + 129.0 ns
   ======================================  ====================

The reference of R1 was launched at 1.7 ns. Offsets 17, 18, 21 and 22 were
launched at 3.7 or 3.9 ns, and their replies came at launch + 129.0 ns,
which is the undisturbed ready edge of their own phase. The failures are
therefore the bench's. With the offset at 8 ns (2.3 ns, launch + 149.0 ns)
the release 1.3 bench passes. No run failed because of the design.

The same copy showed a second hazard at 7.4 ns. The step "presetn just
after a request rises" drops ``presetn`` 0.5, 1.0, 4.5 and 5.0 ns after the
request rises and expects the write to take effect only if a ``clk`` edge
came first. At 8 ns the first ``clk`` edge after a request lies 0.7 or
4.7 ns after it, which the four delays straddle. At 7.4 ns it can lie
exactly 1.0 or 5.0 ns after it, and the outcome of a ``clk`` edge and
``presetn`` at the same instant is a race in the simulator. With the
launches of the earlier sweeps moved, the release 1.3 bench failed there on
the unchanged design:

.. code-block:: text

   ERROR  276513.3 ns presetn 1.0 ns after the request, pass 1: read 00400003 from 1014, expected 00030002

R1 and R2 passed that step because no assertion met an edge.

3. Patch
========

``eco/tb_135.patch`` is applied with no fuzz to a copy of the release 1.3
sources in ``build/eco/src_135`` (``make eco-src-135``), and the bench
sections of both 135 MHz design descriptions point at that copy. ``tb/``,
the release 1.3 patches and their copy stay as they are. The patch makes
three changes to ``pea_slice_tb.sv``.

* Each ``rst_n`` sweep and each sweep of both resets keeps an undisturbed
  ready edge for every launch phase, taken from a transfer launched at that
  phase. The phases are counted from the common period of ``clk`` and
  ``pclk``, computed from their periods as the clock generators round them
  (40 ns with one phase at 8 ns, 740 ns with 18 phases at 7.4 ns). Every
  launch of the sweep is then judged against the reference of its own
  phase, and a launch without one fails the run. A common period over 2 us
  also fails the run.
* A ``pclk`` falling edge that meets a ``clk`` edge never starts a
  transfer. The released bench read ``clk`` high there in every run seen,
  but the order of the two events is not defined.
* In "presetn just after a request rises", ``presetn`` falls 0.1 ns after
  a ``clk`` edge that would fall at the same instant.

Each check stays as strong as at 8 ns. The sweeps keep their launch rule,
so a launch still follows the previous access within three ``pclk``
cycles (two at 8 ns), and they still place a reset in every ``clk`` cycle
of the transfer. At
8 ns there is one phase and no coincident edge, so the patched bench runs
exactly as the released one: the reset run and the APB run with the float
case (``+test=apb+float``) of the two copies print the same lines at 8 ns.
A first version that instead waited for one fixed point of the 740 ns
pattern before every launch also passed at 7.4 ns, but it missed the
late acknowledge fault of section 5 at every one of the 18 phases. There,
a launch followed the previous access by up to 740 ns, so the acknowledge
of that access had always dropped. That version was dropped.

4. Runs after the patch
=======================

The runs below were made at commit ``a66da69``. R5 and R6 are the
125 MHz configurations, which read ``build/eco/src`` and ``tb/`` as before.
The seconds are the bench check's, and in parentheses the simulation time
of all runs, on a machine shared with a layout run and two of these runs
side by side.

.. table:: Bench runs at both grades

   ===  =====  ===================  ======  ======  ===============  ==========================
   Run  Level  Configuration        Period  Result  Bench check (s)  Items
   ===  =====  ===================  ======  ======  ===============  ==========================
   R1   slice  ``pea_slice_135``    7.4 ns  fail    64.7 (38.8)      reset run with 4 errors
   R2   tile   ``pea_tile_135``     7.4 ns  fail    73.0 (41.2)      reset run with 4 errors
   R3   slice  ``pea_slice_135``    7.4 ns  pass    74.0 (43.3)      16 of 16 passed
   R4   tile   ``pea_tile_135``     7.4 ns  pass    72.4 (42.3)      14 of 14 passed
   R5   slice  ``pea_slice_row``    8 ns    pass    71.7 (43.1)      16 of 16 passed
   R6   tile   ``pea_tile``         8 ns    pass    70.6 (40.1)      14 of 14 passed
   ===  =====  ===================  ======  ======  ===============  ==========================

Lock and design passed in all six runs. The sign-off notes that the runs
took over 40 s together in R3 to R5, which holds for the 125 MHz slice as
well on this loaded machine. The reset run alone took 6.6 to 8.3 s before
and after the patch in four repeats of its command line. It simulates
426.5 us against 382.9 us before, because each of the four sweeps first
runs 18 undisturbed transfers.

The patched reset run also passed at 7.4 ns in the simulator with
``+pclk_phase_ns`` set to 0.5, 1.3, 2.1, 3.3, 4.9, 6.1, 7.7, 9.3, 11.5 and
15.1 ns. The release 1.3 bench failed at each of these with 3 to 7 errors,
40 in all, every one in the ``rst_n`` sweep across a CONTROL write.

5. Faults caught
================

``make check-faults-bench-135`` runs the reset test at 7.4 ns in the
simulator on the patched copy and on each fault case of
``tests/cases/bench_135``, and fails unless the copy passes and every case fails
with an error of a reset sweep. A case that does not build counts as
missed, and the target was seen to fail on a case that changes nothing and
on one that does not build. The cases and their results are given below.

.. table:: Fault cases of the reset sweeps (reset run, errors in the sweeps)

   =================  ======  =================================  =============  ============  ============
   Case               Kind    Fault                              Release 1.3,   Patched,      Patched,
                                                                 8 ns           8 ns          7.4 ns (R7)
   =================  ======  =================================  =============  ============  ============
   ``one_reference``  bench   one reference for every launch,    --             pass          4
                              as in the released bench
   ``late_reset``     design  APB side sees ``rst_n`` one        28             28            31
                              ``pclk`` cycle late
   ``late_ack``       design  APB side sees the acknowledge      15             15            15
                              one ``pclk`` cycle late
   =================  ======  =================================  =============  ============  ============

The first error of each case in R7:

.. code-block:: text

   late_ack       ERROR  174945.2 ns rst_n across a CONTROL write, offset 21: ended 1 slverr 0 at 174723.3 ns, expected slverr 0 at 174743.3 ns (rst_n at 174708.5 ns)
   late_reset     ERROR  149829.6 ns rst_n across a CONTROL write, offset 0: ended 1 slverr 1 at 149663.3 ns, expected slverr 1 at 149643.3 ns (rst_n at 149596.1 ns)
   one_reference  ERROR  157015.0 ns rst_n across a CONTROL write, offset 17: ended 1 slverr 0 at 156783.3 ns, expected slverr 0 at 156803.3 ns (rst_n at 156778.2 ns)

``one_reference`` gives back the four errors of R1, and it passes at 8 ns
(run R8, the same target with ``BENCH_135_PERIOD=8``), where there is one
phase. The two design faults fail at both periods as they fail the
release 1.3 bench at 8 ns.

6. Open items
=============

* The APB test's sweeps of ``start`` against a store write and against a
  CONTROL write, and the edge select check that uses the edge found by the
  second, assume the same fixed phase. At 7.4 ns their launches meet
  different ``clk`` phases, so the written edge can move by one cycle
  between launches. They passed in R3 and R4, and in the simulator at the
  ten ``pclk`` phases above with the same outcome at each (store write
  first taken at delay 8, CONTROL written at the edge ending cycle 10 of
  the launch, against 7 and 9 at 8 ns). They are not patched.
* The ``presetn`` sweeps and the step after a request meet whatever phase
  the earlier steps leave. They passed at the ten ``pclk`` phases above.
* The fault cases run in the simulator from a four-state start, while the
  sign-off runs the bench in Verilator from a random start. Only the reset
  run is repeated for them.
* The fault cases lie in ``tests/cases/bench_135``, which the release 1.3
  copy leaves out, since a new file in its copy of ``tests/cases`` would
  start its stages again.
* The tile configuration's bench now reads the release 1.3 sources of the
  slice around the tile, with the eleven runs of the 125 MHz tile
  configuration (no illegal run).
