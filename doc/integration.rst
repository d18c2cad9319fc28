.. ===========================================================================
.. integration.rst
.. Integration notes for the chip team
.. ===========================================================================

==============================
Conchoid-PEA integration notes
==============================

1. Design
=========

The slice (``pea_slice``) is handed over as a hard macro of 6313.44 x
1103.76 um. The chip places eight of them unchanged in a row, west to east,
so that neighbouring slices abut and their mesh and stream pins meet edge
to edge. The row is 50,507.52 x 1103.76 um. Release 1.2 made the slice
15.12 um taller than release 1.1 (1088.64 um) by adding rows to its north
band, and left the offsets of its pins and supply straps unchanged.
Release 1.4 moved the supply pins to the north and south edges, where the
chip can reach them in the row (section 3.2).
Each slice holds four copies of the tile (``pea_tile``), which is handed
over with the same set of views for reference. The chip needs only the
slice's views to place, route and time the slices.

2. Hand-off views
=================

2.1 Files
---------

``make handoff`` writes the views of each level from its final database into
``build/handoff/<level>/``, together with ``build/handoff/SHA256SUMS``, the
sha256 sums of every file listed below. Each Liberty view is written in a
session of its own, because a session with several corners loaded gives
the fast view the slow clock-to-output, which hides hold misses at the
chip. The hand-off takes under half a minute from the built layouts.

.. table:: Hand-off files of each level

   ============================  =========  ==========================================================
   File                          In views/  Content
   ============================  =========  ==========================================================
   ``<level>.lef``               yes        abstract: pins, and every used layer blocked over the die
                                            but around the slice's supply pins
   ``<level>_slow.lib``          yes        timing view at 1.08 V, 125 C
   ``<level>_typ.lib``           yes        timing view at 1.20 V, 25 C
   ``<level>_fast.lib``          yes        timing view at 1.32 V, -40 C (SRAMs at -55 C)
   ``<level>_pins.txt``          yes        pin order: edge, offset, layer, direction and interface
   ``<level>.gds``               no         layout, with the cells and SRAMs merged
   ``<level>.v``                 no         final netlist with scan
   ``<level>_slow.spef``         no         parasitics with the capacitance times 1.12
   ``<level>_typ.spef``          no         parasitics as extracted
   ``<level>_fast.spef``         no         parasitics with the capacitance times 0.88
   ``<level>_func.sdc``          no         constraints of the functional mode, from ``constraints/``
   ``<level>_scan_shift.sdc``    no         constraints of the scan shift mode, from ``constraints/``
   ============================  =========  ==========================================================

The text views that the chip team reads first are committed in ``views/``
(``views/pea_slice/`` and ``views/pea_tile/``). ``make views`` copies them
there from a fresh hand-off. Each carries in its first lines the generator
and the make target that wrote it, and nothing that changes from one build
to the next, so that sign-off can hold the committed copies equal to a new
build (the LEF and pin order exactly, the Liberty figures within 1%). The
GDS, netlists and SPEF are never committed. The release notes list them
with their sums.

2.2 Slice timing views
----------------------

The slice's Liberty views are timed flat: the slice netlist is linked with
the final tile netlist under each of the four tile instances, and each tile
instance reads the tile's own SPEF. The slice's sign-off times the tiles on
their Liberty views instead. Flat timing is chosen because the ports that
reach into a tile (the mesh links and scan chains 0 to 31) are then timed
through the tile's real cells and wires, from the same final files that
make up the GDS, rather than through a model of the tile that may come
from another stage. On the layout of release 1.0 both methods gave the same port
arcs within 6 ps at the slow corner and 4 ps at the fast corner.

The views are written from the functional constraints without the driving
cell of the inputs, which would otherwise be counted into every arc, and
with ``scan_en`` and ``test_mode`` free, so that the scan ports have arcs.
Their setup and hold arcs include the 5% on-chip variation derates of the
level's constraints, but their clock-to-output arcs do not (``m_axis_tvalid``
is 4.532 ns in the slow view against 4.302 ns on the early path of the flat
row). The chip must therefore derate the cell delays of the slice views by
5%, as it does its own cells. Timed so, the links of three abutted slices
agree with flat timing of their final netlists within 9 ps, and without
the derate the views are 0.20 to 0.24 ns optimistic at slow (run L2,
Conchoid-PEA layout checks, section 3.8). Releases 1.0 to 1.3 said the
opposite here. The tile views behave in the same way.

