.. ===========================================================================
.. grade_135.rst
.. Release 1.5 timed at 7.4 ns, by class
.. ===========================================================================

============================================
Runs GT1, GT2 and GP1: release 1.5 at 7.4 ns
============================================

1. Runs
=======

The released layouts were timed at the 135 MHz grade before any change:
the tile T5 and the release 1.4 slice with the release 1.5 abstract (build
``pea_slice_row``), rebuilt from an empty build folder at commit
``abf789a``. The grade's constraints differ from the 125 MHz files only in
the ``clk`` period and in the two bounds of one period (specification,
section on speed grades). The runs are listed below.

.. table:: Runs on release 1.5 at 7.4 ns

   ====  ============================================================  ========  =====================================
   Run   Command                                                       Commit    Result
   ====  ============================================================  ========  =====================================
   GT1   ``signoff run signoff/pea_tile_135.toml --only timing``       6b03c5d   setup +1.117 ns, hold +0.101 ns, pass
   GT2   ``signoff run signoff/pea_slice_135.toml -D                   6b03c5d   setup -0.096 ns, hold +0.064 ns, fail
         layout=pea_slice_row --only timing``
   GP1   ``make dual-paths DUAL_PATHS_FROM=build/pea_slice_row``       6b03c5d   setup paths by class, see below
         at margins 0, 0.1 and 3 ns
   ====  ============================================================  ========  =====================================

GT1 and GT2 ran with their own ``--out`` folders
(``build/signoff/r15_tile135_timing`` and ``r15_slice135_timing``). The tile
passes every timing item at 7.4 ns, so it keeps layout T5. GT2 fails one
item:

.. code-block:: text

   setup/func/slow_1p08V_125C  -0.095542 ns (at least 0),
     u_pemem1.u_macro/A_DOUT[24] to u_memport0.east_rdata[24]$_DFF_P_/D;
     108 of 12868 endpoints miss, by 5.025 ns in all

Hold (+0.064 ns at fast), the typical and fast corners, scan shift,
recovery and removal all pass at 7.4 ns.

2. Failing endpoints by class
=============================

GP1 (``flow/grade_paths.tcl``) times the same database at the slow corner in
one session, with ``scan_en`` and ``test_mode`` held at 0 as sign-off holds
them, and sorts every setup endpoint by its path's start and end. Its
extraction reads the worst path 0.024 ns worse than sign-off (-0.119 against
-0.096 ns), so it counts a few more failing endpoints (116 against 108).
The classes follow.

.. table:: Setup endpoints of release 1.5 at 7.4 ns (run GP1, slow corner)

   =====================================  ==========  ============  ============  ==========
   Class                                  Below 0 ns  Below 0.1 ns  Worst (ns)    Total (ns)
   =====================================  ==========  ============  ============  ==========
   PE SRAM reads                          107           238          -0.119        -5.861
   Store read and instruction register    9             18           -0.041        -0.196
   Staging SRAM reads                     0             0            +0.971        0
   SRAM inputs                            0             0            more than 3   0
   Tile ports                             0             0            +0.928        0
   Rest                                   0             0            +0.352        0
   =====================================  ==========  ============  ============  ==========

By PE SRAM the worst reads are ``u_pemem1`` -0.119, ``u_pemem0`` -0.098,
``u_pemem6`` -0.044, ``u_pemem7`` -0.038, ``u_pemem5`` -0.034 and
``u_pemem2`` +0.038 ns; ``u_pemem3`` and ``u_pemem4`` have more than
0.1 ns. The store and its instruction register form one class, because the
register's clock trades one path for the other: the store's read into
``ir`` misses by up to 0.041 ns, and the register's path into issue
(``u_store.ir[34]`` to the enable of ``u_spctl.u_gate_pipe``) by 0.003 ns.

3. Worst path of each failing class
===================================

The worst PE SRAM read is given term by term below (GP1, slow corner, late
and early clocks derated by 5%).

