.. ===========================================================================
.. clock_gates.rst
.. Runs CG1 to CG5: clock gate sets, skew shares, hold cells
.. ===========================================================================

=====================================================================
Runs CG1 to CG5: clock gate sets, skew budget shares and hold cells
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
pins again, and the check holds that layout to the synthesized gates.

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
up to 0.313 ns after the tiles' mean of 3.306 ns. Slice insertion is
3.619 ns and tile insertion 1.535 to 1.538 ns at slow.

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
at 0.500 ns. The SPEF of release 1.5 has no wire to the moved pin, so
these arrivals are estimates, but a real move of this kind is as small.
This is how the fault of runs S24 to S27 went unseen.

The older fault run of the check on the release 1.2 slice, a delay cell
put between a tree net and ``u_tile1/clk``, still fails ``skew``
(1.261 ns), ``tile_pin_spread`` and ``sram_advance`` and passes
``gate_sets``, since a delay cell is no gate.

4. Two-grade slice (runs CG3 to CG5)
====================================

The two-grade slice ``pea_slice_dual`` is made in two stages on the routed
release 1.5 slice. The clock stage moves the input of the leaf buffer of
every PE SRAM and of the store one level up its own branch, and the repair
stage then repairs timing on the extracted wires. Its synthesized netlist
is a copy of release 1.5's.

Run CG3 points the check at the clock stage alone
(``build/pea_slice_dual/clock``) with the settings ``slice_netlist``,
``slice_spef`` and ``slice_synth``, at 125 MHz and commit ``4819c75``.
Run CG4 reads the final files with ``make check-clock
SLICE_BUILD=pea_slice_dual``, at 125 MHz and with ``GRADE=135``, at commit
``842dc40``, and both grades again give the same figures. All 5,379 slice
sinks keep their synthesized gates at both stages, and the SRAMs stay on
the free tree. The figures are given below against run CG1. A budget in
parentheses is a share that is reported only.

.. table:: Runs CG3 and CG4, two-grade slice against release 1.5 (ns)

   =====================================  ======  =====  =====  =====  =====  =====  =====
   Figure                                 Limit   CG1    CG3    CG4    CG1    CG3    CG4
                                                  slow   slow   slow   fast   fast   fast
   =====================================  ======  =====  =====  =====  =====  =====  =====
   Gate set differences                   0       0      0      0      0      0      0
   Slice insertion                        5.1     3.619  3.694  3.666  1.419  1.457  1.437
   Skew                                   0.8     0.500  0.655  0.629  0.148  0.237  0.220
   SRAM clock advance                     0.30    0.126  0.266  0.270  0.075  0.127  0.130
   Skew inside a tile                     (0.25)  0.166  0.166  0.166  0.065  0.065  0.065
   Spread of the four tile clock pins     0.15    0.130  0.130  0.130  0.037  0.037  0.037
   Top registers against the tiles' mean  (0.10)  0.313  0.389  0.360  0.073  0.110  0.090
   =====================================  ======  =====  =====  =====  =====  =====  =====

Every limit holds on the final layout. The largest advance is 0.270 ns at
``u_pemem1``, 0.030 ns inside the share, and the eight PE SRAMs lead the
tiles' mean by 0.181 to 0.270 ns at slow. The store leads by 0.079 ns.
After the clock stage the registers of ``u_memport3`` were the latest sinks
at 3.694 ns, because their branch also feeds the moved leaf buffer of
``u_pemem3``. After repair the latest are ``tile_rst_n[1]`` and
``u_seq.start_sample`` at 3.666 ns, 0.047 ns later than in release 1.5, so
the top registers' share grows from 0.313 to 0.360 ns at slow. It stays
inside its share at fast.

Run CG5 is the fault case of section 3 on the final two-grade netlist
(``make check-faults-clock-gates SLICE_BUILD=pea_slice_dual``). The store's
clock pin sits on the same leaf net ``clknet_leaf_32_clk`` as in release
1.5, and the check fails ``gate_sets`` in the same way. ::

   clock_tree: FAIL  gate_sets                1 of 5379 sinks behind other clock gates or missing, 155 gates on clk, pclk
   faults: pass  clock_gate_moved fails on gate_sets

5. Hold delay cells (runs H3 and H4)
====================================

``make check-hold-count`` counts the cells named ``hold*`` in the final
netlist of a slice build and classes the delay cells among them by path, at
the fast and the slow corner, with each grade's constraints. Run H3 is
release 1.5 at commit ``ad22027`` and run H4 the two-grade slice at commit
``842dc40``. Both corners and grades give the same classes. The counts are
given below.

.. table:: Runs H3 and H4, hold cells of the slice top

   ===============================  ===========  ===========
   Cells                            H3 (1.5)     H4 (dual)
   ===============================  ===========  ===========
   Delay cells                      1,947        1,947
   ``sg13g2_dlygate4sd1_1``         104          101
   ``sg13g2_dlygate4sd2_1``         503          506
   ``sg13g2_dlygate4sd3_1``         1,340        1,340
   On SRAM inputs                   1,914        1,914
   On tile ports                    17           17
   On scan shift                    3            3
   On ``m_axis_tdata``              13           13
   Buffers named ``hold*``          1,070        1,097
   ===============================  ===========  ===========

The count of delay cells stays at release 1.5's 1,947, which is also run
H2's figure for release 1.2, since releases 1.3 and 1.4 changed metal only.
The repair stage of the two-grade slice inserted no delay cell. It sized
three delay cells (``hold9378`` to ``hold9380``, on paths to ``scan_out``)
from ``sd1`` up to ``sd2`` and added 27 ``sg13g2_buf_1`` cells
(``hold9723`` to ``hold9749``). Traced forward through buffers, 14 of these
end at scan data pins, 4 at ``scan_out`` and 3 at ``mesh_e_out`` ports, 3
at register data pins and 3 at staging SRAM inputs (one ``A_MEN``, two
``A_DIN``). The register ends are mostly in the sequencer, the store and
the memory ports. The repair ran on the extraction of the edited tree, and
this record does not trace each cell to a clock arrival that moved. The
earlier SRAM clocks would need fewer delay cells on the SRAM inputs, but
the stage removes none, so that class keeps its 1,914 cells.

Hold is met at slow and fast at both grades. The flat timing check, run
with each grade's constraints on the final files of release 1.5 (commit
``ad22027``) and of the two-grade slice (commit ``842dc40``), gives the
worst hold slacks below.

.. table:: Worst hold slack of the flat slice (ns)

   ======  ==========  ==========  ==========  ==========
   Corner  1.5, 125    1.5, 135    dual, 125   dual, 135
   ======  ==========  ==========  ==========  ==========
   slow    +0.201      +0.201      +0.214      +0.214
   fast    +0.066      +0.066      +0.066      +0.066
   ======  ==========  ==========  ==========  ==========

Hold does not depend on the grade, because the two grades differ only in
the period and in bounds of one period. The same runs give a worst setup
slack at slow of +0.654 ns at 125 MHz and +0.054 ns at 135 MHz on the
two-grade slice, against +0.481 and -0.119 ns on release 1.5.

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
* The netlists are read as flat gate-level text. A netlist with hierarchy
  or another statement form stops the check with status 2 rather than
  being compared.
* The top registers' share of 0.10 ns is exceeded at slow on both layouts
  (0.313 and 0.360 ns). It is reported and not failed, because the total
  skew holds.
* The hold count takes cells by the repair's name ``hold*``. A delay cell
  that another step inserted or sized under another name is not counted,
  and the 27 new hold buffers are counted apart from the delay cells.