2.3 Parasitics
--------------

The PDK gives one nominal set of extraction rules. Each level's final SPEF
is written at each corner with its capacitance scaled by 1.12 at the slow
corner, 1.00 at the typical corner and 0.88 at the fast corner, the scales
that sign-off applies to these rules, and each Liberty view is written from
the SPEF of its corner. Resistance is not scaled.

3. Placing slices
=================

3.1 Abutment
------------

The slice is placed in R0 only, and slices abut west to east with no gap.
The mesh, stream, clock and control pins are given below by edge. The west
and east pins are on Metal3 and the north pins on Metal2, each 0.72 um deep
at the die edge. The slice has no pins on its south edge.

.. table:: Slice pins by edge

   =====  ===================================================  ================================
   Edge   Interfaces                                           Ports
   =====  ===================================================  ================================
   West   input stream, mesh west                              ``s_axis_*``, ``mesh_w_*``
   East   output stream, mesh east                             ``m_axis_*``, ``mesh_e_*``
   North  clocks, resets, APB, start and done, scan            every other port
   =====  ===================================================  ================================

Each ``mesh_e_out[r]`` lies at the offset of ``mesh_w_in[r]``, and each
``mesh_e_in[r]`` at the offset of ``mesh_w_out[r]`` (0 um apart in the pin
check), so the pins of abutted slices touch and each mesh link is a wire of
no length.

The stream pins are matched in the same way: each ``m_axis_*`` pin on the
east edge lies at the offset of its ``s_axis_*`` partner on the west edge,
``m_axis_tready`` at that of ``s_axis_tready``. In a row of abutted slices
the output stream of each slice therefore feeds the input stream of its
east neighbour through the touching pins, and the chip reaches only the
input stream of the westmost slice and the output stream of the eastmost
one. A chip that needs each slice's streams of its own must leave a channel
between the slices.

The westmost slice's ``mesh_w_in`` and the eastmost slice's ``mesh_e_in``
must be tied by the chip, and CONTROL.MESH_W_SEL and CONTROL.MESH_E_SEL of
those two slices left at 0 (Conchoid-PEA slice interface, section 2).

3.2 Supply pins and keep-outs
-----------------------------

The slice's supply pins are on TopMetal1 at its north and south edges. Each
of the 104 ``VDD`` and 104 ``VSS`` TopMetal1 straps, 3.00 um wide, runs north
to south over the whole slice, and its two ends are pins of 3.00 by 3.00 um
that meet the die edge. ``VDD`` and ``VSS`` alternate every 30.24 um, so the
pins of one net stand 60.48 um apart. The first ``VSS`` pin is centred
19.92 um and the first ``VDD`` pin 50.16 um from the west edge, at the same
offsets on both edges. The pin order lists every pin with its edge and
offset.

.. table:: Supply pins of the slice

   ===========  ======  =========  =====  ===========  ==============  ==============
   Net          Layer   Edges      Pins   Size (um)    Pitch (um)      First centre
   ===========  ======  =========  =====  ===========  ==============  ==============
   ``VDD``      TM1     N and S    208    3.00 x 3.00  60.48           50.16 um
   ``VSS``      TM1     N and S    208    3.00 x 3.00  60.48           19.92 um
   ===========  ======  =========  =====  ===========  ==============  ==============

The chip feeds each slice of the row from outside the row, with no wire
over a slice. Its TopMetal1 stubs continue the slice's pins north of the
north edge and south of the south edge, and its TopMetal2 rails run west
to east beyond the row and cross the stubs of their net with TopVia2.
Every pin need not be joined, but the drop of section 7.2 was found with
every pin fed. The current of each pin is in section 7.2.

