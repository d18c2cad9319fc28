.. ===========================================================================
.. power_breakdown.rst
.. Run B1: the slice top's power broken down, release 1.0
.. ===========================================================================

==================================================
Run B1: the slice top's own power, release 1.0
==================================================

1. Run
======

The power check of release 1.0 gives the slice 2.383 mW idle against
31.097 mW at full load (7.66%). Of the idle power, 2.357 mW is drawn by the
top's own cells, 19.27% of their 12.228 mW at full load, while each tile
draws 0.007 mW because its root gate stops it.

Run B1 breaks the top's power down with ``make power-breakdown``
(``checks/power_breakdown.py``), on the build of runs F11 and F12 (commit
``f67a7e6``; final slice database with the content sum ``9810e054``, which
release 1.0 hands over). It repeats the flat analysis of the power check
(final netlists with their parasitics, typical corner, the workload and
idle windows of the power check) and writes every top cell's power. The
script sorts each top cell into a part: the buffers and inverters of the
free clock tree by the sinks that lie behind them, the clock gates, the
gated trees, the flops with and without a gate, the data cells and the
physical cells. A buffer's figure includes the switching of the net that it
drives, so the clock pins of the gates, SRAMs and flops are charged to the
buffer in front of them. The parts add up to the figures of the power check.

The messages of commits ``54fbd3e`` and ``46cde77`` call this run P1; it
was renamed B1 because the flow document already names a layout run P1.

The report is ``build/checks/power_breakdown.rpt``. Its idle part is copied
below (power in mW).

2. Idle
=======

::

   run idle: standard cells 2.357 mW
   part                                                                cells  internal switching   leakage  total mW  share
   clk tree, branch to leaf gates                                         56     0.321     0.287    0.0000     0.608  25.8%
   clk tree, shared trunk (ungated flops, leaf gates, SRAM clock pins)     32     0.208     0.258    0.0000     0.466  19.8%
   clk tree, shared trunk (ungated flops, leaf gates, SRAM clock pins, tile root gates)     17     0.176     0.174    0.0000     0.349  14.8%
   clock gates, leaf                                                     148     0.245     0.000    0.0001     0.245  10.4%
   clk tree, shared trunk (ungated flops, leaf gates)                     11     0.082     0.102    0.0000     0.184   7.8%
   clk tree, branch to ungated flops                                      22     0.075     0.084    0.0000     0.159   6.8%
   flops, ungated                                                         50     0.119     0.000    0.0000     0.119   5.0%
   clk tree, shared trunk (ungated flops, SRAM clock pins)                 3     0.023     0.033    0.0000     0.056   2.4%
   clk tree, branch to tile root gates                                     3     0.027     0.014    0.0000     0.041   1.7%
   clk tree, shared trunk (leaf gates, SRAM clock pins)                    1     0.010     0.025    0.0000     0.035   1.5%
   pclk tree, branch to ungated flops                                      7     0.022     0.008    0.0000     0.030   1.3%
   clk tree, branch to SRAM clock pins                                     7     0.019     0.006    0.0000     0.025   1.1%
   pclk tree, shared trunk (ungated flops, leaf gates)                     3     0.012     0.009    0.0000     0.021   0.9%
   clock gates, tile root                                                  4     0.008     0.000    0.0000     0.008   0.3%
   pclk tree, branch to leaf gates                                         1     0.004     0.001    0.0000     0.005   0.2%
   SRAM macros (not standard cells)                                       13     0.000     0.000    0.0040     0.004   0.0%
   flops, gated                                                         5156     0.000     0.000    0.0037     0.004   0.2%
   data cells                                                          11531     0.000     0.000    0.0020     0.002   0.1%
   gated tree behind leaf gates                                         1594     0.000     0.000    0.0006     0.001   0.0%
   tie, fill, decap and antenna cells                                 112018     0.000     0.000    0.0001     0.000   0.0%
   gated tree behind tile root gates                                     132     0.000     0.000    0.0000     0.000   0.0%
   

At full load the same top draws 12.228 mW: 5.156 in the 5,156 gated flops,
1.791 in the trees behind the leaf gates, 1.107 in the trees behind the
tile root gates, 1.612 in data cells, 0.429 in the leaf gates and 1.923 in
the free clock tree, the same as idle.

3. Where the clock runs while the array waits
=============================================

