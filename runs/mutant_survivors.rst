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
   root gate enable ``tile_busy`` held at 1       none in the bench, changes power only        caught by the
                                                                                                idle power check
                                                                                                (run M2)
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

Run M1: reset count, tile clock and equivalent survivors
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
nothing after a reset. Run M2 shows that the idle power check catches it.

.. table:: Mutant checks of run M1

   =====  =====  ==================  ==============  ===================================
   Run    Level  All modules caught  Control caught  Survivors
   =====  =====  ==================  ==============  ===================================
   F2     slice  26 of 30            18 of 20        6
   M1     slice  28 of 30            19 of 20        3 (``tile_busy``, ``colctl_update_q``,
                                                     ``bc_sp`` in the broadcast enable)
   M1     tile   29 of 30            20 of 20        1 (``~rst_n`` in ``ctl_update``)
   =====  =====  ==================  ==============  ===================================

Run M2: the idle power check and the root gate enable mutant
============================================================

The ``tile_busy`` mutant holds the enable of the four root clock gates at 1.
It changes no port value, because a tile register that is not loaded in a
cycle keeps the value it holds, and the bench rules of the sign-off command
keep the testbench at the slice ports. The mutant therefore stays a survivor
of the sign-off mutant check. Its only effect is that the tile clocks run
while the array waits, which the gating and idle power checks measure
(Conchoid-PEA test and power checks, sections 4 and 5).

The mutant was applied in a scratch clone of commit ``75c741e`` with a build
folder of its own, by replacing the expression of ``tile_busy`` with
``1'b1``. The committed RTL is unchanged. Both levels were built to the final
layout and ``make check-test-power`` was run, once on the unchanged clone and
once with the mutant. The tile netlist was the same in both runs
(``c0caecee``), and the slice netlists were ``913cb465`` without and
``51715100`` with the mutant. Synthesis removed the 12 flops of
``port_busy``, ``ctl_busy`` and ``sp_busy``, which only fed the enable, and
kept the root gates and their enable flops.

The power check fails with the mutant::

   check-power: pea_slice whole idle 5.654 mW of 31.055 mW, 18.21% (limit 15.0%), FAIL
   check-power: pea_slice top cells (flat) idle 3.850 mW of 12.185 mW, 31.60%, reported only
   check-power: FAIL, flat whole ratio 18.21%, see build/checks/power.rpt

The gating check passes with it::

   check-gating: pea_slice idle run 26848 of 27010 flops with a stopped clock, 99.40%, 0 unseen (limit 95.0%), pass

Scan, stream throughput and IR drop pass in both runs. The figures of the
two runs are compared below, as standard-cell power of the flat analysis at
the typical corner.

.. table:: Check figures without and with the mutant

   ====================================  ========================  ========================  ======
   Figure                                Without                   With                      Limit
   ====================================  ========================  ========================  ======
   Slice as a whole, workload            31.097 mW                 31.055 mW
   Slice as a whole, idle                2.383 mW                  5.654 mW
   Idle ratio, slice as a whole          7.66%, pass               18.21%, FAIL              15%
   Top's own cells, idle                 2.357 mW (19.27%)         3.850 mW (31.60%)         none
   Each tile, idle                       0.007 mW (0.14%)          0.451 mW (9.5% to 9.6%)   none
   Flops with a stopped clock in idle    26,972 of 27,022, 99.81%  26,848 of 27,010, 99.40%  95%
   Each tile's flops, stopped in idle    5,454 of 5,454            5,448 of 5,454
   Top's own flops, stopped in idle      5,156 of 5,206            5,056 of 5,194
   ====================================  ========================  ========================  ======

Only the idle power ratio catches the mutant. The stopped-clock share was
expected to fail as well, but almost every tile flop sits behind a leaf gate
of the tile, which stays closed in idle whether the root gate is open or
not. The open root gates reach 124 flops: the six ungated flops of each tile
and the 25 flops of each PE-memory port (``u_memport0`` to ``u_memport3``,
the address, enable and ``read_done`` registers) that take ``tile_clk``
without a leaf gate. The share would fail only with 1,351 flops on a running
clock, so it shows a leaf gate left open but not a root gate.

The power rises in the clock trees below the root gates. Of each tile's
0.451 mW in idle, 0.350 mW is its clock buffers, 0.079 mW the clock pins of
its leaf gates and 0.022 mW the rest. The top's own cells add 1.49 mW in the
tile clock branches between the root gates and the tile, port and SRAM clock
pins.

The following weaknesses remain:

* The ratio fails by 3.2 points. The mutant adds 3.27 mW in idle, so it
  would stay under the 15% limit if the rest of the slice idled at under
  1.39 mW. Lowering the idle power of the top's clock tree, the weakness
  given in section 5.4 of the test and power checks, brings the mutant
  closer to the limit.
* No limit applies to the idle power of a tile, which rose 64-fold.
* The eight PE SRAMs on the tile clocks are clocked in idle too. The
  analysis gives the SRAMs no internal power in idle in either run, and
  macro power is left out of the judged figure, so that share is not
  measured.

Run M3: the broadcast shift command at a zero element word
==========================================================

