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
1103.76 um. A chip holds eight of them in one chain: each slice's output
stream and east mesh links feed the input stream and west mesh links of
the next. Eight slices in one row would be 50.5 mm long, wider than a
scanner's exposure field of 26 x 33 mm, so the chip folds the chain into
rows (section 3.4). Within a row the slices abut and their mesh and stream
pins meet edge to edge. At each row end the chain turns into the next row,
whose slices are placed mirrored, through a route of the chip's own
(section 4.3). The supply pins are at the north and south edges, where the
chip reaches them from the channels between rows (sections 3.2 and 3.6),
and the slice may be placed mirrored or turned (section 3.3). The slice
runs at 125 MHz or at 135 MHz, with one layout and one set of views for
both grades. Each slice holds four copies of the tile (``pea_tile``), which
is handed over with the same set of views for reference. The chip needs
only the slice's views to place, route and time the slices.

Release 2.0 lays the slice out again from RTL in one flow and changes every
layer of the slice. Its abstract and pin order are those of release 1.6,
which the abstract check holds equal (Conchoid-PEA layout checks, section
3.11), so a chip that took release 1.6 places the same abstract unchanged.
That chip must merge the new GDS and run its own DRC, LVS and timing again
with the new views. The tile keeps its layout. What changed in each
release is given in Conchoid-PEA releases, in the section of that release.

2. Hand-off views
=================

2.1 Files
---------

``make handoff`` writes the views of each level from its final database into
one folder, ``build/handoff/<level>/``, together with
``build/handoff/SHA256SUMS``, the sha256 sums of the 22 files of each level
listed below. The folder serves both grades. Each Liberty view is written
in a session of its own, because a session with several corners loaded
gives the fast view the slow clock-to-output, which hides hold misses at
the chip.

.. table:: Hand-off files of each level

   ============================  =========  ==========================================================
   File                          In views/  Content
   ============================  =========  ==========================================================
   ``<level>.lef``               yes        abstract: pins, and every used layer blocked over the die
                                            but around the slice's supply pins, with the slice's
                                            orientations (``SYMMETRY X Y``)
   ``<level>_slow.lib``          yes        timing view at 1.08 V, 125 C
   ``<level>_typ.lib``           yes        timing view at 1.20 V, 25 C
   ``<level>_fast.lib``          yes        timing view at 1.32 V, -40 C (SRAMs at -55 C)
   ``<level>_pins.txt``          yes        pin order: edge, offset, layer, direction and interface
   ``<level>.gds``               no         layout, with the cells and SRAMs merged
   ``<level>.v``                 no         final netlist with scan
   ``<level>_slow.spef``         no         parasitics with the capacitance times 1.12
   ``<level>_typ.spef``          no         parasitics as extracted
   ``<level>_fast.spef``         no         parasitics with the capacitance times 0.88
   ``<level>_func.sdc``          no         constraints of the functional mode at 125 MHz, from
                                            ``constraints/``
   ``<level>_func_135.sdc``      no         constraints of the functional mode at 135 MHz, from
                                            ``constraints/``
   ``<level>_scan_shift.sdc``    no         constraints of the scan shift mode, from ``constraints/``
   ``<level>_*_resolved.sdc``    no         each of the three above with its port reference resolved
                                            (section 2.4)
   ============================  =========  ==========================================================

One set of Liberty views serves both grades, because a view holds the
slice's arcs and no clock period. ``make check-grade-views`` writes every
slice view again from the 135 MHz constraints and finds it equal to the
handed-over one (Conchoid-PEA layout checks, section 3.12).

The text views that the chip team reads first are committed in
``views/pea_slice/`` and ``views/pea_tile/``. ``make views`` copies them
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
from another stage. On the layout of release 1.0 both methods gave the same
port arcs within 6 ps at the slow corner and 4 ps at the fast corner.

The views are written from the functional constraints without the driving
cell of the inputs, which would otherwise be counted into every arc, and
with ``scan_en`` and ``test_mode`` free, so that the scan ports have arcs.
Their setup and hold arcs include the 5% on-chip variation derates of the
level's constraints, but their clock-to-output arcs do not (``m_axis_tvalid``
is 4.532 ns in the slow view of release 1.4 against 4.302 ns on the early
path of the flat row, run L2, a figure that the 2.0 and 2.1 records do not
give).
The chip must therefore derate the cell delays of the slice views by 5%, as
it does its own cells. Timed so, the links of three abutted slices of
release 1.4 agreed with flat timing of their final netlists within 9 ps,
and without the derate the views were 0.20 to 0.24 ns optimistic at slow
(run L2, Conchoid-PEA layout checks, section 3.8). On layout N17 the
views of the slice agree with flat timing of the row on 268 of 268 slacks
at both grades, within 8 ps at slow (setup of ``mesh_w_in[4]``) and 5 ps at
fast, against the check's 0.100 ns (flat link check of the 2.1 record).
They agree with flat timing of the slice within 16 ps on every port path
but the worst from ``rst_n`` and ``presetn`` (section 10), and the tile
views within 9 ps (view check, 2.1 record).

2.3 Parasitics
--------------

The PDK gives one nominal set of extraction rules. Each level's final SPEF
is written at each corner with its capacitance scaled by 1.12 at the slow
corner, 1.00 at the typical corner and 0.88 at the fast corner, the scales
that sign-off applies to these rules, and each Liberty view is written from
the SPEF of its corner. Resistance is not scaled.

2.4 Constraints with a resolved reference
-----------------------------------------