The free ``clk`` tree is 1.923 mW of the 2.357 mW, 82% of the top's idle
power, and its largest parts are the branches and trunks that end at the
leaf gates of the top's units. The leaf gates themselves draw 0.245 mW, all
internal power of gates whose clock pin toggles. The 50 ungated flops (the
reset distribution, the root gate enables and their busy pipelines, the
start and done registers, the APB crossing) draw 0.119 mW, the ``pclk``
tree 0.056 mW, and the data cells only leakage.

The leaf gates on the free tree, by unit, are listed below, with the
tightest clock gating margin of the unit's enables at the slow corner on
the final layout of release 1.0 (the stage report ``gating.rpt``).

.. table:: Leaf gates on the free clock tree, release 1.0

   =========  =====  ==========================================================
   Unit       Gates  Enables and their tightest margin at slow
   =========  =====  ==========================================================
   u_ctin     42     accept 0.676 ns and beat 0.870 ns (from s_axis_tlast and
                     s_axis_tvalid); the other 40 (banks, writer, staging pins,
                     drain, column) from the unit's registers, 3.0 ns or more
   u_ctout    44     bank 1.965, emit 1.522 and data 1.867 ns (from
                     m_axis_tready); the other 41 from registers, 3.0 ns or
                     more
   u_seq      28     loop, count and call gates of the stacks 0.845 to
                     2.765 ns (from the instruction register and the
                     shift-plane control); the other 16, 3.0 ns or more
   u_bcast*   8      element gates 1.286 ns and more (from the shift-plane
                     command)
   u_spctl    4      1.498 ns and more
   u_store    3      2.456 ns and more
   u_apb      1      on ``clk``; two more on ``pclk``
   =========  =====  ==========================================================

The memory ports' 16 leaf gates and the eight PE-memory SRAMs already sit
behind the tile root gates. The five staging and microcode SRAMs are on the
free tree, and their branch draws 0.025 mW of the 1.923 mW.

4. Decision
===========

The idle power is nearly all clock tree that runs to gates which stay
closed. The largest share goes to the branches towards the leaf gates of
three units, the input and output corner-turns and the sequencer, which
hold 114 of the 130 leaf gates on the free ``clk`` tree. A gate above each
of these groups of leaf gates stops those branches while the unit waits.
Its enable is the OR of the enables of the leaf gates below it, so no leaf
gate loses an edge and no cycle is added. Only leaf gates whose enables
come from the unit's registers go below it, because the unit gate's clock
arrives earlier than the leaf gates' by the gate and the branch between
them. The gates whose enables take a stream port or the late decode of the
instruction register stay on the free tree.

SRAM clocks stopped while the macro is idle save at most the 0.025 mW of
their branch, and the macros' own idle power is already zero, so they were
not taken. A gate on the whole top near the clock entry would leave its
enable a fraction of the cycle and cannot cover the ports' same-cycle
accepts. Fewer or smaller buffers on the free tree would leave the branches
to 130 gates running.

5. Run B2: unit gates
=====================

Run B2 built both levels from an empty build folder with the unit gates of
commit ``46cde77`` (layout scripts unchanged; final slice database
``e39b54a7``, tile unchanged, ``edb75ee4``) and ran the power check and the
breakdown on the final netlists. The idea was judged on the routed layout
rather than after clock tree synthesis, because the power check needs the
final netlists with their parasitics and the slice is laid out from RTL to
GDS in about three minutes. Its idle part is copied below (power in mW).

