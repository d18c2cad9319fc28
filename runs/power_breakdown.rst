.. ===========================================================================
.. power_breakdown.rst
.. Runs B1 to B5: the slice top's power broken down
.. ===========================================================================

==================================================
Runs B1 to B5: the slice top's own power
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

7. Runs B3 and B4: the rise from release 1.1 to 1.2
===================================================

7.1 Runs
--------

The top's own cells idle at 1.581 mW in release 1.2 against 1.520 mW in
release 1.1, and their share of their own full load rose from 12.55% to
13.17% (power check, limit 13.5%). Run B3 repeats the breakdown on the
release 1.1 build (final slice ``e39b54a7``, tile ``edb75ee4``, the build
of run B2), and run B4 on the release 1.2 build of runs F21 and F22 (slice
``b2e15021``, tile ``3a20aad3``).

The target writes into the build folder it is given (``powerscan/`` and
``checks/``), so each build was first copied to a folder of its own with
its final netlists, databases and parasitics, the power check's copies of
them and the activity of that build's power check. The activity was taken
as it was, with make's ``-o``, because the repository's testbench and
constraints are those of release 1.1 while their files are newer than the
activity, which would have made make run both simulations again. Each run
took about 25 s. ::

   $ make power-breakdown BUILD=$B3 -o $B3/powerscan/power/activity/idle.saif \
         -o $B3/powerscan/power/activity/workload.saif
   $ make power-breakdown BUILD=$B4 -o $B4/powerscan/power/activity/idle.saif \
         -o $B4/powerscan/power/activity/workload.saif

``$B3`` and ``$B4`` are the two copies. Both reports add up to the power
check's figures of their build (B3 1.520 and 12.118 mW, B4 1.581 and
12.006 mW), and B3's idle parts equal those of run B2.

For these runs ``checks/power_breakdown.py`` sets apart the spare cells
(``spare*`` off the clock network, with those whose output drives a net
counted as in use), their tie cells, the hold repair's delay cells and
buffers (``hold*``), the other delay cells and the tie cells, which earlier
fell among the data cells and the physical cells. Without this the 67 spare
flops would have counted as ungated flops. The report also sums every
standard cell by unit. The script was seen to fail on an idle table cut
after 40,000 lines (``power-breakdown: 10485 top cells missing``) and on a
table with one number made unreadable (``power-breakdown: unread line``),
both with exit status 1.

7.2 Where the rise lies
-----------------------

The top's idle power by group is given below, from the per-cell tables of
the two runs. The cell counts leave out fill, decap and antenna cells.

.. table:: Idle power of the top's own cells by group, typical corner

   ==============================  ======  ======  =========  =========  =========
   Group                           Cells   Cells   1.1 (mW)   1.2 (mW)   Change
                                   1.1     1.2                           (mW)
   ==============================  ======  ======  =========  =========  =========
   Free ``clk`` tree               108     147     1.2739     1.3268     +0.0529
   Free ``pclk`` tree              8       9       0.0454     0.0529     +0.0075
   Clock gates                     155     155     0.0760     0.0765     +0.0005
   Ungated flops                   50      50      0.1186     0.1185     -0.0001
   Spare cells and their ties      0       1,407   0          0.0002     +0.0002
   Hold repair cells               3,918   3,017   0.0010     0.0008     -0.0002
   Other cells                     16,735  16,783  0.0055     0.0055     0
   Total                                           1.5204     1.5811     +0.0607
   ==============================  ======  ======  =========  =========  =========

The free clock trees carry 0.0604 mW of the 0.0607 mW. Every unit's own
cells idle within 0.001 mW of release 1.1, and the cells at the top level,
which hold the clock trees and the hold repair, rose from 1.384 to
1.444 mW.

The other candidates add almost nothing in idle:

* The 1,072 spare cells leak 0.17 uW and their 335 tie cells 0.02 uW.
  Their clock pins are tied low, so they put no load on the tree.
* The hold repair cells only leak in idle, 1.03 uW in release 1.1 and
  0.77 uW with 901 fewer cells.
* The top's leakage as a whole is 6.6 uW in both releases.
* The 22 rows under the store did not lengthen the clock wires. The wire
  capacitance of the free ``clk`` tree fell by 20% (section 7.3).

7.3 The free clock tree
-----------------------

The free ``clk`` tree of each release is compared below. The wire
capacitance is the sum of the typical SPEF's total capacitance of the nets
that the tree's buffers drive. The insertion and the tree builder's buffer
count (the whole ``clk`` tree with the gated branches) come from the clock
tree check at slow and from the clock stage's log.

.. table:: Free clk tree, release 1.1 against release 1.2

   ==============================================  ===============  ===============
   Figure                                          1.1              1.2
   ==============================================  ===============  ===============
   Buffers (``buf_2``, ``buf_4``, ``buf_8``,       108 (55, 32,     147 (83, 33,
   ``buf_16``)                                     19, 2)           30, 1)
   Buffers that drive a single buffer              39               73
   Deepest sink, buffers from ``clk``              16               19
   Sinks (gates, flops, SRAMs)                     40, 40, 5        40, 40, 5
   Wire capacitance                                3.529 pF         2.810 pF
   Internal power                                  0.496 mW         0.650 mW
   Switching power                                 0.778 mW         0.677 mW
   Total                                           1.274 mW         1.327 mW
   Slice insertion at slow                         4.365 ns         3.617 ns
   Clock buffers made by the tree builder          1,589            1,681
   ==============================================  ===============  ===============