The mutant that takes ``bc_sp != '0`` out of the element enable of
``pea_bcast`` lets a broadcast register miss the fall of the shift command
when both the incoming and the held element control words are zero. A bubble
carries only the SR length in that word, so this happens when a window ends
while the sequencer issues bubbles (a WAIT or a halt) at an SR length of 1.
The register then keeps the exchange of the last window, and the tile
exchanges S and H again at every edge of its clock until an issued word with
a non-zero element word reaches the register. The idle case should reach
that state in the last window of its unload, where the SR length is still 1
from its masked loads, but the H write that follows goes to a scratch plane
that is never read, so no case showed it.

The add16 case now sets the SR length to 1 in the first word of its load,
through a new option of the load routine. The last window of the fourth
frame ends while the load waits at WAIT EX, and the H write that follows
stores plane 15 of W, which the masked add keeps in Z wherever bit 0 of K
is 0. The add and the unload use no SR, so the output frame and the 66
cycles of the add are unchanged. The run grows from 6,225 to 6,275 cycles,
because the store image has one more word to write over APB.

The mutant was first applied by hand to ``pea_bcast`` in a copy of the RTL
in the scratch build folder, never committed, and the bench was built from
the copy with the simulator command of the sign-off bench log. The add16 run
gave the results below. All four broadcast registers carried the mutant, and
only bit 15 of the samples differs::

   ERROR   43176.0 ns sink: frame 0 beat 8: tdata 8f6a51fb, expected 8f6ad1fb
   ERROR   43184.0 ns sink: frame 0 beat 9: tdata 54f7f758, expected 54f77758
   BENCH FAIL (97 errors)

.. table:: Add16 run by hand

   ==============  ==============================  ======================
   RTL             Case files                      Result
   ==============  ==============================  ======================
   as committed    new (load at SR length 1)       BENCH PASS
   mutant          old (load at SR length 32)      BENCH PASS
   mutant          new (load at SR length 1)       BENCH FAIL, 97 errors
   ==============  ==============================  ======================

The sign-off run with the bench, coverage and mutant checks then passed all
three, and the mutant check drew the same mutant in ``u_bcast1`` and caught
it in the add16 run::

   8,all,caught,test=add16,"rtl/slice/pea_bcast.sv:59: 'bc_sp != '0' stuck at 0 in ..."

The counts of the slice are compared with run M1 below.

.. table:: Mutant checks of run M3

   =====  =====  ==================  ==============  ===================================
   Run    Level  All modules caught  Control caught  Survivors
   =====  =====  ==================  ==============  ===================================
   M1     slice  28 of 30            19 of 20        3 (``tile_busy``, ``colctl_update_q``,
                                                     ``bc_sp`` in the broadcast enable)
   M3     slice  29 of 30            19 of 20        2 (``tile_busy``, ``colctl_update_q``)
   =====  =====  ==================  ==============  ===================================

The following remains open:

* The bench runs took 44 s together in run M3, over the 40 s that sign-off
  asks for, and 37.5 s in the bench run made after it on the same files.
  The machine carried a load average of 11 to 15 during both.
* The tile level was not checked again, because its RTL and its runs are
  the same as in run M1.
* A window held before its 32nd shift at an SR length of 1 would keep a
  plain shift in the same way. No case holds a window in that state, and
  the add16 case covers the same enable term only through the exchange.

Run M4: the idle power check and the unit gate enables
======================================================

Release 1.1 adds a unit gate to the input corner-turn, the output
corner-turn and the sequencer (Conchoid-PEA slice datasheet, section 12).
Like the root gate enable of run M2, a unit gate held open changes no port
value: a leaf gate below it still closes, and its registers keep their
values. Its only effect is that the branch of the clock tree below it runs
while the array waits, which the idle power check measures.

Each of the three mutants was applied in a scratch clone of commit
``7fcde33`` with a build folder of its own, by replacing the unit gate's
enable with ``1'b1``. The committed RTL is unchanged. Both levels were built
to the final layout and ``make check-power check-gating`` was run. Synthesis
kept the unit gate in every mutant (155 clock gates in the slice netlist,
as without the mutant). The tile netlist was ``c0caecee`` in all four
builds. The figures are those of the flat analysis, typical corner.

.. table:: Run M4, each unit gate held open

   ==============================  =============  ===================  ================  ==============
   Build                           Slice netlist  Top's own cells,     Slice as a whole  Check at 15% /
                                                  idle of full load                      at 13.5%
   ==============================  =============  ===================  ================  ==============
   unchanged (``7fcde33``)         ce9acc43       1.520 of 12.118 mW   1.547 mW, 4.99%   pass / pass
                                                  (12.55%)
   ``u_ctin`` enable held at 1     52ef3a13       1.854 of 12.115 mW   1.881 mW, 6.07%   fail / fail
                                                  (15.30%)
   ``u_ctout`` enable held at 1    94baafa7       1.705 of 12.016 mW   1.732 mW, 5.61%   pass / fail
                                                  (14.19%)
   ``u_seq`` enable held at 1      eae903da       1.937 of 12.461 mW   1.964 mW, 6.27%   fail / fail
                                                  (15.54%)
   ==============================  =============  ===================  ================  ==============

At the specification's 15% the check caught two of the three; the output
corner-turn's gate held open left the top at 14.19%. The check's limit on
the top's own cells is therefore held at 13.5% (``POWER_MAX_TOP_RATIO``),
below every mutant and above the 12.55% of the unchanged build, so that it
fails on each of them. The slice as a whole stays under 15% in every
mutant, since the tiles stop at their root gates, so that row alone would
catch none. The gating check passed in every build, because every register
below a unit gate also sits behind a leaf gate that closes.