::

   run idle: standard cells 1.520 mW
   part                                                                cells  internal switching   leakage  total mW  share
   clk tree, shared trunk (ungated flops, leaf gates, SRAM clock pins, tile root gates, unit gates)      7     0.075     0.191    0.0000     0.266  17.5%
   clk tree, shared trunk (ungated flops, leaf gates, SRAM clock pins)     11     0.067     0.157    0.0000     0.224  14.7%
   clk tree, branch to leaf gates                                         35     0.126     0.097    0.0000     0.223  14.6%
   clk tree, shared trunk (ungated flops, leaf gates, SRAM clock pins, unit gates)      8     0.057     0.143    0.0000     0.200  13.2%
   clk tree, branch to ungated flops                                      28     0.083     0.084    0.0000     0.167  11.0%
   flops, ungated                                                         50     0.119     0.000    0.0000     0.119   7.8%
   clock gates, leaf                                                     148     0.063     0.000    0.0001     0.063   4.1%
   clk tree, shared trunk (ungated flops, SRAM clock pins)                 4     0.012     0.044    0.0000     0.056   3.7%
   clk tree, shared trunk (ungated flops, leaf gates)                      4     0.023     0.032    0.0000     0.056   3.7%
   clk tree, branch to SRAM clock pins                                     5     0.021     0.005    0.0000     0.026   1.7%
   pclk tree, branch to ungated flops                                      6     0.014     0.010    0.0000     0.023   1.5%
   clk tree, shared trunk (leaf gates, unit gates)                         3     0.010     0.014    0.0000     0.023   1.5%
   pclk tree, shared trunk (ungated flops, leaf gates)                     2     0.011     0.011    0.0000     0.022   1.5%
   clk tree, shared trunk (leaf gates, tile root gates, unit gates)        1     0.009     0.008    0.0000     0.017   1.1%
   clk tree, branch to tile root gates                                     1     0.009     0.001    0.0000     0.010   0.7%
   clock gates, tile root                                                  4     0.007     0.000    0.0000     0.007   0.5%
   clock gates, unit                                                       3     0.006     0.000    0.0000     0.006   0.4%
   clk tree, branch to unit gates                                          1     0.004     0.001    0.0000     0.005   0.4%
   SRAM macros (not standard cells)                                       13     0.000     0.000    0.0040     0.004   0.0%
   flops, gated                                                         5156     0.000     0.000    0.0036     0.004   0.2%
   data cells                                                          11581     0.000     0.000    0.0021     0.002   0.1%
   gated tree behind leaf gates                                         1325     0.000     0.000    0.0005     0.001   0.0%
   tie, fill, decap and antenna cells                                 111831     0.000     0.000    0.0001     0.000   0.0%
   gated tree behind tile root gates                                     118     0.000     0.000    0.0000     0.000   0.0%
   gated tree behind unit gates                                           52     0.000     0.000    0.0000     0.000   0.0%
   

.. table:: Run B2 against run B1, typical corner

   ==================================  =================  =================
   Figure                              B1 (release 1.0)   B2 (unit gates)
   ==================================  =================  =================
   Top's own cells, idle               2.357 mW           1.520 mW
   Top's own cells, full load          12.228 mW          12.118 mW
   Top's own cells, idle share         19.27%             12.55%
   Slice as a whole, idle              2.383 mW           1.547 mW
   Slice as a whole, full load         31.097 mW          30.983 mW
   Free ``clk`` tree, idle             1.923 mW           1.273 mW
   Leaf gates, idle                    0.245 mW           0.063 mW
   Leaf gates on the free ``clk``      130                33, and 3 unit
   tree                                                   gates
   ==================================  =================  =================

The free tree lost 0.65 mW and the leaf gates 0.18 mW. At full load the top
draws 0.11 mW less, because the branches to the leaf gates below the unit
gates now run only in the cycles that need them.

The clock gating check of each unit gate's enable has 2.653 ns (output
corner-turn), 2.819 ns (input corner-turn) and 3.478 ns (sequencer) of
margin at the slow corner in the last stage report of run B2
(``gating.rpt``). The input corner-turn's accept gate, which stays on the
free tree, fell from 0.676 to 0.221 ns: the stream's input delay counts from
the registers' mean clock arrival, which the deeper tree moved later, while
the gate's own clock did not move with it.

6. What limits the figure
=========================

Of the 1.520 mW that remain, 1.273 mW is the free ``clk`` tree. Its largest
parts are the shared trunks (0.85 mW), which cross the 6.3 mm die to the
four tile root gates, the five staging and microcode SRAMs, the three unit
gates, the 33 leaf gates left on the free tree and the 36 ungated ``clk``
flops, and which the tree builder lengthens to balance them against the
deepest gated branches. The branch to those 33 leaf gates draws 0.223 mW
and the branch to the ungated flops 0.167 mW, with 0.119 mW in the ungated
flops themselves and 0.045 mW in the ``pclk`` tree.

Each of the remaining sinks needs the clock in an idle cycle or has an
enable that a gate higher in the tree could not meet in time:

* The accept and beat gates of the input corner-turn and the bank, emit
  and data gates of the output corner-turn take the stream ports in the
  same cycle (margin 0.22 to 1.03 ns at slow in run B2).
* The 12 loop, count and call stack gates decode the instruction register
  late in the cycle (margin from 0.85 ns at slow in release 1.0).
* The broadcast, shift-plane control and store gates (15) sit at the four
  tiles and in the north band; a gate above them saves a few branches only.
* The ungated flops are the reset distribution and synchronizers, the root
  gate enables with their busy pipelines, the start, done and global-OR
  registers and the APB crossing, which sample in every cycle.
