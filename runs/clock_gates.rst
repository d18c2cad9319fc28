.. ===========================================================================
.. clock_gates.rst
.. Runs CG1 to CG3: clock gate sets, skew shares, hold cells
.. ===========================================================================

=====================================================================
Runs CG1 to CG3: clock gate sets, skew budget shares and hold cells
=====================================================================

1. Check
========

The clock tree check now compares the clock gates above every clock sink of
the routed netlist with those of the synthesized netlist (Conchoid-PEA
layout checks, section 3.2). A sink is a register, SRAM or tile clock pin,
the clock pin of a clock gate, or any other input that a clock reaches
through buffers, inverters and gates. The slice is followed from ``clk``
and ``pclk``, the tile from ``clk``. Clock gates are the cells that the
Liberty views mark as integrated clock gates, which here is
``sg13g2_slgcp_1`` alone. The check fails on a sink whose gate set differs
and on a sink that only one netlist holds.

The comparison was added because a clock pin move in the release 1.2
layout runs S24 to S27 hung the store and three PE SRAMs behind other
units' gates. The store then read one word at every address, and no timing
item caught it. The two-grade slice of release 1.6 moves the SRAM clock
pins again, so the check must hold it to the synthesized gates.

The check also reports each share of the skew budget of the specification
(section 12) against its own figure. The pin spread, the SRAM advance and
the total remain limits.

2. Release 1.5 slice (run CG1)
==============================

Run CG1 is ``make check-clock SLICE_BUILD=pea_slice_row``, at 125 MHz and
again with ``GRADE=135``, at commit ``ad22027``. Each corner takes about
6 s. Both grades give the same figures to the picosecond, because the
135 MHz constraints change no clock latency, derate or driving cell.

Every sink has the gate set of synthesis. The comparison is given below.

.. table:: Run CG1, gate sets of release 1.5

   =====  =====  ===============================================  =====  ===========
   Level  Sinks  Kinds                                            Gates  Differences
   =====  =====  ===============================================  =====  ===========
   slice  5,379  5,207 registers, 155 gates, 13 SRAMs, 4 tiles    155    0
   tile   5,624  5,454 flops, 170 gates                           170    0
   =====  =====  ===============================================  =====  ===========

Two names had to be joined first. The ILLEGAL register of release 1.3 is
the spare flop ``spare65_sdfrbpq_1_0`` in the routed netlist and
``u_seq.illegal_flag$_SDFFE_PP0P_`` in the new synthesis, so the check
pairs the two (setting ``sink_pairs``). ``u_seq.reply_rdata[5]`` carries
bit 5 of STATUS, which release 1.3 changed in metal. The router keeps its
old tag ``$_DFF_P_`` while the new synthesis tags it ``$_SDFF_PP0_``. The
first run reported it as one sink missing on each side, so the check now
names every sink without the tag. ::

   clock_tree: FAIL  gate_sets                2 of 5380 sinks behind other clock gates or missing, 155 gates on clk, pclk
   clock_tree:       u_seq.reply_rdata[5]$_DFF_P_/CLK     -                                    clk: u_seq.u_gate_reply.u_cell, u_seq.u_gate_unit.u_cell
   clock_tree:       u_seq.reply_rdata[5]$_SDFF_PP0_/CLK  clk: u_seq.u_gate_reply.u_cell, ...  -

The shares of the skew budget are given below.

.. table:: Run CG1, skew budget shares of release 1.5 (ns)

   =====================================  ======  =====  =====  ========
   Share                                  Budget  Slow   Fast   Verdict
   =====================================  ======  =====  =====  ========
   Skew inside a tile                     0.25    0.166  0.065  inside
   Spread of the four tile clock pins     0.15    0.130  0.037  inside
   Top registers against the tiles' mean  0.10    0.313  0.073  outside
                                                                at slow
   SRAM clock advance                     0.30    0.126  0.075  inside
   Total skew                             0.80    0.500  0.148  inside
   =====================================  ======  =====  =====  ========

The top registers' share has been exceeded since release 1.2 and stands in
the README's weaknesses. Its worst registers are the store's instruction
register, ``tile_rst_n`` and ``u_seq.start_sample`` at 3.618 to 3.619 ns,
up to 0.313 ns after the tiles' mean of 3.306 ns. Slice insertion is 3.619 ns and tile insertion 1.535 to
1.538 ns at slow.

3. Fault case (run CG2)
=======================