The tree of release 1.2 reaches the same sinks with 39 more buffers and
three more levels, and 34 of the new buffers drive only the next buffer.
Its internal power rose by 0.154 mW with the buffer count, since a buffer
of each size draws the same internal power in both trees (2.4, 4.5 and
9.4 uW for ``buf_2``, ``buf_4`` and ``buf_8``). Its switching power fell by
0.101 mW with 0.72 pF less wire. The branch to the ungated flops grew from
28 to 38 buffers and the trunk shared by the ungated flops and leaf gates
from 4 to 22, while the branch to the leaf gates fell from 35 to 24. The
``pclk`` tree gained one buffer and was sized up (three ``buf_2`` became two
``buf_4``, and ``buf_8`` went from four to six), which adds 0.0075 mW.
The clock stage's netlist of each build holds the same free-tree buffers,
of the same sizes, as its final netlist, so the later repairs added none.

The cause of the rise is therefore the clock tree that the tree builder
made on the release 1.2 placement. It is shorter in delay and wire but has
more stages, and a clock buffer's internal power, drawn in every cycle,
outweighs the wire that it saves. The tree settings are those of
release 1.1. The SRAM clock move after the tree, new in release 1.2, moved
no pin in the release layout, so the tree differs through the placement
alone (spare modules, padding of the sequencer and store, four more rows
under the store and a taller die).

The share rose by 0.62 points. Of these, 0.50 come from the idle rise
(1.581 mW against release 1.1's full load gives 13.05%) and 0.12 from the
lower full load, which fell by 0.112 mW. At full load the hold
repair cells draw 0.125 mW less (0.367 to 0.242 mW) and the trees behind
the leaf gates 0.144 mW less, while the free trees draw 0.060 mW more and
the trees behind the tile root gates 0.069 mW more.

.. table:: Runs B3 and B4, typical corner

   ==================================  ==================  ==================
   Figure                              B3 (release 1.1)    B4 (release 1.2)
   ==================================  ==================  ==================
   Top's own cells, idle               1.520 mW            1.581 mW
   Top's own cells, full load          12.118 mW           12.006 mW
   Top's own cells, idle share         12.55%              13.17%
   Free ``clk`` and ``pclk`` trees,    1.319 mW            1.380 mW
   idle
   Spare cells, idle                   none                0.0002 mW
   Hold repair cells, full load        0.367 mW            0.242 mW
   ==================================  ==================  ==================

7.4 Not checked
---------------

No layout was run again, so the extra stages were not traced to one of the
placement changes. Whether the tree builder added them to balance the
nearer sinks against the tile root gates (the top registers now lie
0.312 ns from the tiles' mean, against 0.460 ns) is not shown. The
breakdown counts a free buffer's power, the switching of the net it drives
included, but does not split that switching into wire and pin load. Run B5
(section 8) was made after the changed slice's metal-only stage had run.

8. Run B5: release 1.3
======================

Run B5 takes the changed slice of release 1.3, the metal-only stage on the
release 1.2 slice (final slice ``3dc87bf3``, simulated netlist
``e334f27d``), with the release 1.2 tile and the patched testbench. The
power check's own run of the changed slice had been made on an earlier
output of the stage, so the build was copied to a folder of its own
(``$B5``) and both simulations were run again there, on the patched copy
of the sources. The two targets took 3 min 25 s together. ::

   $ make check-power power-breakdown BUILD=$B5 SLICE_BUILD=pea_slice_eco \
         SLICE_SRC=build/eco/src
   check-power: pea_slice whole idle 1.609 mW of 30.890 mW, 5.21% (limit 15.0%), pass
   check-power: pea_slice top's own cells idle 1.581 mW of 12.009 mW, 13.17% (limit 13.5%), pass

The figures of the three releases are compared below.

.. table:: Runs B3 to B5, typical corner

   ==================================  ===========  ===========  ===========
   Figure                              B3 (1.1)     B4 (1.2)     B5 (1.3)
   ==================================  ===========  ===========  ===========
   Top's own cells, idle               1.5204 mW    1.5811 mW    1.5814 mW
   Top's own cells, full load          12.1181 mW   12.0062 mW   12.0086 mW
   Top's own cells, idle share         12.55%       13.17%       13.17%
   Slice as a whole, idle              1.547 mW     1.608 mW     1.609 mW
   Free ``clk`` tree, idle             1.2739 mW    1.3268 mW    1.3271 mW
   Spare cells in use, full load       none         none         0.0007 mW
   ==================================  ===========  ===========  ===========

The change uses 12 spare cells. The breakdown counts 11 of them as spare
cells in use, and the STATUS.ILLEGAL register among the gated flops (5,157
against 5,156), because its clock pin lies on a gated branch. The used
spares draw 0.7 uW at full load and nothing measurable in idle. The top's
idle power rose by 0.3 uW, all of it in the free ``clk`` tree, whose
buffers and sizes are those of release 1.2, so the change leaves the idle
share at 13.17%, 0.33 points under the check's limit.