The abstract blocks Metal1 to TopMetal2 over the whole slice, so no chip
wire may cross a slice, except on TopMetal1 around each supply pin, where
the obstruction leaves the pin and 1.64 um (the layer's spacing) on its
sides and inner end open. The TopMetal2 straps of releases 1.0 to 1.3 are
still in the slice, 3.00 um wide and west to east, and still end 4.80 um
inside the west and east edges, but they are no longer pins.

The TopMetal2 straps were not taken to the west and east edges to join
those of the neighbours. The join would feed each slice from its
neighbours as well, which changes its drop by little, since each slice is
already fed at 416 pins. It would cost 36 more pins on each side edge, open
TopMetal2 in the abstract there, and require a chip with a gap or another
block beside a slice to keep its wiring clear of the strap ends. A row fed
only through joined straps from its two ends can't work. The 18 straps of a
net, 3.00 um wide at the PDK's 0.0145 ohm a square, have 13.6 ohm over the
row's 50,507.52 um. Eight slices at 30.89 mW each (section 7.2) draw 206 mA
at 1.20 V, so the middle of the row would sit 206 mA x 13.6 ohm / 8 =
0.35 V, 29% of the supply, below its ends. This is an estimate and was not
analysed.

4. Clocks
=========

4.1 Insertion
-------------

``clk`` runs at 125 MHz and ``pclk`` at 50 MHz, asynchronous to each other.
The insertion delay of each clock, from the slice's clock pin to its
registers, is carried in the Liberty views as the clock tree path, and the
views' setup, hold and clock-to-output arcs count from the clock pin. A chip
timed on the views needs no latency of its own for the slice. The clock tree
check gives the insertion at the slow and fast corners, with the derates,
on the final layout of release 1.2 (the build of runs F21 and F22).

.. table:: Clock insertion from the clock tree check (ns)

   ===================================  ===========  ===========
   Figure                               Slow         Fast
   ===================================  ===========  ===========
   slice ``clk`` pin to the last sink   3.617        1.418
   tile ``clk`` pin to the last flop    1.535-1.538  0.619-0.620
   spread of the four tile clock pins   0.130        0.036
   skew over every register and SRAM    0.500        0.148
   ===================================  ===========  ===========

The chip's tree must balance the slice's ``clk`` pin against the chip
registers that exchange data with the slice, by giving those registers the
slice's insertion as well. At the slow corner the tile flops, which are
most of the slice's registers, reach ``clk`` at 3.31 ns on average (late
arrivals with the derates, from the clock tree check). Release 1.2 moved
this mean 0.60 ns earlier than release 1.1 (3.91 ns) and 0.06 ns earlier
than release 1.0 (3.37 ns), because the tree of the release 1.2 floorplan
is shallower.

4.2 Port budgets
----------------

The port budgets of the Conchoid-PEA slice datasheet, section 9, count
from the mean clock arrival at the slice's registers, not from the ``clk``
pin. The constraints take the register nearest that mean as the reference
of their port delays. A chip register clocked at the slice's mean arrival therefore
sees each budget as written: 3.8 ns for the streams, 2.8 ns for the mesh
links, 3.5 ns for ``start`` and ``done``, and 10 ns of ``pclk`` for APB.

Any skew that the chip's tree leaves between the ``clk`` pins of two
abutted slices comes directly off the setup and hold slack of their mesh
and stream links. The link check (Conchoid-PEA layout checks, section 3.8)
times a row of three slices on the committed views, with the 5% derate of
section 2.2 and the 0.23 ns and 0.05 ns uncertainty, and gives the window
of neighbour skew k, the ``clk`` arrival of the east slice less that of the
west slice, in which every link meets setup and hold. The window is
-0.510 to +0.494 ns, bounded by hold at the fast corner on both sides (run
L1).