Run CG2 is ``make check-faults-clock-gates SLICE_BUILD=pea_slice_row`` at
the same commit. ``checks/clock_fault.tcl`` copies the routed slice netlist
and moves the store SRAM's ``A_CLK`` from its leaf net
``clknet_leaf_32_clk`` to ``_01942_``, the output of the sequencer's reply
gate, which sits below the sequencer's unit gate. The clock check then
reads the copy with the release 1.5 SPEF at slow. ::

   clock_fault: u_store.u_sram.u_macro/A_CLK moved from clknet_leaf_32_clk to _01942_, the GCLK of u_seq.u_gate_reply.u_cell
   clock_tree: FAIL  gate_sets                1 of 5379 sinks behind other clock gates or missing, 155 gates on clk, pclk
   clock_tree:       u_store.u_sram.u_macro/A_CLK   clk: no gate   clk: u_seq.u_gate_reply.u_cell, u_seq.u_gate_unit.u_cell
   faults: pass  clock_gate_moved fails on gate_sets

Every timing item of the same run passes. The store's clock pin arrives at
3.207 ns instead of 3.427 ns, an advance of 0.099 ns, and the skew stays
at 0.500 ns. This is how the fault of runs S24 to S27 went unseen.

The older fault run of the check on the release 1.2 slice, a delay cell
put between a tree net and ``u_tile1/clk``, still fails ``skew`` (1.261 ns), ``tile_pin_spread`` and
``sram_advance`` and passes ``gate_sets``, since a delay cell is no gate.

4. Two-grade slice, clock stage (run CG3)
=========================================

Run CG3 reads the clock stage of ``pea_slice_dual``
(``build/pea_slice_dual/clock``, before its timing repair) with the release
1.5 synthesized netlist, which that build copies. The stage moves the input
of the leaf buffer of every PE SRAM and of the store up its own branch.
All 5,379 slice sinks keep their synthesized gates, and the SRAMs stay on
the free tree. The figures are given below against run CG1.

.. table:: Run CG3, clock stage of the two-grade slice against release 1.5 (ns)

   =====================================  ======  ===========  =========  ===========  =========
   Figure                                 Limit   CG1 slow     CG3 slow   CG1 fast     CG3 fast
   =====================================  ======  ===========  =========  ===========  =========
   Gate set differences                   0       0            0          0            0
   Slice insertion                        5.1     3.619        3.694      1.419        1.457
   Skew                                   0.8     0.500        0.655      0.148        0.237
   SRAM clock advance                     0.30    0.126        0.266      0.075        0.127
   Skew inside a tile                     (0.25)  0.166        0.166      0.065        0.065
   Spread of the four tile clock pins     0.15    0.130        0.130      0.037        0.037
   Top registers against the tiles' mean  (0.10)  0.313        0.389      0.073        0.110
   =====================================  ======  ===========  =========  ===========  =========

The latest sinks are now the registers of ``u_memport3`` at 3.694 ns,
0.075 ns later than any sink of release 1.5. Their branch also feeds the
moved leaf buffer of ``u_pemem3``, which adds load to it. The top
registers' share grows from 0.313 to 0.389 ns at slow and now exceeds its
0.10 ns at fast as well (0.110 ns). Every limit still holds.

5. Hold delay cells
===================

``make check-hold-count SLICE_BUILD=pea_slice_row`` (run H3, commit
``ad22027``) counts 1,947 hold delay cells in the final netlist of release
1.5, as in run H2 on release 1.2, since releases 1.3 and 1.4 changed metal
only. They are 104 ``sg13g2_dlygate4sd1_1``, 503 ``sd2`` and 1,340 ``sd3``,
and 1,914 of them sit on SRAM inputs, 17 on tile ports, 3 on scan shift
and 13 on the ``m_axis_tdata`` outputs. The 135 MHz constraints give the
same classes.

Hold is met on release 1.5 at both grades. The flat timing check of the
same commit, run on the release 1.5 slice with each grade's constraints,
gives a worst hold slack of +0.201 ns at slow and +0.066 ns at fast at
both grades. The grades differ only in the period and in bounds of one
period, which no hold check reads.

6. Weak points
==============

* Sinks are compared by instance name. A tree edit that renames a
  register or SRAM fails the check as a missing sink, which is safe but
  needs a pair in ``sink_pairs``.
* The one pair in ``sink_pairs`` names the spare that the metal-only change
  of release 1.3 picked. If that change is rebuilt onto another spare, the
  check fails until the pair is updated.
* The check follows a clock through single nets only. A clock inside a
  part-select of a bus would not be followed. The netlists here have none.
* The gate set says nothing about the gate's enable or the polarity of the
  clock. An inverter added on a branch passes the check.
