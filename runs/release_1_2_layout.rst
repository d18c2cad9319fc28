.. ===========================================================================
.. release_1_2_layout.rst
.. Layout runs of release 1.2, spares and slice margins
.. ===========================================================================

=============================
Release 1.2 layout runs
=============================

1. Design
=========

Release 1.2 adds spare cell modules to both levels and brings back the slice
margins that release 1.1 lost: the north band's global route overflow (100
tracks in run S8) and the slice setup slack (+0.095 ns at slow in run F18,
the store SRAM's read into the instruction register). Every run below is the
full flow of the slice, from an unchanged tile unless the tile is named, and
took 1.5 to 4 minutes. Slack is the flow's at its last stage, setup at slow
and hold at fast. Sign-off slack is `signoff run --only slack` on the same
layout. The runs are named S9 to S28 for the slice and T5 for the tile.

2. Spares and the first slice runs
==================================

T5 is the tile with its 18 modules on a 6 x 3 lattice. It kept its outline at
0.684 utilization (T4: 0.677) and routed with no overflow and no violation.
S9 is the first slice with spares. Its channel rows reached the tiles with no
halo, which made room for a module in each channel, and its global route
overflowed by 54 tracks. Sign-off gave +0.294 ns of setup at slow, where the
worst path was now a PE SRAM read (u_pemem7 into u_memport3), and +0.071 ns
of hold.

S10 moved each SRAM clock pin past a tree buffer that drove it alone, right
after the tree and no earlier than 0.25 ns ahead of the registers' median.
Sign-off setup rose to +0.476 ns and the delay cells fell from 2,642 to
2,181, but overflow was 68. S11 added two sites of padding to the cells of
the sequencer and the store, which took overflow to 40.

3. North band congestion
========================

The congestion report of S11 put nearly every overflowed gcell at x = 2,750
to 2,900 um and y = 810 to 900 um, horizontal, under the store's west corner:

::

    violation type: Horizontal congestion
        srcs: net:u_seq.ctl[7] net:u_seq.ctl[8] net:u_store.access_wdata_q[14] ...
        comment: capacity:24 usage:27 congestion:3
        bbox = (2829.6000, 828.0000) - (2836.8000, 835.2000)

The sequencer's stacks sit there (u_seq.g_stack at x = 2,580 to 2,945 um),
and the store's read data, write data and masks run to them along the whole
784 um width of the store, in the rows under it. Five runs from S11 tried the
cause each way. More padding (S12) and routability-driven placement (S14)
only thinned it, padding the APB and shift-plane control as well (S15) made
it worse, and more rows under the store cleared it.

.. table:: North band runs from S11

   ===  ==================================================  ========
   Run  Change from S11                                     Overflow
   ===  ==================================================  ========
   S11  padding of 2 sites on u_seq and u_store             40
   S12  padding of 4 sites                                  28
   S13  22 rows under the store                             0
   S14  routability-driven global placement                 13
   S15  padding of 3 sites, also on u_apb and u_spctl       44
   S16  20 rows under the store                             6
   ===  ==================================================  ========

The slice keeps 22 rows under the store, which makes it 15.12 um taller
(6313.44 x 1103.76 um, 6.97 mm2 against the 7 mm2 reservation), and keeps
the padding of S11.

4. Channel rows
===============

Runs S12 to S17 (S17 is S13 in the main build) all left about 1,240 Metal1
shorts and spacing faults after detailed routing, where the channel and end
zone rails met the tiles' Metal1 obstruction. A halo of one site (S18,
modules 18.72 um wide) left three Metal3 shorts at tile 2's west pins. With
0.96 um (S19, modules 17.76 um wide) routing was clean, and with the
sequencer's extra modules (S26, below) the channels overflowed vertically by
10 tracks, beside the tiles' edges. S27 keeps the 4 um halo of release 1.1
and widens the channel rows to within 0.96 um of the tiles only under each
channel's module. Its global route overflow is 2, and detailed routing ends
with no violation.

5. SRAM clock pins
==================

S19 timed the store read path at +0.121 ns in the flow: the store's clock pin
arrived only 0.08 ns ahead of the instruction register after routing, while
the clock stage's estimate had given 0.23 ns. Moving the pins further at the
clock stage overshot the clock check's SRAM advance limit, because the
placement estimate and the routed tree differ by up to 0.3 ns for a single
pin. S21 to S23 all failed that item (0.365, 0.368 and 0.356 ns against
0.30), and S22 left +0.027 ns of setup. S24 and S25 add a second move on the
global route's estimate, which hangs a pin on the nearby tree net closest to
its target, no earlier than 0.20 and 0.15 ns ahead of the registers' median.
S25 passed the clock check at 0.291 ns and gave +0.312 ns of setup at
sign-off.

S20 is S18 without hold repair at the route stage, where the global route's
estimate had asked for delay cells that the final layout did not need (run
H1). That took the delay cells from 2,230 to 1,896 with hold at +0.062 ns,
and the later runs keep it.

6. Final layout
===============

S26 raised the module density around the sequencer from 1.5 to 2.5 times the
rest by row length, because at 1.5 the spare check counted 0.88 times the
rest's spares per logic cell there. S27 is S26 with the channel rows of
section 4.

The bench run on the netlists of the gating check failed on S27: the store
read one word at every address. The move at global route had hung the clock
pins of the store and of u_pemem0, u_pemem6 and u_pemem7 on tree nets behind
other clock gates (the store on u_store.u_gate_ir, the PE SRAMs on memory
port gates), since it chose among every tree buffer nearby. S24 to S26 used
the same move and were not checked for it, so their figures are not
results. The move at global route was dropped (commit 3cc5d8b). The move
after the tree only passes buffers of the pin's own branch and moved no pin
in S27.

S28 is S27 without that move and is the layout of release 1.2, committed at
e64c140 and rebuilt from empty build folders (sign-off runs F21 to F24). Its
setup at sign-off is +0.504 ns, a PE SRAM read (u_pemem1 into u_memport0),
and the store's read path has +0.560 ns in the flow. The store's clock pin
now shares the tree with the instruction register's gate down to
clkbuf_leaf_10_clk and arrives 0.18 ns ahead of the register at slow (3.425
against 3.609 ns), where in S8 the two parted at the tree's third level and
the store arrived 0.47 ns after it (4.083 against 3.61 ns). The tree was
built so once the rows under the store and the padding had moved the
sequencer and the store's cells, and no pin was moved to reach it.

.. table:: Release 1.2 against release 1.1

   ==========================================  ==========  ==========
   Figure                                      S8 (1.1)    S28 (1.2)
   ==========================================  ==========  ==========
   Slice outline (um)                          6313.44 x   6313.44 x
                                               1088.64     1103.76
   Global route overflow                       100         2
   Router violations after the ECO             0           0
   Setup at slow, sign-off (ns)                +0.095      +0.504
   Hold at fast, sign-off (ns)                 +0.072      +0.064
   Hold delay cells of the top                 2,496       1,947
   Spare modules, tile and slice               none        18 and 67
   ==========================================  ==========  ==========

The sign-off figures of S28 are from ``signoff run --only slack`` on the
layout of commit e64c140. The release figures are in the record of runs F21
to F24.

7. Not checked
==============

Runs S9 to S16 were judged at global route, and their detailed routing
counts were read only from S12 on. The setup figures of S12 to S16 were not
compared, since those runs differ from S11 only in the north band. The SRAM
clock moves are judged on the flow's estimates, and the clock check's SRAM
advance item is the only bound on their result: in S28 the worst advance is
0.126 ns at slow.