.. table:: Worst link slack at zero skew (ns)

   ==================================================  =====  =====  =====  =====
   Link                                                Setup         Hold
   --------------------------------------------------  ------------  ------------
   \                                                   slow   fast   slow   fast
   ==================================================  =====  =====  =====  =====
   ``mesh_e_out`` into ``mesh_w_in``, eastward         4.082  6.443  1.935  0.663
   ``mesh_w_out`` into ``mesh_e_in``, westward         3.925  6.340  1.785  0.652
   ``m_axis_*`` into ``s_axis_*``, eastward            3.269  6.050  1.273  0.494
   ``s_axis_tready`` into ``m_axis_tready``, westward  4.334  6.441  1.408  0.510
   ==================================================  =====  =====  =====  =====

The chip's tree must hold the ``clk`` pins of neighbouring slices within
0.15 ns of each other, the figure that the slice's own tree is held to
across its four tile clock pins, which stand as far apart. The links keep
at least 0.344 ns at that skew, at every corner.

5. Resets
=========

Both resets are active low, asserted asynchronously and released through a
synchronizer in the slice. Their minimum lengths are given below, and both
clocks must run during either reset.

.. table:: Minimum reset lengths

   ===========  =================  ================================================
   Reset        Minimum length     Path bound at the slice
   ===========  =================  ================================================
   ``rst_n``    32 ``clk`` cycles  8 ns from the pin to the synchronizer
   ``presetn``  8 ``pclk`` cycles  20 ns from the pin to the synchronizer
   ===========  =================  ================================================

While ``rst_n`` is low, ``s_axis_tready``, ``m_axis_tvalid`` and ``done`` are
low from the edge after assertion until the release. At power-on,
``presetn`` must be asserted no later than the release of ``rst_n``, or the
APB side, not yet reset, can hand the core one access with random address
and data (Conchoid-PEA slice interface, section 6). Each slice
synchronizes the release on its own, so slices that must leave reset in the
same cycle need ``rst_n`` released by one chip register on ``clk`` and
timed against the ``rst_n`` arcs of the views. ``scan_en`` and ``test_mode``
must be 0 in the functional mode.

6. Scan
=======

Scan is full, with the chains given below. Chain n runs from ``scan_in[n]``
to ``scan_out[n]``, and every chain holds flops of one clock only. The SRAMs
are not in the chains. In the scan shift mode both clocks run at 25 MHz
with ``scan_en`` and ``test_mode`` at 1, and the scan ports have 10 ns of
the 40 ns period outside the slice.

.. table:: Scan chains of a slice

   ==========  =====  ======  ===============  ===================================
   Chains      Clock  Count   Flops a chain    Content
   ==========  =====  ======  ===============  ===================================
   0 to 31     clk    32      681 to 682       chain i of tile t is chain 8t + i
   32 to 39    clk    8       639 to 640       the slice's own ``clk`` flops
   40          pclk   1       87               the slice's own ``pclk`` flops
   ==========  =====  ======  ===============  ===================================

The chains are stitched by location. A tile chain is walked in columns of
about 12 um, north to south and back, and a slice chain in rows from the
north band down to the south band. Eight slices bring 328 chains to the
chip, none longer than 800 flops.

7. Power and IR drop
====================

7.1 Budget
----------

The slice has one supply, ``VDD`` and ``VSS``. The static IR-drop limit of
3% of the supply per rail is shared as 1.5% inside the tile and 1.5% in the
slice, counted from the slice's supply pins at its north and south edges
(section 3.2). The drop of the chip's grid up to those pins is outside
this budget and belongs to the chip, whose share is what the slice and the
tile leave of the 3%.

7.2 Figures
-----------

The figures below come from the release 1.4 slice (stage run E4 on the
layouts of release 1.2 and the change of release 1.3), measured by the
project's checks in the build of the whole sign-off runs F31 and F32. Power
is at the typical corner, from the final netlists simulated in the workload
and idle runs and analysed flat with their parasitics. The slice's drop is
found with every supply pin of section 3.2 fed, the tile's at its Metal5
pins where the slice's TopMetal1 straps cross them.