The project's constraints count the port delays from the register nearest
the mean clock arrival (section 4.2), which a procedure of the sign-off
command finds at each corner when the constraints are read. A chip team
without that command reads the resolved copies instead. ``make
handoff-resolved-sdc`` writes one for each level, mode, grade and corner
into ``build/handoff/<level>/<level>_<mode>_resolved_<corner>.sdc`` (modes
``func``, ``func_135`` and ``scan_shift``, corners ``slow``, ``typ`` and
``fast``), from the level's final database. The latency of every
rising-edge register of each clock is taken at each corner in a session of
its own, with the final SPEF scaled as in section 2.3, and the project's
constraints are read in that session as the port reference check and
sign-off read them. The register that the
sign-off procedure names there becomes the reference, and the copy names
it explicitly, as in
``-clock clk -reference_pin [get_pins {u_ctout.g_sram\[1\].rdata_q\[20\]$_DFF_P_/CLK}]``
(the slice's functional mode at typical on layout N17). The latencies of
every rising-edge register, SRAMs, tiles and clock gates left out, give
each reference's distance from the mean in the log (0.3 to 0.6 ps for the
slice's ``clk`` on layout N17). A copy starts with a banner that names its
generator, its source file and its database, and is otherwise the
project's file line for line.

Until then the copy chose the register nearest the mean on its own
measurement. On layout N14 that register and the procedure's lay within
0.3 ps of each other and of the mean, yet differed (at slow
``u_ctin.g_bank[1].g_slot[10].slot_q[30]`` against
``u_memport2.east_rdata[31]``), and on layout N16 the copy named
``tile_rst_n[1]`` at typical where the procedure named
``u_memport3.east_bm[15]``.

``make check-resolved-sdc`` times every input and output port for setup
and hold with the project's constraints and with the resolved copy, one
corner a session as sign-off does, and compares the worst slack of each
port. A port timed in one and not the other fails, and so does a
difference above 0.100 ns (Conchoid-PEA layout checks, section 3.12).

The differences found with a copy for each corner are listed below, for
the tile and the slice of layout N17 (resolved constraints check of the
2.1 record). Both levels' copies give their port slacks exactly at both
grades. With the copy's own choice the slice's differed by up to 0.150 ns
at typical on layout N16 (hold of ``scan_out[38]``; 0.180 ns at slow on
layout N14), because a port whose register shares more of the clock tree
with one reference than with the other gets more of the early and late
difference of that common path credited back. The fault run takes a
reference 207.7 ps from the mean at slow, which moves a port by 0.393 ns
(hold of ``scan_out[37]``), and the check fails on it (``make
check-faults-resolved-sdc``).

.. table:: Largest port slack difference, project against resolved constraints (ns)

   =========  ======================  ======  ======  ======
   Level      Modes                   slow    typ     fast
   =========  ======================  ======  ======  ======
   tile       each of the three       0.000   0.000   0.000
   slice      each of the three       0.000   0.000   0.000
   =========  ======================  ======  ======  ======

The reference of a copy is chosen on the flow's extraction, while sign-off
extracts the layout again and chooses at each corner on its own. The two
can name different registers near the mean.

3. Placing slices
=================

3.1 Abutment
------------

Slices of one row abut with no gap, the east edge of each slice of the
chain against the west edge of the next. The mesh, stream, clock and
control pins are given below by edge for a slice placed upright (N), and
section 3.5 gives them in the other orientations. The west and east pins
are on Metal3 and the north pins on Metal2, each 0.72 um deep at the die
edge. The south edge holds supply pins only.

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
the output stream of each slice therefore feeds the input stream of the
next through the touching pins, and the chip reaches only the input stream
of the first slice of the chain and the output stream of the last. A chip
that needs each slice's streams of its own must leave a channel between
the slices.

The first slice's ``mesh_w_in`` and the last slice's ``mesh_e_in`` must be
tied by the chip, and CONTROL.MESH_W_SEL and CONTROL.MESH_E_SEL of those
two slices left at 0 (Conchoid-PEA slice interface, section 2).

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

The chip feeds each slice from outside its row, with no wire over a
slice. Its TopMetal1 stubs continue the slice's pins north of the north
edge and south of the south edge, and its TopMetal2 rails run west to east
in the channels between rows and cross the stubs of their net with TopVia2
(section 3.6).
Every pin need not be joined, but the drop of section 7.2 was found with
every pin fed. The current of each pin is in section 7.2.

The abstract blocks Metal1 to TopMetal2 over the whole slice, so no chip
wire may cross a slice, except on TopMetal1 around each supply pin, where
the obstruction leaves the pin and 1.64 um (the layer's spacing) on its
sides and inner end open. The slice's TopMetal2 straps run west to east
inside the slice and are not pins.

The TopMetal2 straps were not taken to the west and east edges to join
those of the neighbours. The join would feed each slice from its
neighbours as well, which changes its drop by little, since each slice is
already fed at 416 pins. It would cost 36 more pins on each side edge,
open TopMetal2 in the abstract there, and require a chip with a gap or
another block beside a slice to keep its wiring clear of the strap ends.
Nor would joined straps feed a row well from its two ends. In a row of two
slices (section 3.4) the 18 straps of a net, 3.00 um wide at the PDK's
0.0145 ohm a square, have 3.39 ohm over the row's 12,626.88 um. The two
slices draw 52.4 mA at full load (arrangement check, 2.1 record), so the
middle of the row would sit 52.4 mA x 3.39 ohm / 8 = 22.2 mV, 1.85% of the
supply, below its ends. That is 70% of the chip's share of the rail budget
(section 7.2) before the chip's own grid is counted, where the channel
rails of section 3.6 are sized for 1.0%. This is an estimate and was not
analysed.

3.3 Orientations
----------------

The abstract states ``SYMMETRY X Y``, so the slice may be placed upright
(N), mirrored about its horizontal axis (FS), mirrored about its vertical
axis (FN) or turned by 180 degrees (S). The four quarter-turned
orientations are not allowed. The kit's standard cells allow no quarter
turn (their abstracts state ``SYMMETRY X Y`` and the core site
``SYMMETRY Y``), and a quarter-turned slice would also put its Metal3 link
pins against the chip's horizontal Metal3 and its TopMetal1 supply pins on
its side edges. The reasons that each allowed orientation is valid are
given below, with what was read for each.

.. table:: Reasons for the allowed orientations

   ======================  ===========================  ==============================================
   Source                  What was read                Finding
   ======================  ===========================  ==============================================
   SG13G2 Layout Rules,    chapters 1 to 11, in full,   No rule depends on orientation. The angle
   Rev. 0.4                as text (the figures not)    rules of section 3.1 allow the same set of
                                                        angles after a mirror, Gat.f and Gat.g
                                                        (section 5.8) fix angles and no gate
                                                        direction, Cnt.b1, V1.b1 and Vn.b1 are met in
                                                        either direction, the parallel-run rules
                                                        (M1.e, M1.f, Mn.e, Mn.f, TM2.bR) hold between
                                                        two lines whatever their direction, and the
                                                        density (5.6, 5.18), antenna (7.1) and slit
                                                        (7.3) rules have no direction.
   SG13G2 Process          sections 1 to 6 and          No figure carries an orientation condition.
   Specification, Rev.     Attachment A, in full        Devices are given by width and length only.
   1.2                                                  The document says nothing on gate direction.
   DRC deck of the kit     its three rule lists in      No rule depends on orientation. Angle
                           full, its code searched      selections take absolute angles, both signs.
   Manufacturing grid      technology LEF, Layout       The grid is 0.005 um. The slice is 1,262,688
                           Rules section 3.1            steps wide and 220,752 high, so each mirrored
                                                        shape stays on the grid when the chip puts
                                                        the slice's origin on it.
   Standard cells          the kit's cell abstracts     All 84 cells state ``SYMMETRY X Y``. The
                           and the slice's DEF          DEF of layout N17 already holds them in N
                                                        (67,356), FS (64,181), FN (3,692) and S
                                                        (3,024), and 35 of its 55 cell types in all
                                                        four. A mirrored or turned slice keeps
                                                        every cell in these four. The other 20
                                                        types, the fill and antenna cells,
                                                        ``slgcp_1``, ``inv_4`` and ``inv_8`` among
                                                        them, then stand in orientations that they
                                                        do not hold in layout N17.
   SRAM macros             their abstracts, the DEF     They state ``SYMMETRY X Y R90``, stand in N
                                                        (5) and FS (8), and stand in FN and S in a
                                                        mirrored slice.
   Tiles                   the slice's DEF              The four tiles stand in N and turn with the
                                                        slice as part of its layout. The chip never
                                                        places the tile, whose abstract states no
                                                        symmetry and stays as it is.
   Antenna view            the slice abstract           Its 2,171 antenna statements are areas and
                                                        ratios of a pin on a layer. None depends on
                                                        position or direction.
   LVS deck of the kit     searched, not read in full   MOS devices and antenna diodes, the slice's
                                                        only devices, are extracted from area, width
                                                        and length. The orientation-dependent code
                                                        of the deck serves bipolar transistors, MIM
                                                        capacitors, poly resistors, inductors and
                                                        varicaps, none of which the slice holds.
   ======================  ===========================  ==============================================

Sign-off's DRC, LVS and antenna checks read the slice in its own
orientation. No DRC, LVS or antenna check has been run on a mirrored or
turned slice, and the reasoning above stands in for one. The placed slice
is a mirrored or turned copy of a layout that passed, every rule is met
alike in each of the four orientations, and the chip's own DRC and LVS
check the placed slices. One effect remains for the chip's own check. The
kit's DRC deck steps its 800 x 800 um density windows from the chip's
south-west corner, so a placed slice is sampled by other windows than in
its sign-off.

3.4 Arrangements of eight slices
--------------------------------

Eight slices are folded into rows. The rows are numbered from the south,
the chain runs west to east in the first row, and each returning row is
mirrored (FN) or turned (S), so that its slices run east to west and the
fold at the row end joins the last slice of one row to the first of the
next at the same end. The arrangements that were checked are given below.
The core holds the slices, a channel between each pair of rows, a band as
wide as a channel at the south and north edges and a fold space of
36.48 um at each row end. The chip adds a pad ring of 500 um a side. The
kit's IO cells are 180 um deep, and with bond pads of 80 um (the default of
the kit's bond pad generator) 25 um from the seal ring (SG13G2 Layout
Rules, section 6.9, Pad.dR) and the kit's seal ring 36.4 um deep, the ring
takes 321.4 um. The rest is left to the chip's core ring. The kit gives no
scribe lane.

.. table:: Arrangements of eight slices (arrangement check, runs AR1 to AR3)

   =====  ==============  =============  ===================================  ==========  ===========  =======================  =======================
   Run    Rows            Orientations   Chain, row by row from the south     Folds       Channel      Core (um)                Chip (um)
   =====  ==============  =============  ===================================  ==========  ===========  =======================  =======================
   AR1    four of two     N FN N FN      0 1 / 3 2 / 4 5 / 7 6, west first    1-2 east,   230.16 um    12,699.84 x 5,565.84     13,699.84 x 6,565.84
                                                                              3-4 west,
                                                                              5-6 east
   AR2    four of two     N S N S        as AR1                               as AR1      260.40 um    12,699.84 x 5,717.04     13,699.84 x 6,717.04
   AR3    two of four     N FN           0 1 2 3 / 7 6 5 4, west first        3-4 east    870.24 um    25,290.24 x 4,818.24     26,290.24 x 5,818.24
   =====  ==============  =============  ===================================  ==========  ===========  =======================  =======================

AR1 and AR2 fit the 26 x 33 mm field either way. AR3 fits only with its
long side along the field's 33 mm, and is 290 um too long for the 26 mm
side. Each channel width is the least that the full-load rails of section
3.6 needed on release 1.6, rounded up to the track grid, unless a later
layout needed more. The 2.1 record checks all three with the full load of
layout N17 (31.43 mW). AR1's rails need 228.80 of its 230.16 um and AR2's
255.28 of 260.40 um. AR3's one channel needs 866.50 um, more than release
1.6's 860.16 um, and has been 870.24 um since release 2.0. A chip built
for release 1.6 in AR3 at 125 MHz must widen that channel, or take the
135 MHz channels below.

At 135 MHz a slice of layout N17 draws 33.97 mW at full load against
31.43 mW at 125 MHz (power check, 2.1 record), and the rails need wider
channels. The arrangements at 135 MHz are given below (runs AR4 and AR5).
The needed widths are those of the arrangement check at 135 MHz in the
2.1 record. AR4, a run of release 1.6, held AR1 to its 125 MHz channel at
the 135 MHz load and failed, as meant. The 246.07 um that N17 needs there
fails it the same way (fault run of the arrangement check at 135 MHz).
AR3 needs 935.31 um on layout N17, so its channel is 940.38 um, and a chip
built for release 1.6 or 2.0 in AR3 at 135 MHz must widen that channel
from 930.30 um. A chip that may run either grade takes the 135 MHz
channels. The arrangement check holds each new layout to the channels of
AR1 (Conchoid-PEA layout checks, section 3.10).

.. table:: Channels and chip size at 135 MHz (arrangement check, runs AR4 and AR5)

   =====  ==============  ===================  ===========  =======================
   Run    Arrangement     Channel needed (um)  Channel      Chip (um)
   =====  ==============  ===================  ===========  =======================
   AR4    AR1             246.07               230.16 um    fails, as meant
   AR5    AR1             246.07               250.32 um    13,699.84 x 6,666.64
   AR5    AR2             274.67               280.14 um    13,699.84 x 6,815.74
   AR5    AR3             935.31               940.38 um    26,290.24 x 6,028.66
   =====  ==============  ===================  ===========  =======================

AR1 at 135 MHz still fits the field either way. Its fold pairs lie one row
pitch of 1,354.08 um apart, and the fold check at 7.4 ns times that route
(section 4.3).

AR1 is recommended, for the reasons below.

* It fits the field either way with room to spare, at an aspect of about
  two to one. AR3 is 4.5 to one.
* Its rails are 12.7 mm long and each channel feeds two north and two south
  edges, so a rail of 107 um holds the drop to 1.0%. The one channel of AR3
  is 25.3 mm long and feeds eight edges, which takes rails of 426 um and a
  channel of 870 um.
* A mirrored row keeps the offsets of the east and west pins, so every
  fold pair lies one row pitch (1,333.92 um) apart and every fold link has
  nearly the same route, 1,354 to 1,386 um. In AR2 the turned rows mirror
  the offsets, and the pairs lie 744 to 1,984 um apart.
* Each channel holds the north signal pins of one row (344). The channels
  of AR2 that two north edges share hold 688.

AR1 has three folds where AR3 has one. Each fold link keeps at least
2.298 ns of setup slack at slow with the modelled route on the views of
layout N17 (fold check of the 2.1 record, section 4.3).
AR2 has channels that two north edges share (channels 1 and 3) and one
that two south edges share (channel 2), which holds supply rails only
(section 3.6). The sketch below shows AR1.

.. figure:: images/pea_chip_arrangement.png
   :width: 100%

   Arrangement AR1, drawn by ``make arrangement-picture``
   (``flow/arrangement_picture.py``) from the DEF of the arrangement check.
   Slice outlines with their orientation marks, channels with their rails,
   and the folds at the row ends (drawn wider than their 36.48 um).

3.5 Pins in each orientation
----------------------------

The pin order gives each offset from the slice's own south-west corner.
When the slice is placed in another orientation, each offset counts from
the corner of the placed outline to which that corner moves, as given
below. Offsets along an edge keep their size but run the other way when
the orientation mirrors that edge.

.. table:: Pins of a placed slice

   ===========  ==============  ===============  ===============  ===================================
   Orientation  Offsets from    West pins on     North pins on    Offset in the chip, from the
                the placed                                        placed south-west corner
   ===========  ==============  ===============  ===============  ===================================
   N            south-west      west edge        north edge       x, y
   FS           north-west      west edge        south edge       x, 1103.76 - y
   FN           south-east      east edge        north edge       6313.44 - x, y
   S            north-east      east edge        south edge       6313.44 - x, 1103.76 - y
   ===========  ==============  ===============  ===============  ===================================

In a returning row of FN slices, each slice's ``m_axis_*`` and
``mesh_e_*`` pins lie on its west edge and the next slice's ``s_axis_*``
and ``mesh_w_*`` pins on its east edge, at the same y offsets, so they
touch as in an upright row. In a row of S slices both pins of a pair move
to 1103.76 - y and still touch. The arrangement check found all 268 link
pin pairs of the abutted boundaries touching in AR1 and AR2, and all 402 in
AR3.

The supply pins are not symmetric about the slice's middle. In FN or S the
first pin from the placed west edge is ``VDD`` at 33.84 um, then ``VSS`` at
64.08 um, alternating every 30.24 um, so the pins of a returning row stand
13.92 um from those of an upright row, with the nets in the other order.
Across a channel, the pins of the other net on the facing edge lie at
least 13.92 um away between centres, 10.92 um between edges, against the
TopMetal1 spacing of 1.64 um.

The slice is 13,153 Metal2 pitches (0.48 um) wide and 2,628 Metal3
pitches (0.42 um) tall. With its origin on both grids, its north pins stay
on the Metal2 tracks and its west and east pins on the Metal3 tracks in
every allowed orientation. The arrangement check found all 2,448 signal
pin centres on the grid. The TopMetal1 and TopMetal2 pitches do not divide
the slice, and the chip joins the supply pins with stubs of its own.

3.6 Channels between rows
-------------------------

In AR1 each channel between two rows holds the north edge of the lower
row and the south edge of the upper row: the lower row's 344 north signal
pins and 416 supply pins a net from both edges. The chip's ``VDD`` and
``VSS`` rails run west to east on TopMetal2 over the core's width and are
fed at both ends by the chip's core ring. Each supply pin is continued by a
TopMetal1 stub of its own width across the channel, which crosses the rail
of the other net without a via and joins its own rail with TopVia2 cuts.
The rails are sized for a drop of 1.0% of 1.20 V (12 mV) at full load,
from I R / 8 for a rail fed at both ends with an even load, and made 6%
wider for the slits that the layout rules ask of wide metal (SG13G2 Layout
Rules, section 7.3). The signal routes run west to east under the rails,
on Metal3 and Metal5 at the 0.42 um pitch. Metal1 is left to the cells
that the chip places in the channel. The estimate of each channel is given
below (arrangement check, runs AR1 to AR3, in the 2.1 record on layout
N17). The currents and the rail are those of ``VDD``, and the currents of
``VSS`` lie within 0.9 mA of them at the workload.

.. table:: Channel contents and widths

   =====  ================  =========  =====  =========  =========  =====  =======  =======  =======  ========
   Run    Channel           Edges      Pins   Workload   Full load  Rail   Rails    Signal   Tracks   Tracks
                                       a net  a net      a net      a net  and      pins     bused    worst
                                                                           gaps
   =====  ================  =========  =====  =========  =========  =====  =======  =======  =======  ========
   AR1    1, 2 and 3        N and S    416    33.16 mA   52.39 mA   106.9  228.80   344      61.32    72.66
   AR1    south band        S          208    14.31 mA   22.60 mA   46.1   108.65   0        0        0
   AR1    north band        N          208    18.85 mA   29.78 mA   60.8   135.14   344      61.32    72.66
   AR2    1 and 3           N and N    416    37.71 mA   59.57 mA   121.6  255.28   688      110.88   144.90
   AR2    2                 S and S    416    28.61 mA   45.20 mA   92.2   202.31   0        0        0
   AR3    1                 N and S    832    66.32 mA   104.77 mA  425.8  866.50   688      110.88   144.90
   =====  ================  =========  =====  =========  =========  =====  =======  =======  =======  ========

Widths are in um. The rails and their three gaps of 5.00 um (the
TopMetal2 spacing of wide metal) set each channel's width, and the signal
tracks fit under them. The 344 north signal pins of a row of AR1 take 290
tracks bused and 344 in the worst case, half of them on each of the two
layers, and the 688 of AR2's and AR3's shared channels take 526 and 688. The bused case shares the APB address, write data,
enable and write, ``scan_en``, ``test_mode``, both clocks, both resets and
``start`` among the slices of a row (54 nets) and keeps each slice's APB
select, read data, ready and error, scan data and ``done`` (118 pins). The
worst case gives every north signal pin a track along the whole channel.
At full load each rail end carries 0.245 mA/um in AR1 against the
TopMetal2 limit of 16 mA/um, and the largest pin carries 0.288 mA, which
one TopVia2 cut holds.

The estimate leaves out the core ring, the pads and the feed from the ring
to the rail ends. It takes an even load, while the pin currents vary by a
factor of about three along a slice (section 7.2). The channel wires of
12.7 mm need repeaters, and the supply vias of cells in the channel cut
the Metal3 and Metal5 tracks under them, neither of which is counted.

4. Clocks
=========

4.1 Insertion
-------------

``clk`` runs at 125 MHz or 135 MHz and ``pclk`` at 50 MHz, asynchronous to
each other. The insertion delay of each clock, from the slice's clock pin
to its registers, is carried in the Liberty views as the clock tree path,
and the views' setup, hold and clock-to-output arcs count from the clock
pin. A chip timed on the views needs no latency of its own for the slice.
The slice has one clock tree for both grades, so its figures do not depend
on the period. Its SRAM clock pins run ahead of the tiles' mean flop
arrival, within the 0.30 ns that the skew budget gives them, so that the
SRAM reads meet 7.4 ns. The clock tree check gives the insertion at the
slow and fast corners, with the derates, as below for layout N17 (clock
tree check, 2.1 record).

.. table:: Clock insertion of the slice, either grade (ns)

   ===================================  ===========  ===========
   Figure                               Slow         Fast
   ===================================  ===========  ===========
   slice ``clk`` pin to the last sink   3.726        1.483
   tile ``clk`` pin to the last flop    1.522-1.525  0.616-0.618
   spread of the four tile clock pins   0.025        0.010
   skew over every register and SRAM    0.455        0.204
   SRAM advance on the tiles' mean      0.272        0.157
   ===================================  ===========  ===========

The chip's tree must balance the slice's ``clk`` pin against the chip
registers that exchange data with the slice, by giving those registers the
slice's insertion as well. At the slow corner the tile flops, which are
most of the slice's registers, reach ``clk`` at 3.543 ns on average on
layout N17 (late arrivals with the derates, clock tree check, 2.1
record).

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
west slice, in which every link meets setup and hold.

On the views of layout N17 the window is -0.541 to +0.419 ns, bounded by
hold at the fast corner on both sides (link check of the 2.1 record).

.. table:: Worst link slack at zero skew, link check of the 2.1 record (ns)

   ==================================================  =====  =====  =====  =====
   Link                                                Setup         Hold
   --------------------------------------------------  ------------  ------------
   \                                                   slow   fast   slow   fast
   ==================================================  =====  =====  =====  =====
   ``mesh_e_out`` into ``mesh_w_in``, eastward         3.957  6.409  1.887  0.643
   ``mesh_w_out`` into ``mesh_e_in``, westward         3.945  6.331  1.802  0.662
   ``m_axis_*`` into ``s_axis_*``, eastward            4.244  6.399  1.066  0.419
   ``s_axis_tready`` into ``m_axis_tready``, westward  4.004  6.350  1.542  0.541
   ==================================================  =====  =====  =====  =====

The chip's tree must hold the ``clk`` pins of neighbouring slices within
0.15 ns of each other, the figure that the slice's own tree is held to
across its four tile clock pins, which stand as far apart. The links keep
at least 0.269 ns at that skew, at every corner, on the views of layout
N17 (release 2.0: 0.381 ns). The flat link check, which times the same row
on the final netlists, agrees with these slacks within 8 ps (section 2.2).

At 135 MHz the window stays -0.541 to +0.419 ns and the worst slack at
0.15 ns stays 0.269 ns on the views of layout N17, because hold at the fast
corner bounds both. The worst setup slack of a link at slow falls by the
0.6 ns of the period, from 3.945 to 3.345 ns (link check of the 2.1 record
at both grades). The
slice port budgets stay in ns, so two stream budgets of 3.8 ns no longer
add up to less than the period at 135 MHz. The links between slices are
closed by their own paths, as timed here, and a chip register on a stream
port must keep to its budget.

4.3 Links at a fold
-------------------

At a fold the links run through a chip route from the east edge of the
last slice of one row to the east edge of the first, mirrored, slice of the
next, instead of through touching pins. Each route adds its delay to the
setup side of a link and takes it off the hold side. The fold check
(Conchoid-PEA layout checks, section 3.8) times two slices joined so on the
committed views, with the 5% derate of section 2.2 on the slices' and the
route's cells and wires, the 0.23 ns and 0.05 ns uncertainty and a
neighbour skew of -0.15 and +0.15 ns. It gives, for each link, the window
of route delay in which setup and hold are met: the least is the route
delay less the hold slack, the most the route delay plus the setup slack.
The windows are given below for the views of layout N17 (fold check of
the 2.1 record).

.. table:: Window of route delay at a fold, fold check of the 2.1 record (ns)

   ==================================================  ==============  ==============  ==============
   Link                                                Slow            Typical         Fast
   ==================================================  ==============  ==============  ==============
   ``mesh_e_out`` into ``mesh_w_in``                   -1.664, 3.672   -0.899, 5.306   -0.478, 6.204
   ``mesh_w_out`` into ``mesh_e_in``                   -1.570, 3.654   -0.885, 5.233   -0.493, 6.125
   ``m_axis_*`` into ``s_axis_*``                      -0.938, 3.943   -0.506, 5.380   -0.281, 6.191
   ``s_axis_tready`` into ``m_axis_tready``            -1.271, 3.815   -0.690, 5.321   -0.358, 6.178
   ==================================================  ==============  ==============  ==============

Each pair is the least and the most. Every least lies below zero, so a
fold needs no least delay. At slow the most is set by the setup of
``mesh_w_out`` into ``mesh_e_in``, which leaves 3.654 ns of the 8.0 ns
period to the route, 0.018 ns less than ``mesh_e_out``, the next; on
layout N14 the streams set it, with 3.178 ns. At typical it is set by
``mesh_w_out`` as well, and at fast by ``mesh_w_out`` too (6.125 ns).

The route of AR1 was modelled as an estimate of a route that the chip will
make, as given below. It leaves the east edge on a Metal3 stub of 40 um,
runs north on Metal4 by the row pitch of 1,333.92 um and enters the east
edge of the next slice on a second stub of 40 um, 1,413.92 um pin to pin,
longer than the 1,354 to 1,386 um that the arrangement check finds. A
``sg13g2_buf_8`` stands at the end of the driver's stub and then every
343.48 um, four a link. The wire's figures at the minimum width of 0.20 um
were read from the kit's technology LEF: 0.515 ohm/um on both layers
(RPERSQ 0.103 ohm), 0.0918 fF/um to ground on Metal4 and 0.0920 fF/um on
Metal3 (CPERSQDIST and EDGECAPACITANCE), and 20 ohm a via cut. The
coupling to a neighbour, 0.1171 fF/um on Metal4 and 0.1181 fF/um on
Metal3 at 0.21 um spacing, was read from the kit's extraction rules. The
setup side counts both neighbours of a wire in the bundle of 67 with a
factor of 2, the hold side none, and the capacitance is scaled by 1.12 at
slow and 0.88 at fast.

.. table:: Modelled fold route of AR1, fold check of the 2.1 record (ns)

   ======  ====================  ====================  ==========================  ==========================
   Corner  Route delay, hold     Route delay, setup    Worst setup slack           Worst hold slack
   ======  ====================  ====================  ==========================  ==========================
   slow    0.526 to 0.613        1.348 to 1.425        2.298, mesh westward        1.475, stream data
   typ     0.325 to 0.374        0.813 to 0.854        4.415, mesh westward        0.838, stream data
   fast    0.216 to 0.243        0.511 to 0.536        5.610, mesh westward        0.500, stream data
   ======  ====================  ====================  ==========================  ==========================

Every link of the fold lies inside its window with this route. At slow the
route of release 1.6 could grow to about 3.2 mm with the same buffers
every 450 um before ``m_axis_tvalid`` missed setup (run FL1). The 2.0 and
2.1 records give no such length, so that figure is release 1.6's. The fold
is timed at the same neighbour skew of 0.15 ns as abutted slices, so the
chip's tree must hold the ``clk`` pins of the two slices at a fold, one
row pitch apart, within 0.15 ns as well.

At 135 MHz the most of every window is 0.6 ns smaller and the least
moves by 1 ps at most. The tightest window is -1.571 to +3.053 ns
(``mesh_w_out``, slow). The route is modelled over the 135 MHz channels of
AR1, 1,354.08 um from row to row, and the worst setup slack with it is
1.685 ns at slow, the worst hold slack 1.478 ns on the views of layout
N17 (fold check of the 2.1 record at 135 MHz). On release 1.6 a fold
route could then be about 2.6 mm long (runs G2 and G4). The 2.0 and 2.1
records give no such length, so that figure is release 1.6's.

5. Resets
=========

Both resets are active low, asserted asynchronously and released through a
synchronizer in the slice. Their minimum lengths are given below, and both
clocks must run during either reset.

.. table:: Minimum reset lengths

   ===========  =================  ==================================  ==================================
   Reset        Minimum length     Path bound at 125 MHz               Path bound at 135 MHz
   ===========  =================  ==================================  ==================================
   ``rst_n``    32 ``clk`` cycles  8 ns from the pin to the            7.4 ns from the pin to the
                                   synchronizer                        synchronizer
   ``presetn``  8 ``pclk`` cycles  20 ns from the pin to the           20 ns from the pin to the
                                   synchronizer                        synchronizer
   ===========  =================  ==================================  ==================================

The crossings inside the slice are bounded by one period of their
destination clock: 8 ns from ``pclk`` to ``clk`` at 125 MHz and 7.4 ns at
135 MHz, and 20 ns from ``clk`` to ``pclk`` at either grade. At 135 MHz the
32 cycles of ``rst_n`` last 236.8 ns (11.8 ``pclk`` cycles). The testbench
applies ``rst_n`` for 32 cycles in each cycle of an APB transfer at 7.4 ns,
with the outcomes of the interface document, section 6.

While ``rst_n`` is low, ``s_axis_tready``, ``m_axis_tvalid`` and ``done`` are
low from the edge after assertion until the release. They fall without a
``clk`` edge: ``rst_n`` clears the synchronizer, whose output clears their
flops, so each has an arc from ``rst_n`` in the Liberty views, falling to
falling. On layout N17 it takes at most 2.94 ns to ``s_axis_tready``, 2.71 ns
to ``m_axis_tvalid`` and 2.14 ns to ``done`` at slow, with the constraints'
driver and load, and at least 1.04, 0.91 and 0.69 ns at fast (the views'
early arcs at their smallest slew and load). The slice constraints bound
these arcs by the ``rst_n`` bound less the port's output delay: 4.2 ns to
``s_axis_tready`` and ``m_axis_tvalid`` and 4.5 ns to ``done`` at 125 MHz,
3.6 and 3.9 ns at 135 MHz.

A chip that resets one slice alone while the slice's stream neighbours and
the logic that counts ``done`` run must launch ``rst_n`` from a register on
``clk`` and time these arcs, with the views, into every register that
samples the three ports, for setup and hold like any path through the
slice. The three ports then change outside the setup and hold window of
those registers, so that the stream source sees ``s_axis_tready`` fall
between two edges and takes no beat at the edge after assertion, the sink
takes no half beat, and a ``done`` counter takes no runt pulse. A chip that
resets a slice together with its neighbours and the ``done`` logic needs only
the bound of the table above.

At power-on, ``presetn`` must be asserted no later than the release of ``rst_n``, or the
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
   32 to 39    clk    8       640              the slice's own ``clk`` flops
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

The figures below are those of layout N17 (release 2.1) at both grades,
measured by the 2.1 record's own checks with the sign-off workload. The
power of that workload itself is from sign-off's power step on layout N17.
Power is at the typical corner, from the final netlists simulated in the
workload and idle runs and analysed flat with their parasitics. The
slice's drop is found with every supply pin of section 3.2 fed, the tile's
at its Metal5 pins where the slice's TopMetal1 straps cross them. The
bench runs the same cycles at both grades, so the power and the currents
rise with the clock and the ratios stay. Each figure at 135 MHz counts the
tile at the power of its 135 MHz run.

.. table:: Power, IR drop and supply current of the slice

   ======================================  ===================  ===================
   Figure                                  125 MHz              135 MHz
   ======================================  ===================  ===================
   Full-load power, standard cells         31.43 mW             33.97 mW
   Idle power, slice and tiles             1.638 mW, 5.21%      1.764 mW, 5.19%
   Idle power of the top's own cells       12.83%               12.80%
   Flops behind clock gates                99.81%               99.81%
   Static IR drop, tile (VDD, VSS)         0.153%, 0.177%       0.166%, 0.191%
   Static IR drop, slice from its pins     0.212%, 0.196%       0.229%, 0.212%
   Chip's share of the 3% rail budget      2.63%, 2.63%         2.60%, 2.60%
   (VDD, VSS)
   Sign-off workload                       19.90 mW             21.45 mW
   Current a pin at the workload (VDD)     0.049 to 0.161 mA    0.053 to 0.174 mA
   Current a pin at the workload (VSS)     0.047 to 0.182 mA    0.050 to 0.197 mA
   Highest current density, of its limit   6.51%                7.03%
   ======================================  ===================  ===================

The chip's share is 3% less the drops of the tile and of the slice. It is
taken with the own IR check, which puts the flat analysis's full-load power
on the grid and reads about five times the drop of sign-off's check, which
runs the workload.

At full load a slice draws 26.2 mA on each net at 125 MHz and 28.3 mA at
135 MHz (arrangement check, 2.1 record), about 0.126 and 0.136 mA a pin on
average, and a chip of eight draws 210 and 226 mA. The largest pin carries
0.311 mA at 135 MHz, which one TopVia2 cut holds. The current density
check found every supply layer within the process specification's limit
(Conchoid-PEA layout checks, section 3.9).

Section 3.6 sums the current of each channel from the pin currents of the
current density check of the 2.1 record at 125 MHz, given below with the
total of each net, and scales them to the full load. At that workload the
north pins carry 9.43 mA of ``VDD`` and 9.21 mA of ``VSS`` and the south
pins 7.15 and 7.37 mA.

.. table:: Supply current of a slice at the sign-off workload, current density check of the 2.1 record

   ======  =========  ==============  ==============  ===========
   Net     Pins fed   Least a pin     Most a pin      Total
   ======  =========  ==============  ==============  ===========
   VDD     208        0.049 mA        0.161 mA        16.58 mA
   VSS     208        0.047 mA        0.182 mA        16.58 mA
   ======  =========  ==============  ==============  ===========

Between frames the slice idles at the figure above, because its root clock
gates stop the tiles and its unit gates stop most of the top's clock tree.
A chip of eight slices waits at about 13 mW of standard-cell power at
125 MHz.

8. Metal-only changes
=====================

8.1 Spare cells
---------------

Both levels carry modules of spare cells, placed and fixed at the
floorplan, so that a logic change found after release can be made in metal
alone. A module holds 16 logic cells, a scan flop and a clock gate among
them, and five tie cells that hold their inputs low. Each logic cell of a
level lies within 300 um of a spare of each kind, and the slice top has a
denser group around the sequencer. The mix, the spread rule and the ties are given in the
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
edited, so that make still rebuilds the released database. A change is
made on a copy of the sources and laid onto the released slice's final
database by a stage of its own in the slice's flow
(``flow/pea_slice/metal.tcl``), in the steps below. The procedure was last
run for release 1.3, on the slice of release 1.2 (Conchoid-PEA physical
flow, section 11). Every spare of layout N17 is free (spare check, 2.1
record).

1. The RTL change, and the changes to the model, the test cases and the
   testbench, are patches that are applied to a copy of the released
   files. The testbench and the mutants run on the copy.
2. The stage reads the released database, finds the nets of the change by
   walking from registers, which keep their RTL names, through the cells
   that synthesis made, and stops if a cell on the way is of another kind.
   Each function of the new logic takes the free spare of its kind nearest
   the cells that it joins. Each input that is used leaves its tie net,
   each output that is used drives its loads, and the spares used are
   written to a report with their module, place and function. No cell is
   added, moved, resized or removed.
3. A spare flop that is used takes its ``CLK`` from the clock net of the
   registers that it sits beside and ``SCE`` from the same ``scan_en`` net,
   and is stitched into their scan chain by metal. Its ``RESET_B`` is tied
   low with its other inputs and must be released, for example held high
   by a spare inverter on the module's tie net, with the reset made in the
   logic ahead of ``D``.
4. The wires of the touched nets are removed, and the router routes them
   again with an incremental global route and the detailed router. The
   other wires, the fill and the supply wiring stay in place, although the
   detailed router may move a few neighbouring wires.
5. The changed netlist is proved equivalent to the patched RTL, and the
   changed slice is signed off with a configuration of its own, which
   includes the locked limits, holds the base layers, pins, pin order,
   outline and top metals to the released layout, and sets goals of zero
   cells added, removed, moved and resized.
6. The base-layer check (Conchoid-PEA layout checks, section 3.7) compares
   the changed GDS with the released GDS and must find no difference under
   Metal1.

The layout flow's ECO stage can't serve here, because its timing repair
adds, moves and resizes cells and places the fill again. A timing miss
after the change can be mended only with spare buffers and new wiring, and
an antenna fault of a new wire only by a jump to a higher layer. The
modules hold no high tie, so an input that must be held high takes a spare
inverter on the module's tie net. A spare clock gate that is used takes its
test enable from ``scan_en``, as the levels' other gates do. The scan and
gating checks count a spare that drives a load as the level's own, so a
used flop must be on a chain. The register pairing of the equivalence
proof can't pair a spare's name with the RTL's, so the unpaired register on
each side is left to the prover.

8.4 Hand-off
------------

A metal-only release hands over the files below for each level. The LEF and
the pin order stay as released, since no pin moves, and the abstract check
holds them (Conchoid-PEA layout checks, section 3.11).

.. table:: Hand-off of a metal-only release

   ==============================  ==============================================
   File                            Content
   ==============================  ==============================================
   ``<level>.gds``                 layout with the changed metal and vias
   ``<level>.v``                   netlist with the spare cells reconnected
   ``<level>_<corner>.spef``       parasitics of the changed layout
   ``<level>_<corner>.lib``        timing views of the changed layout
   ``<level>.lef``                 unchanged
   ``<level>_pins.txt``            unchanged
   base-layer report               no difference under Metal1 against the
                                   released GDS
   ``SHA256SUMS``                  sha256 sums of the files above
   ==============================  ==============================================

The chip merges the new GDS and times the slices again on the new Liberty
views, since their arcs can change.

9. Running the 135 MHz grade
============================

Every slice of the hand-off serves both grades with the same GDS, abstract
and Liberty views. Against a chip built for 125 MHz, the following changes.

* ``clk`` has a period of 7.4 ns, and the chip times the slices with
  ``pea_slice_func_135.sdc`` (or its resolved copy) and the same Liberty
  views.
* ``rst_n`` reaches each slice within 7.4 ns of its launching register,
  and both resets keep their minimum lengths in cycles (section 5).
* The ``clk`` pins of neighbouring slices stay within 0.15 ns of each
  other, and a fold route stays under about 2.6 mm (sections 4.2 and 4.3,
  a figure of release 1.6 that the 2.0 and 2.1 records do not give).
* The channels between rows widen to those of the 135 MHz arrangements
  (section 3.4), and the chip's supply carries 226 mA a net for eight
  slices (layout N17).
* ``pclk`` stays at 50 MHz and scan shift at 25 MHz.

10. Open points
===============

* The drop of section 7.2 was found with every supply pin fed. A chip
  that joins only some of the pins was not analysed.
* No DRC, LVS or antenna check has been run on a mirrored or turned slice
  (section 3.3). The reasoning of section 3.3 stands in, and the chip's
  own checks of the placed slices are the first to run.
* The channel widths of section 3.6 are estimates with an even load, and
  leave out the core ring, the pads, repeaters and the channel cells'
  supply vias. The fold route of section 4.3 is a model, timed for AR1
  only, and the links of AR2, whose pairs lie 744 to 1,984 um apart, were
  not timed.
* The fold check takes the same 0.15 ns neighbour skew for the two slices
  at a fold, which stand one row pitch apart, as for abutted slices.
* The views' clock-to-output arcs carry no on-chip variation derate, so the
  chip must derate the slice's cell delays itself (section 2.2).
* The link check drives the slice ``clk`` pins with an ideal edge. The
  transition that the chip's tree gives them moves the arcs on both sides
  of a link and was not timed.

* The slice's Liberty views time the worst path from ``rst_n`` and from
  ``presetn`` to a register differently from flat timing, because their
  bound in the constraints ignores clock latency, which a Liberty view
  can't express: on layout N17 the views give ``rst_n`` 1.97 ns and
  ``presetn`` 0.76 ns more slack than flat timing at slow. The view check
  holds them within the latest arrival of their clock at a register
  (3.726 and 0.989 ns at slow), and every other port path, the arcs
  from ``rst_n`` to the three ports of section 5 included, within 0.100 ns
  (Conchoid-PEA layout checks, section 3.4).
* The resolved copies name the reference that the sign-off procedure
  chooses on the flow's extraction of the final database. Sign-off
  extracts the layout again and may choose another register near the
  mean, which moved port slacks by up to 0.180 ns when the registers
  differed (section 2.4).
* The procedure of section 8 was last run with a real change for release
  1.3. On layout N17, as on N16, ``make metal-slice`` has run only the
  empty change, whose layout equals the slice's, and a fault case that
  resizes one cell, which the base-layer check fails (Conchoid-PEA physical
  flow, section 11). No spare cell has been wired on either. A change of the
  tile, which would reach the slice through the tile's GDS and timing
  views, has not been tried.
* The figures of the layout in these notes are those of layout N17
  (release 2.1) from the 2.1 record, except where the records have no such
  figure. There the figure of release 1.6 or of an earlier layout is kept
  and says so, with its run.

* The top registers of layout N17 stand 0.183 ns from the tiles' mean
  clock arrival at slow, over the 0.10 ns share that the datasheet gives
  them in the skew budget (clock tree check, 2.1 record). The total skew of
  0.455 ns holds its 0.8 ns limit, and every path of those registers meets
  timing at both grades.
* The pin currents and full loads that the arrangement check reads are
  those of layout N17. A new layout must write them again.
* On layout N17 AR3 needs a channel of 866.50 um at 125 MHz, more than
  release 1.6's 860.16 um, and 935.31 um at 135 MHz, more than the
  930.30 um of releases 1.6 and 2.0 (section 3.4).

* No MTBF of the synchronizers is given at either grade, since the PDK's
  views carry no resolution constant. At 7.4 ns each first stage had at
  least 5.3 ns to its next flop at slow on release 1.6. The 2.0 and 2.1
  records give no such figure.