.. table:: ``u_pemem1.u_macro/A_DOUT[24]`` to ``u_memport0.east_rdata[24]``

   ===========================================================  =========
   Term                                                         ns
   ===========================================================  =========
   SRAM clock pin, late (``u_tilegate0``, then 9 buffers)        3.247
   ``A_CLK`` to ``A_DOUT[24]``                                    6.821
   ``rebuffer5605`` (``sg13g2_buf_4``) and wires                  0.186
   Capture clock at the register, early, less 7.4 ns              3.079
   Reconvergence credit (common path to                          0.201
   ``clkbuf_3_0_0__01970_``, 2.110 ns)
   Setup of ``sg13g2_sdfrbpq_1``                                  0.316
   Uncertainty                                                    0.230
   Slack                                                          -0.119
   ===========================================================  =========

The SRAM's clock leaves the common path at ``clkbuf_3_0_0__01970_`` and
passes six more buffers (2.110 to 3.247 ns), while the capture register
passes three buffers, its read gate ``u_memport0.u_gate_east_read`` and
three more. The SRAM pin arrives 0.059 ns before the tiles' mean flop
arrival (3.306 ns), so it uses 0.06 ns of the 0.30 ns that the skew budget
gives the SRAM advance.

The store's worst read, ``u_store.u_sram.u_macro/A_DOUT[50]`` to
``u_store.ir[50]``, has the SRAM clock at 3.427 ns (0.121 ns after the
tiles' mean), 6.843 ns of access, 0.163 ns through ``max_cap5380``, the
capture clock through ``u_store.u_gate_ir`` at 3.270 ns early, a credit of
0.277 ns (common path to ``clkbuf_leaf_10_clk``, 2.903 ns), 0.323 ns of
setup and the uncertainty: -0.041 ns. The register's path into issue
starts at 3.614 ns (late, through ``u_store.u_gate_ir``), takes 0.844 ns to
``Q`` and 5.310 ns of logic, and meets the gate's clock at 2.682 ns early
with a credit of 0.157 ns and 0.244 ns of setup: -0.003 ns.

4. Fixes and their cost
=======================

No multicycle or false path is set on an SRAM read. Each fix below was
estimated from GP1 before any change; the last column names what the
closure record gives for it.

.. list-table:: Fixes considered for the 7.4 ns grade
   :header-rows: 1
   :widths: 30 18 42 10

   * - Fix
     - Estimated gain
     - Cost
     - Taken
   * - Each PE SRAM and the store skip one buffer of their own branch, below
       the point where the capture register's clock leaves it
     - 0.17 to 0.21 ns a read, no credit lost
     - SRAM inputs lose the same setup (they keep more than 3 ns). The SRAM
       advance grows to at most 0.27 of its 0.30 ns share, the total skew to
       about 0.63 of 0.8 ns. SRAM input hold gains the same, so no delay cell
       is needed there, and the 1,914 in place stay.
     - yes
   * - The SRAM clock taken from higher up the tree, above the common point
     - up to 0.4 ns, less the credit lost
     - 0.05 ns of credit lost a level at the 5% derate, and the advance share
       would be exceeded
     - no
   * - Capture registers clocked later (a delay buffer after the read gates)
     - 0.1 to 0.2 ns
     - the read data's paths into the tiles (tile ports keep +0.928 ns), the
       top registers' skew share (0.313 of 0.10 ns in release 1.5) and the
       total skew
     - no
   * - Shorter path from ``A_DOUT`` to its register (sizing, buffering)
     - up to 0.1 ns
     - cell area only. Timing repair at 7.4 ns does it where the path needs it.
     - with the first fix
   * - ``ir`` clocked later
     - store read +0.04 ns
     - the issue path loses the same (-0.003 ns at 7.4 ns)
     - no

The first fix keeps each SRAM behind the same clock gates, since its pin
stays on its own branch. Its gain is net of credit, because the branch
point from the capture register does not move. The closure of the grade is
recorded in the record of the two-grade slice.

5. Not covered
==============

GP1 counts setup endpoints only; hold at 7.4 ns is GT2's. The tile was not
sorted by class, since it passes by 1.117 ns.