.. table:: Power and IR-drop figures

   ======================================  ==========================  =====================
   Figure                                  Value                       Source
   ======================================  ==========================  =====================
   Full-load power, standard cells         30.89 mW, slice and tiles   power check
   Idle standard-cell power                1.608 mW, 5.21% of full     power check
                                           load, slice and tiles
   Idle power of the top's own cells       1.581 mW, 13.17% of their   power check
                                           full load
   Flops behind clock gates                99.81%, slice and tiles     gating check
   Static IR drop, tile                    0.15% (VDD), 0.18% (VSS)    IR check
   Static IR drop, slice, from its pins    0.19% (VDD), 0.23% (VSS)    IR check
   Static IR drop, slice, sign-off         0.038% (VDD), 0.038% (VSS)  sign-off ``ir``, F32
   Chip's share of the 3% rail budget      2.65% (VDD), 2.59% (VSS)    3% less the two IR
                                                                       check rows above
   ======================================  ==========================  =====================

The chip's share is taken with the own IR check, which puts the flat
analysis's full-load power on the grid and reads about five times the drop
of sign-off's check, which runs the workload's 19.61 mW.

The current that each pin carries, from sign-off's IR step of run F32, is
given below with the total of each net. At full load (30.89 mW at 1.20 V) a
slice draws 25.7 mA on each net, about 0.12 mA a pin on average, and a row
of eight draws 206 mA. The current density check found every supply layer
within the process specification's limit (Conchoid-PEA layout checks,
section 3.9).

.. table:: Supply current of a slice at the sign-off workload

   ======  =========  ==============  ==============  ===========
   Net     Pins fed   Least a pin     Most a pin      Total
   ======  =========  ==============  ==============  ===========
   VDD     208        0.052 mA        0.157 mA        16.35 mA
   VSS     208        0.049 mA        0.180 mA        16.35 mA
   ======  =========  ==============  ==============  ===========

Between frames the slice idles at the figure above, because its root clock
gates stop the tiles and its unit gates stop most of the top's clock tree.
A chip of eight slices waits at about 12.9 mW of standard-cell power.

8. Metal-only changes
=====================

8.1 Spare cells
---------------

Both levels carry modules of spare cells, placed and fixed at the
floorplan, so that a logic change found after release can be made in metal
alone. A module holds 16 logic cells, a scan flop and a clock gate among
them, and five tie cells that hold their inputs low. Each logic cell of a
level lies within 300 um of a spare of each kind. In the release 1.2 build
the tile holds 18 modules and the slice top 67, with a denser group around
the sequencer. The mix, the spread rule and the ties are given in the
Conchoid-PEA slice datasheet, section 11.2, and the counts of each build in
the spare report (Conchoid-PEA layout checks, section 3.6).

8.2 Layers
----------

A metal-only change may alter Metal1 to TopMetal2 and the vias between
them. Nothing under Metal1 may change: contacts, poly, active, implants,
wells and the marker layers that the DRC and LVS decks read. The same cells
stay at the same places, fill cells included, so the chip's masks under
Metal1 stay valid.

8.3 Procedure
-------------

The released RTL, testbench, model, test cases and flow scripts are not
edited, so that make still rebuilds the released database. A change is kept
in ``eco/`` with make targets of its own. Release 1.3 was made this way on
the release 1.2 slice, the first use of the procedure, in the steps below.

1. The RTL change, and the changes to the model, the test cases and the
   testbench, are patches that make applies to a copy of the released files
   (``make eco-src``). The testbench and the mutants run on the copy.
2. A script on the released routed database (``eco/metal.tcl``) finds the
   nets of the change by walking from registers, which keep their RTL names,
   through the cells that synthesis made, and stops if a cell on the way is
   of another kind. Each function of the new logic takes the free spare of
   its kind nearest the cells that it joins. Each input that is used leaves
   its tie net, each output that is used drives its loads, and the spares
   used are written to a report with their module, place and function. No
   cell is added, moved, resized or removed.
