.. ===========================================================================
.. dual_layout.rst
.. Two-grade slice layout, runs D1 to D4
.. ===========================================================================

=========================================
Runs D1 to D4: the two-grade slice layout
=========================================

1. Cause and fix
================

Release 1.5 misses 7.4 ns only on SRAM reads (record of runs GT1, GT2 and
GP1): 107 PE SRAM reads by up to 0.119 ns and the store's read into the
instruction register by up to 0.041 ns, in the flow's own timing. Each SRAM
clock pin arrives on a branch of its own that leaves the capture register's
branch several buffers above the pin, and the tree builder balanced the pin
to the tiles' mean flop arrival. One buffer less on that branch moves the
pin 0.17 to 0.21 ns earlier, with no loss of reconvergence credit, and the
SRAM's inputs have more than 3 ns of setup to give.

The new layout is a stage on the routed release 1.5 slice
(``eco/dual.mk``, build folder ``build/pea_slice_dual``), not a new run. The
stage keeps every cell of release 1.5 where it stands, so the outline, the
signal pins and their order, the supply pins and grid of release 1.4 and
the abstract's ``SYMMETRY`` stay as they are, and only the edited nets are
routed again. A new run would place and route 23,763 cells again for a
change of a few dozen.

The stage has two steps.

#. ``eco/dual_clock.tcl``: the leaf buffer of each PE SRAM and of the store
   takes its input from the net above its parent buffer. A buf_1 or buf_2
   that now drives that net is made a buf_8. On extracted wires, a pin
   that lands more than 0.27 ns ahead of the tiles' mean (3.306 ns) gets a
   smaller leaf buffer, and one that lands less than 0.20 ns ahead a larger
   one, a step a round. A pin still too early behind a buf_1 leaf turns its
   driver back into a buf_4.
#. ``eco/dual_repair.tcl``: timing repair at 7.4 ns with 0.1 ns of setup
   margin and the flow's hold margin, then incremental global and detailed
   routing of the touched nets, fill and extraction.

The stage times the 135 MHz constraints only, since each of their bounds is
at least as tight as at 125 MHz. It takes about 30 s on four threads.

2. Runs
=======

The runs below led to the layout. D1 ran on an earlier machine from a
version of the stage that was not committed, and its build is lost. Its
figures are those of its log.

.. table:: Layout runs of the two-grade slice

   ===  =====================================================  =============  =============  ============
   Run  Clock edit                                             Flow WNS 7.4   Sign-off 7.4   Commit
   ===  =====================================================  =============  =============  ============
   D1   leaf buffer input moved several levels up, chosen      -0.196         --             --
        by estimated arrival
   D2   one buffer skipped, leaf sizes from arrivals           -0.171 (clock  --             --
        measured after other moves                             stage)
   D3   as D2, drivers made buf_8, leaf sizes on extracted     +0.054         +0.030         --
        wires, repair margin 0.05 ns
   D4   as D3, repair margin 0.1 ns                            +0.073         +0.049         6b03c5d
   ===  =====================================================  =============  =============  ============

D1 put a long new wire from a net high in the tree onto each leaf buffer.
After extraction several pins came later than before (``u_pemem7`` at
3.431 ns, ``u_pemem0`` at 3.344 ns), because the estimate left out the new
wire and its load on the upper driver. D2 measured each SRAM's arrival
after the moves of the SRAMs before it, so its readings mixed unrouted
loads. Its skipped buffers were driven by buf_2 cells that could not carry
the new load, and ``u_pemem6`` and ``u_pemem7`` came 0.12 and 0.09 ns later.
D3 and D4 measure every pin before any edit and after each routed round.

The SRAM clock pins of D4 are listed below (stage report
``build/pea_slice_dual/clock/sram_clock.rpt``, slow corner).