3. A spare flop that is used takes its ``CLK`` from the clock net of the
   registers that it sits beside, its reset as those registers do (release
   1.3: a synchronous reset in the logic ahead of ``D``, with ``RESET_B``
   held high by a spare inverter on the module's tie net), ``SCE`` from the
   same ``scan_en`` net, and is stitched into their scan chain by metal.
4. The wires of the touched nets are removed, and the router routes them
   again with an incremental global route and the detailed router. The
   other wires, the fill and the supply wiring stay in place, although the
   detailed router may move a few neighbouring wires (12 in release
   1.3).
5. The changed netlist is proved equivalent to the patched RTL, and the
   changed slice is signed off with its own configuration, which includes
   the release's locked limits. Its [frozen] table starts from the released
   DEF and keeps ``base_layers``, ``pins``, ``pin_order``, ``outline`` and the
   TopMetal1 and TopMetal2 layers, with goals of zero cells added, removed,
   moved and resized.
6. The base-layer check (Conchoid-PEA layout checks, section 3.7) compares
   the changed GDS with the released GDS and must find no difference under
   Metal1.

The layout flow's ECO stage can't serve here, because its timing repair
adds, moves and resizes cells and places the fill again. A timing miss
after the change can be mended only with spare buffers and new wiring, and
an antenna fault of a new wire only by a jump to a higher layer. The
modules hold no high tie, so an input that must be held high takes a spare
inverter on the module's tie net. A spare clock gate that is used takes its
test enable from ``scan_en``, as the levels' other gates do.

Release 1.3 needed three things that the procedure had not foreseen. The
spare flop's ``RESET_B`` is tied low with its other inputs, so it must be
released. The scan and gating checks had counted every spare flop as set
apart, and now count a spare that drives a load as the level's own, so that
a used flop must be on a chain. The register pairing of the equivalence
proof can't pair a spare's name with the RTL's, so the one unpaired
register on each side is left to the prover, which proved it.

Release 1.4 changed the supply pins of the release 1.3 slice in the same
way, with a stage of its own (``eco/supply.tcl``) on the release 1.3
database and no change of logic. It touches TopMetal1 alone: each
TopMetal1 strap is carried on to the north and south die edges, the ends
become the supply pins, and the TopMetal2 straps lose their pin shapes.
Its [frozen] table keeps every layer from Metal1 to Metal5 with their vias,
the signal pins and their order, the outline and the base layers.

8.4 Hand-off
------------

A metal-only release hands over the files below for each level. The LEF and
the pin order stay as released when the pins and the blocked layers do not
change, as in release 1.3. Release 1.4 changed the supply pins, and with
them the abstract and the pin order (section 3.2).

.. table:: Hand-off of a metal-only release

   ==============================  ==============================================
   File                            Content
   ==============================  ==============================================
   ``<level>.gds``                 layout with the changed metal and vias
   ``<level>.v``                   netlist with the spare cells reconnected
   ``<level>_<corner>.spef``       parasitics of the changed layout
   ``<level>_<corner>.lib``        timing views of the changed layout
   ``<level>.lef``                 unchanged, or new supply pins
   ``<level>_pins.txt``            unchanged, or new supply pins
   base-layer report               no difference under Metal1 against the
                                   released GDS
   ``SHA256SUMS``                  sha256 sums of the files above
   ==============================  ==============================================

The chip merges the new GDS and times the slices again on the new Liberty
views, since their arcs can change.

9. Open points
==============

* The drop of section 7.2 was found with every supply pin fed. A chip
  that joins only some of the pins was not analysed.
* The views' clock-to-output arcs carry no on-chip variation derate, so the
  chip must derate the slice's cell delays itself (section 2.2).
* The link check drives the slice ``clk`` pins with an ideal edge. The
  transition that the chip's tree gives them moves the arcs on both sides
  of a link and was not timed.
* The constraints take their port reference from a procedure of the
  sign-off command, which the chip team needs in order to read them.
* The slice's Liberty views time ``rst_n`` and ``presetn`` up to 1.28 ns
  (release 1.1: 3.25 ns) slower than flat timing, because their bound in
  the SDC ignores clock latency, which a Liberty view can't express. The
  views are pessimistic there, and every other port path agrees with flat
  timing within 12 ps.
* The procedure of section 8 has been carried out once, for release 1.3 on
  the slice. A change of the tile, which would reach the slice through the
  tile's GDS and timing views, has not been tried. The spare check now tells
  used spares from free ones and holds only the free ones to the level's
  count and reach.