.. table:: SRAM clock pins of run D4

   ==========================  ========  ========  ========  =============  ==========================
   SRAM                        Before    After     Advance   Leaf buffer    Skipped buffer
   ==========================  ========  ========  ========  =============  ==========================
   ``u_pemem0``                3.280     3.063     0.243     sg13g2_buf_4   ``clkbuf_7_0__f__01970_``
   ``u_pemem1``                3.247     3.036     0.270     sg13g2_buf_4   ``clkbuf_7_0__f__01970_``
   ``u_pemem2``                3.237     3.051     0.255     sg13g2_buf_2   ``clkbuf_8_0__f__01962_``
   ``u_pemem3``                3.180     3.040     0.266     sg13g2_buf_4   ``clkbuf_8_2__f__01962_``
   ``u_pemem4``                3.208     3.124     0.182     sg13g2_buf_8   ``clkbuf_8_0__f__01957_``
   ``u_pemem5``                3.203     3.124     0.182     sg13g2_buf_8   ``clkbuf_8_0__f__01957_``
   ``u_pemem6``                3.247     3.099     0.207     sg13g2_buf_2   ``clkbuf_7_0__f__01956_``
   ``u_pemem7``                3.289     3.094     0.212     sg13g2_buf_8   ``clkbuf_7_0__f__01956_``
   ``u_store.u_sram``          3.427     3.226     0.080     sg13g2_buf_8   ``clkbuf_15_5__f_clk``
   ==========================  ========  ========  ========  =============  ==========================

``u_pemem4`` and ``u_pemem5`` share their upper driver. As a buf_8 it put
them 0.30 and 0.32 ns ahead even behind buf_1 leaves, so it stays a buf_4
and they gain 0.08 ns only. Their reads have the least slack of D4.

3. Before and after
===================

The table gives the setup paths by class at 7.4 ns before (run GP1) and on
D4, from ``make dual-paths`` at the slow corner.

.. table:: Worst setup slack by class at 7.4 ns, flow timing (ns)

   =====================================  ============  ========
   Class                                  Release 1.5   D4
   =====================================  ============  ========
   PE SRAM reads                          -0.119        +0.073
   Store read and instruction register    -0.041        +0.097
   Staging SRAM reads                     +0.971        +0.971
   SRAM inputs                            above 3       above 3
   Tile ports                             +0.928        +0.927
   Rest                                   +0.352        +0.365
   =====================================  ============  ========

By PE SRAM the worst reads of D4 are ``u_pemem5`` +0.073, ``u_pemem1``
+0.092, ``u_pemem6`` +0.104 and ``u_pemem0`` +0.131 ns. Sign-off timed D4
as follows (``--only timing`` with its own ``--out``, commit ``6b03c5d``).

.. table:: Sign-off timing of run D4

   ====  =========================================  ============  ==========  ===========
   Run   Configuration                              Setup (ns)    Hold (ns)   Frozen
   ====  =========================================  ============  ==========  ===========
   GT3   ``pea_slice_135`` (7.4 ns)                 +0.049        +0.064      pass
   GT4   ``pea_slice_dual`` (8 ns)                  +0.650        +0.064      --
   ====  =========================================  ============  ==========  ===========

The worst path of GT3 is the read of ``u_pemem5`` into
``u_memport2.east_rdata[62]``. The frozen check of GT3 counts 27 cells
added, 14 resized, 9 moved and 109 nets routed again, and finds the
outline, ports, pins, pin order and logic kept and no change on TopVia1 to
TopMetal2. The recorded sign-off runs F42 and F43 at ``e3797ca`` count 27
added, 16 resized, 10 moved and 131 nets routed again on the same layout,
whose hand-off sums are equal, and a rebuild of ``7fddd42`` in release 2.0
gave the same hand-off sums. The stage scripts did not change between
``6b03c5d`` and ``e3797ca``, and the cause of GT3's lower counts was not
found. The README of release 1.6 gave GT3's counts under the names of F42
and F43; F42's and F43's are the ones above. ``make layer-changes-dual`` compares the two GDS files: the
top cell's wires differ on Metal2 to Metal5 (170, 336, 331 and 753 um2 of
changed area) and its Via1 to Via4 cells in number, while its Metal1 and
both top metals are unchanged. The added, resized and moved cells bring
their own layers.

4. Hold and delay cells
=======================

The repair added no hold delay cell, so the count stays at release 1.5's
1,947. It resized three delay cells on paths to ``scan_out`` and added 27
hold buffers (``sg13g2_buf_1``) on scan data pins, output ports and three
staging SRAM inputs, where the repaired paths had left less than the flow's
hold margin (clock gate record, run H4). The PE SRAM inputs gain about
0.2 ns of hold from the earlier clock, and their 1,914 delay cells stay,
since a stage on the routed database removes none.

5. Not covered
==============

The stage reads the tiles' mean as a fixed 3.306 ns, that of release 1.5,
because no edit reaches a tile. The clock tree check measures it on every
build. D1 is not repeatable from the repository.
