.. ===========================================================================
.. flow.rst
.. Physical design flow of the tile and the slice
.. ===========================================================================

=============================
Conchoid-PEA physical flow
=============================

1. Design
=========

The slice is laid out in two levels. The tile (``pea_tile``) is synthesized,
placed and routed alone, and its abstract and timing views are written from
its last stage. The slice (``pea_slice``) is synthesized with the tile as a
black box of its RTL ports, so that its netlist instantiates ``pea_tile``
four times, and it places the four tiles as macros from the tile's abstract
beside its thirteen SRAMs. Both levels are built at full size from their
first synthesis.

The flow is a set of Tcl scripts driven by make. The layout scripts use
OpenROAD's commands and variables and are run by the router. The tools that
run each step, and their versions, are listed in ``tools/README.rst``. The
PDK is IHP SG13G2, with the standard cells, their LEF and their Liberty taken
from the platform that sign-off reads, and the SRAM views from the PDK.

2. Stages
=========

Each stage reads the database of the stage before it and writes its own into
``build/<block>/<stage>/``. A stage saves a database and a DEF after each of
its steps (``1_global``, ``2_stitch`` and so on) and its result as
``<block>.odb``, ``<block>.def`` and ``<block>.v``. The stages are listed
below.

.. table:: Stages

   ==========  ======================  =====================================================
   Stage       Script                  Steps
   ==========  ======================  =====================================================
   synth       ``tools/synth.tcl``     synthesis at the slow corner, registers kept by name
   floorplan   ``floorplan.tcl``       outline, rows, tracks, macros, pins, buffer removal,
                                       scan flop swap, spare cells
   pdn         ``pdn.tcl``             supply connections and power grid
   place       ``place.tcl``           padding (slice), global placement, scan stitch, core
                                       reset clear nets (slice), port buffers, repair,
                                       detailed placement, trial global route
   clock       ``clock.tcl``           clock tree, constraints read again, tile delays and
                                       SRAM branches (slice), setup and hold repair
   route       ``route.tcl``           tile pin diodes (slice), global route, repair,
                                       antennas, detailed route, fill, extraction
   eco         ``eco.tcl``             clock trim on extracted wires (slice), timing repair
                                       on the extracted routed database
   views       ``views.tcl``           tile abstract LEF and one Liberty view a corner
   final       ``flow/gds.py``         hand-over copies and the merged GDS
   ==========  ======================  =====================================================

Make redoes a stage only when the content of its inputs changes. Each stage
has a stamp file (``inputs.sha1``) that holds the sha1 of its scripts, the
flow library, the hooks, its input database or netlist, and its settings
from the command line. The stamp is rewritten only when that sum changes, so
an edit that gives the same database stops the rebuild at that stage.

The make targets are listed below.

.. table:: Make targets

   =====================================  =============================================================
   Target                                 Result
   =====================================  =============================================================
   ``synth-tile``, ``synth-slice``        ``build/<block>/synth/<block>.v``
   ``place-tile``, ``place-slice``        placed database, DEF, timing and congestion reports
   ``cts-tile``, ``cts-slice``            clock tree and repaired database
   ``route-tile``, ``route-slice``        routed database with its SPEF
   ``eco-tile``, ``eco-slice``            timing ECO on the routed database
   ``views-tile``                         ``build/pea_tile/views/``, LEF and slow, typ and fast Liberty
   ``gds``                                ``build/<block>/final/`` with DEF, netlist, SPEF and GDS
   ``check-floorplan``                    the floorplan and scan check of section 8
   ``picture``                            ``build/pictures/<block>-<stage>.png``
   ``cases``, ``bench``, ``model-check``  case files, testbench runs in ``build/bench``, model tests
   =====================================  =============================================================

The slice takes the tile views of ``TILE_VIEW_STAGE`` (``eco`` by default),
and ``gds`` hands each level over from ``FINAL_STAGE`` (``eco``). The
pictures are of ``PICTURE_STAGE`` (``place``).

The flow reads the functional SDC of each level with ``PEA_SCAN_FREE=1``, so
that ``scan_en`` and ``test_mode`` stay free and shift paths get hold repair
at the functional period. The tile views are written with
``PEA_NO_DRIVERS=1``. Timing uses the slow and fast corners together, with
the 5% derates and the 0.23 ns setup uncertainty of the SDC. After the tree
is built the constraints are read again, because the port budgets count from
the mean clock arrival at the registers.

The slice constraints let the timer follow the asynchronous clear of a flop
(Conchoid-PEA constraints, section 5), so the flow times ``rst_n``,
and in the flow the free ``test_mode`` as well, through the reset
synchronizer's output and the clear of the flops of ``s_axis_tready``,
``m_axis_tvalid`` and ``done`` to those ports. The synchronizer's output
also feeds the synchronous resets of most core registers, and placement
repair buffers that net as one chain through all its loads, which took the
clear to ``s_axis_tready`` 5.8 ns after ``rst_n`` on layout N16. The slice's
placement stage therefore moves the eleven clear pins that the output
reaches, through the buffers and inverter pairs of synthesis, onto three
nets of their own, ``reset_clear_0`` to ``reset_clear_2`` for the west,
middle and east thirds of the die, each from a ``sg13g2_buf_8`` beside the
synchronizer, ahead of port buffering and repair. Timing repair in the
clock stage rebuffers them further, so their loads need not stay in their
thirds. On layout N17 the clear reaches ``s_axis_tready`` 2.2 ns after
``rst_n`` at slow.

Hold is repaired in the clock stage on placement estimates and in the ECO
stage on extracted wires. Since release 1.2 the slice's route stage no
longer repairs hold, because run H1 found about 190 delay cells that it had
added on its global route estimate and the final layout did not need.
The tile's route stage still repairs hold. The slice top held 2,496 delay
cells in release 1.1 and 1,947 in the release 1.2 build (runs H1 and H2).

3. Tile floorplan
=================

3.1 Outline
-----------

The tile's core holds the synthesized cell area, the growth of each flop
into its scan twin, and an allowance for the clock tree and repair, at 68%
utilization and an aspect ratio of 2.4. The allowance is 11%, measured on
the first routed tile (section 9.2). The core height is rounded up to whole
rows of 3.78 um and the width to whole sites of 0.48 um. The die adds a
margin of 4.80 um on the west and east sides and one row on the north and
south sides. The derivation of the current tile is given below.

.. table:: Tile outline

   ====================================  ====================
   Item                                  Value
   ====================================  ====================
   Synthesized cell area                 398,032 um2
   Scan twins, 5,454 flops at 14.5 um2   79,166 um2
   Clock tree and repair, 11%            52,492 um2
   Planned cell area                     529,690 um2
   Core at 68%                           778,956 um2
   Core                                  1365.12 x 570.78 um, 151 rows
   Aspect ratio                          2.39
   Die                                   1374.72 x 578.34 um
   ====================================  ====================

The 16 PE rows run north to south over the core, and the 8 columns west to
east.

3.2 Pins
--------

The pins are placed by edge as the tile's port table gives them. West and
east pins are on Metal3 and north and south pins on Metal2, each on the
track grid of its layer.

.. table:: Tile pin plan

   =====  ==============================================  ==========================================================
   Edge   Ports                                           Placement
   =====  ==============================================  ==========================================================
   North  ``clk``, ``rst_n``, ``bc_*``, ``gor``,          ``clk`` at the centre, the broadcast and control pins on
          ``scan_en``, ``test_mode``, ``scan_in``,        either side of it at 0.96 um, ``scan_in[i]`` and
          ``scan_out``                                    ``scan_out[i]`` over the first and third quarter of the
                                                          i-th eighth of the core
   West   ``mesh_w_in``, ``mesh_w_out``, ``sp_in``        row r at the centre of the r-th sixteenth of the core
                                                          from the north, ``mesh_w_in`` one sixth of a row above
                                                          it and ``sp_in`` one sixth below it
   East   ``mesh_e_out``, ``mesh_e_in``, ``sp_out``       each at exactly the offset of its west partner
                                                          (``mesh_w_in``, ``mesh_w_out``, ``sp_in`` of the row)
   South  ``mem_wdata``, ``mem_rdata``, ``mem_wmask``,    bits 0 to 63 over the west half and 64 to 127 over the
          ``mem_addr``, ``mem_ren``, ``mem_wen``          east half, west to east in bit order, each bit as write
                                                          data, read data and mask like the SRAM's data pins, and
                                                          the port command at the centre
   =====  ==============================================  ==========================================================

3.3 Power grid and layers
-------------------------

The tile's grid is given below. The Metal4 straps take about 5% of the
Metal4 tracks. Metal5 carries no tile signals, so its straps are denser and
wider. The supply pins are the Metal5 straps, which the slice reaches from
TopMetal1.

.. table:: Tile power grid

   ======  ===========  ==========  ==========  ===========  ======================
   Layer   Direction    Width (um)  Pitch (um)  Offset (um)  Use
   ======  ===========  ==========  ==========  ===========  ======================
   Metal1  west-east    0.44        3.78        rows         cell rails
   Metal4  north-south  1.60        75.84       18.96        straps, VDD and VSS
                                                             alternating
   Metal5  west-east    2.20        37.80       9.45         straps and supply pins
   ======  ===========  ==========  ==========  ===========  ======================

Signals are routed on Metal2 to Metal4, with Metal1 for the cell pins and
the clock on Metal3 and Metal4. The global route reserves 65% of Metal2 and
15% of Metal3 and Metal4 for the detailed router, since Metal2 holds most
cell pins.

3.4 Spare cells
---------------

The spare cells of the Conchoid-PEA slice datasheet, section 11.2, are
placed as the last step of the floorplan stage at both levels, after the
scan flop swap. The step packs one module into its 4 rows and places
modules first on the level's targets and then in the gaps. A module is put
at the legal place nearest its target, searched outwards along the rows in
steps of 10 sites. Each of its rows must lie inside one row piece, and the
module must stand at least two sites east or west of the modules already
placed. The stage stops with an error when a module finds no room within
300 um of its target, and prints the corner of each module in its log.

The spare cells and their tie nets are FIRM and dont_touch. The scan stitch
leaves the spare flops out, and the gating report of each stage leaves the
spare clock gates out. Both find spares by their name prefix ``spare``.

The tile's targets are a lattice of 6 x 3 modules (``spare_columns``,
``spare_lines``) at a pitch of 227.52 x 190.26 um over the core, which
leaves no gap to fill. The outline of section 3.1 does not count the
spares, so it is unchanged. The 18 modules add 4,637 um2 of cells, 0.6% of
the core, and the routed tile of the release 1.2 build has a utilization of
0.684 (release 1.1: 0.677).

4. Slice floorplan
==================

4.1 Outline
-----------

The slice follows the data flow. The eight PE SRAMs form the south row and
set the width, the tiles stand in a row over them, the corner-turns fill the
end zones, and the north band holds the store and the staging SRAMs. The
derivation of the current slice is given below.

.. table:: Slice outline

   ==========================================  =========================
   Item                                        Value
   ==========================================  =========================
   SRAM row, 8 x 784.48 um and 7 gaps of 4.0   6303.84 um
   Tile row, 4 x 1374.72 um and 3 channels     5557.92 um
   Channel                                     19.68 um
   End zone needed by the larger corner-turn   121.6 um
   End zone                                    373.0 um
   SRAM row and 4 um halo                      52 rows
   South band                                  11 rows (41.58 um)
   Tile row                                    153 rows
   North band                                  74 rows (279.72 um)
   Core                                        6303.84 x 1096.20 um
   Die, with 4.80 um and 3.78 um margins       6313.44 x 1103.76 um
   Die area                                    6,968,523 um2 of 7,000,000
   ==========================================  =========================

The channel is the largest whole number of sites under 20 um, so that every
tile lies on the site and track grid of the slice. The south band holds the
port command, read data and write data registers of the four pairs. Its
height is their cell area, with their scan twins and the 15% allowance, at a
density of 0.50 over the four pair widths. An end zone holds its corner-turn
together with the north-band corner under its staging pair, at the same
density. The north band holds the store and its halo in 52 rows and 22 rows
under it (section 9.1). Its free area beside the macros holds the
sequencer, APB, broadcast registers and root clock gates at less than the
band density.

The SRAM pairs are wider than the tile pitch, so the centred SRAM row puts
the pairs 273.8, 91.3, 91.3 and 273.8 um outward of their tiles' centres. The
south band routes these offsets. The plan's estimate of 169 and 56 um
assumed a tile of about 1,450 um.

The sequencer meets the store under the store's west corner, where the
instruction register, write data and stack registers cross to its decode.
Global placement pads each cell of ``u_seq`` and ``u_store`` by 2 sites on
either side (``padded_units``, ``unit_padding``), which spreads these cells
and the wires between them.

4.2 Macros
----------

The macros are found by master name and instance path and placed as given
below. Rows under a macro and within 2 um of it are cut, which keeps cells
out of the halos.

.. table:: Slice macros

   ==============================  =========================  ======  ===============================================
   Instances                       Master                     Orient  Place
   ==============================  =========================  ======  ===============================================
   ``u_pemem0`` to ``u_pemem7``    512 x 64 SRAM              MX      flush with the south core edge, centred row,
                                                                      pins facing north, tile t over ``u_pemem{2t}``
                                                                      and ``u_pemem{2t+1}``
   ``u_tile0`` to ``u_tile3``      ``pea_tile``               R0      on the band, west to east, 19.68 um apart
   ``u_store`` SRAM                512 x 64 SRAM              R0      centre of the north core edge, pins facing
                                                                      south
   ``u_ctin`` staging pair         256 x 32 SRAM              R0      north-west corner, side by side, 0.4 um apart
   ``u_ctout`` staging pair        256 x 32 SRAM              R0      north-east corner, side by side, 0.4 um apart
   ==============================  =========================  ======  ===============================================

4.3 Pins
--------

The slice pins are placed as given below, with Metal3 on the west and east
edges and Metal2 on the north edge.

.. table:: Slice pin plan

   =====  ==================================================  ==================================================
   Edge   Ports                                               Placement
   =====  ==================================================  ==================================================
   West   ``mesh_w_in``, ``mesh_w_out``, ``s_axis_*``         mesh pins at the offsets of tile 0's west pins,
                                                              stream pins in the gaps between the PE rows
   East   ``mesh_e_out``, ``mesh_e_in``, ``m_axis_*``         ``mesh_e_out[r]`` at the offset of
                                                              ``mesh_w_in[r]``, ``mesh_e_in[r]`` at that of
                                                              ``mesh_w_out[r]``, stream pins in the row gaps
   North  west of the store: chains 0 to 15 (tiles 0, 1),     spread evenly between each staging pair and the
          APB and ``pclk``, ``presetn``, chains 32 to 35 and  store
          40; east of the store: chains 16 to 31 (tiles 2,
          3), ``clk``, ``rst_n``, ``start``, ``done``,
          ``scan_en``, ``test_mode``, chains 36 to 39
   =====  ==================================================  ==================================================

4.4 Power grid and layers
-------------------------

The slice's grid is given below. The rails reach TopMetal1 through via
stacks. The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins run upright on
Metal4 and are crossed by Metal5 straps in a macro grid, which TopMetal1
meets. A macro grid for the tiles joins their Metal5 supply pins to the
TopMetal1 straps. The supply pins of the slice are the ends of the
TopMetal1 straps at the north and south edges. After the grid is built,
each TopMetal1 strap that covers 90% of the die height is carried on to
both edges, with pieces that reach at least 10 um into the die over the
strap's end, and each end becomes a pin of 3.00 by 3.00 um, 104 for each
net at each edge. The stage writes ``supply_pins.rpt``, which equals the
report of release 1.4's supply stage line for line. The TopMetal2 straps
carry no pin shapes.

.. table:: Slice power grid

   =========  ===========  ==========  ==========  ===========  ===========================
   Layer      Direction    Width (um)  Pitch (um)  Offset (um)  Use
   =========  ===========  ==========  ==========  ===========  ===========================
   Metal1     west-east    0.44        3.78        rows         cell rails
   Metal5     west-east    2.20        20.16       5.04         over each SRAM only
   TopMetal1  north-south  3.00        60.48       15.12        straps over the whole die
   TopMetal2  west-east    3.00        60.48       15.12        straps
   =========  ===========  ==========  ==========  ===========  ===========================

Signals are routed on Metal2 to Metal5. The global route reserves 65% of
Metal2 and 15% of the layers above.

4.5 Spare cells
---------------

The slice top's spare step follows section 3.4 with the targets below.

.. table:: Slice spare targets

   ==============  ================================================  ==============================
   Place           Targets                                           Setting
   ==============  ================================================  ==============================
   South band      a line along its middle, 470 um apart             ``spare_pitch_south``
   North band      a line along the middle between the tile row      ``spare_pitch_north``
                   and the core top, 270 um apart
   Channels        one module at the middle of each of the three     ``tile_halo_x`` (0.96 um)
                   channels
   End zones       one module at the middle of each                  none
   Gaps            the row point farthest from any module, until     ``spare_reach`` and the
                   each point is within reach                        sampling settings
   Sequencer box   the farthest point inside the box, until the      ``sequencer_margin`` (400 um),
                   box holds 2.5 times the density of the rest       ``sequencer_spare_factor``
   ==============  ================================================  ==============================

A channel's rows are 11.68 um wide between the tiles' 4 um halos, narrower
than a module. Before the modules are placed, the 4 rows at the channel's
middle are rebuilt as one row each from 0.96 um east of the west tile to
0.96 um west of the east tile, 17.76 um wide. This keeps their rails clear
of the tiles' Metal1 obstruction and gives room for the module's widest
row.

The sequencer box runs from the store SRAM's west edge less 400 um to its
east edge plus 400 um, and from the top of the tile row to the top of the
core. Its density is counted by row length, since logic cells are not yet
placed at the floorplan. A factor of 2.5 by row length gave 1.41 times the
spares per logic cell of the rest in the release 1.2 build, which holds 67
modules.

5. Scan
=======

Every flop is swapped for its scan twin after the floorplan and before the
power grid, because rebuilding cells once the grid exists has crashed the
router on this PDK. The chains are stitched by location after the first
global placement. The flops of one clock are cut into strips of equal count
from west to east, one chain a strip. A tile strip is walked in columns of
about 12 um, north to south and back, so that each chain starts and ends at
the north edge under its ports. A slice strip is walked in rows of two cell
rows from the north band down to the south band. A chain that would end on
a first synchronizer stage ends on the flop before it. Spare flops are left
out of the chains. The scan enable gets its buffer tree from repair. The
chains are given below.

.. table:: Scan chains

   ======  ===============  =====  ======  ===============  ===================================
   Level   Ports            Clock  Chains  Flops a chain    Content
   ======  ===============  =====  ======  ===============  ===================================
   Tile    0 to 7           clk    8       681 to 682       every tile flop
   Slice   0 to 31          clk    32      681 to 682       the tiles' chains, port to tile pin
   Slice   32 to 39         clk    8       639 to 640       the slice's own clk flops
   Slice   40               pclk   1       87               the slice's own pclk flops
   ======  ===============  =====  ======  ===============  ===================================

6. Clock tree
=============

The tree builder uses ``sg13g2_buf_16`` at the root and ``sg13g2_buf_2`` to
``sg13g2_buf_8`` below it, with leaf clusters of at most 8 sinks (the fanout
limit of the PDK's Liberty) within 60 um. Its skew bound is set in a hook
from each level's ``cts_max_skew``: 0.20 ns at the tile, 0.15 ns at the
slice. The slice's tree counts each tile clock pin as a sink with the
insertion of the tile's timing view. The late clock arrivals of the current
trees at the slow corner are given below.

.. table:: Clock arrivals, slow corner

   ===================================  ===============  ===============
   Figure                               Tile             Slice
   ===================================  ===============  ===============
   Sinks on clk                         5,454            5,136
   Registers of the level, clk (ns)     1.44 to 1.59     2.86 to 3.19
   Tile clock pins (ns)                 none             1.55 to 1.63
   Tile flops in the slice (ns)         none             2.99 to 3.22
   Registers, pclk (ns)                 none             0.96 to 0.97
   ===================================  ===============  ===============

The tile's flops lie within 2.7 ns of its clock pin. The slice's tree reaches
the four tile pins within 80 ps, and its clk registers and the tiles' flops
together span 0.36 ns.

Since release 1.1 three unit gates (Conchoid-PEA slice datasheet, section
12) sit between the free tree and most leaf gates of the corner-turns and
the sequencer. The tree builder builds the branch below each unit gate as a
gated net of its own, so those leaf gates are one gate and one branch
deeper, and the builder lengthens the other branches to balance them. On
the final layout S8 the slice's insertion grew from 3.654 to 4.365 ns and
its skew from 0.401 to 0.612 ns at the slow corner (clock tree check), both
within their limits. Every stage report now holds ``gating.rpt``, the clock
gating check of each gate's enable at the slow corner with the
constraints' uncertainty and derates, worst first, with the register or
port that starts it.

The slice's tree is built with a skew bound of 0.15 ns. A bound of 0.10
ns, the top registers' share of the skew budget, padded the free tree and
raised the idle power of the top's own cells over the power check's 13.5%
(run N13 and runs K1 to K10). The builder balances a tile on the
insertion of its timing view, which is that of the tile's last flop, so the
tiles' mean flop arrival lands about 0.07 ns before the middle of the top
registers. The SRAM read paths bind the slice, and the SRAMs' hold time of
0.39 ns at the fast corner favours an earlier SRAM clock as well. The
clock stage therefore sets the tile and SRAM clock pins on the built tree
with the settings below (``flow/pea_slice/clock_pins.tcl``).

.. table:: Tile and SRAM clock settings

   ==========================  ================  ===================================================
   Setting                     Value             Use
   ==========================  ================  ===================================================
   ``cts_max_skew``            0.15              skew bound of the tree (ns)
   ``tile_flop_insertion``     1.475             tile's own mean flop insertion at slow, layout
                                                 T5 (ns)
   ``tile_leaf_cell``          buf_16            leaf buffer of each tile clock pin
   ``tile_delay_sizes``        buf_1 to buf_8    delay buffer ahead of each tile leaf
   ``sram_clock_advance``      0.25              aim of the SRAM advance on the tiles' mean (ns)
   ``sram_clock_window``       0.04              half width of the advance window (ns)
   ``sram_tap_levels``         6                 nets of its own chain a branch may tap
   ``sram_tap_reach_um``       800               farthest tap from the SRAM clock pin (um)
   ``sram_tap_delays``         4                 delay buffers ahead of a branch driver
   ``sram_branch_sizes``       buf_8, buf_16     driver sizes tried at the tree
   ``sram_trim_sizes``         buf_1 to buf_16   driver sizes tried on extracted wires
   ``clock_trim_rounds``       5                 trim rounds on extracted wires
   ``clock_extra_rounds``      2                 sizing rounds more while an SRAM lies outside
                                                 its window
   ``read_capture_gates``      memory port read  gates whose registers take the PE SRAMs' read
                               gates             data
   ``input_launch_gates``      write, data and   gates whose registers launch only into SRAM
                               pin gates         inputs
   ``capture_delay_sizes``     buf_1 to buf_8    delay buffer at each read gate's output
   ``capture_share``           0.08              latest delayed register after the tiles' mean
                                                 (ns)
   ==========================  ================  ===================================================

Each tile clock pin keeps a ``sg13g2_buf_16`` leaf of its own, because a
weak leaf slows the edge at the pin and with it the tile's own insertion
(0.07 ns at ``sg13g2_buf_2``, run N3). A delay buffer ahead of the leaf
puts the tiles' mean in the middle of the top registers' arrivals. The four
buffers are sized so that every pin aims at one arrival, the pins' mean
moved by the shift: sized each for its own shift, the pins kept the tree's
spread, which reached 0.159 ns against the check's 0.15 ns in run RC2, and
aimed at one arrival they lie within 0.025 ns (layout N17, clock tree
check at slow).

Each PE SRAM's read data lands in the 64 registers behind one read gate of
its memory port, ``u_memportN.u_gate_west_read`` or
``u_gate_east_read``, and those registers start paths with more than 5 ns
to spare at 7.4 ns. A delay buffer at each of the eight gates' output
clocks its registers later, which the reads gain in full. Its size is the
one that leaves the reads the most setup slack with the gate's latest
register at most 0.08 ns after the tiles' mean, inside the top registers'
0.10 ns share. The read data registers are left out of the middle that the
tiles are centred on: counted in, they moved the middle, the tiles' mean
followed and the delays chased it, so that the trim swung the tiles' mean
by 0.045 ns from round to round (run RC1). The worst read at 7.4 ns rose
from +0.034 ns (N14) to +0.074 ns (N15) and +0.097 ns (N16) in the slack
check (record of the 2.0 layout runs, section 7). On N17 it is
+0.076 ns in the slack check (run F82) and +0.060 ns at slow in the flat
timing check at 7.4 ns (``u_pemem6`` into ``u_memport3``, 2.1 record).

The registers behind the memory ports' write gates and the corner-turns'
data and pin gates launch only into SRAM inputs, which keep more than 3 ns
of setup at 7.4 ns, while the SRAMs' hold at the fast corner needed over
2,000 delay cells on those inputs. Each of these fourteen gates gets a
delay buffer too, sized at the tree for the latest register that the
0.08 ns allows, before hold repair, and not sized again in the ECO stage,
whose repair would otherwise meet a launch that hold repair did not see.
These registers are left out of the middle as well. N17 has 1,271 hold
delay cells (hold cell check, 2.1 record), against N16's 1,835, N15's
2,110 and release 1.6's 1,947.

Every PE SRAM and the store then get a branch of their own: a driver that
taps a net of the tree through up to four delay buffers and drives the wire
to the SRAM's clock pin alone. The candidate taps are the nets of the SRAM's
own chain, up to six above its pin, and the nets on the clock path of the
register that ends its worst read path, each only if it lies behind exactly
the SRAM's own clock gates and its driver stands within 800 um of the
SRAM's clock pin, since a longer branch came out up to 0.18 ns earlier once
extracted than estimated (run K3). A tap on the capture register's path shares more
of the tree with it, so the timer credits more of the derate back. The store
needs it, since its instruction register sits behind a unit gate that
leaves the tree near the root (run N6). Among the taps, delay counts and
driver sizes whose advance on the tiles' mean lies within 0.21 to 0.29 ns,
the one that leaves the SRAM's read paths the most setup slack is kept, and
outside the window the nearest advance wins. Only strong drivers are tried
at the tree, because a weak driver on a long branch came out 0.4 ns earlier
once extracted than its estimate (run N4). The window stops 0.01 ns short of
the clock check's 0.30 ns and starts 0.01 ns above the plan's 0.20 ns,
because extracted arrivals came out earlier than estimated (runs N9 and
N10), the flow reads the tiles' mean about 7 ps later than the check, and
a last resize moved a branch by up to 0.02 ns once routed again (runs RC3
and RC4). Hold is repaired only after this, so the SRAM
inputs get the delay that their hold needs at the moved clocks.

The ECO stage trims the tiles' delay buffers and the SRAM branches on
extracted wires before its timing repair, a round at a time, with the
touched nets routed and extracted again after each round. A branch may gain
or lose one delay buffer and change the sizes of its driver and delays; a
change must gain 5 ps. From the fifth round on the rounds only size, and
up to two more run while an SRAM lies outside its window, since a count
changed in the fourth round once left ``u_pemem0`` 0.188 ns ahead in the
clock check (run RC3). Each round also sizes the tiles' and the read
gates' delay buffers again. The rounds do not always settle (N15 still
changed four branch nets in its seventh round, N16 as well, and N17
changed 19 in its fifth and last round), and the clock check of the final
layout judges the result. Each stage
writes ``sram_clock.rpt`` with every SRAM's arrival, advance, driver and
tap.

7. Results
==========

7.1 First placement
-------------------

The placed results below come from run P1, ``make gds`` on the RTL of the
tile and slice as synthesized for this document, with the outlines of
sections 3 and 4. WNS and TNS are setup slack at the slow corner with ideal
clocks, and the overflow is that of the trial global route after placement,
in tracks.

.. table:: Placed results, run P1

   ===========================  ===========  ============
   Figure                       Tile         Slice
   ===========================  ===========  ============
   Synthesized cells            18,921       10,279
   Placed cells                 21,736       15,143
   Cell area (um2)              499,174      418,335
   Utilization                  0.641        0.758
   Cell density, free core      0.641        0.203
   WNS, slow (ns)               +1.176       +0.308
   TNS, slow (ns)               0.000        0.000
   Global route overflow        0            1
   ===========================  ===========  ============

Slice utilization counts the macros, and its cell density is over the core
that they leave free.

7.2 Later stages
----------------

The same run was taken through the clock tree, routing and the ECO stage.
The figures below are from the extracted routed database of the ECO stage.

.. table:: Routed results, run P1

   ===========================  ===========  ============
   Figure                       Tile         Slice
   ===========================  ===========  ============
   Cells                        24,011       22,510
   Cell area (um2)              527,219      501,861
   Utilization                  0.677        0.771
   WNS, slow (ns)               +1.701       +0.436
   TNS, slow (ns)               0.000        0.000
   Hold WNS, fast (ns)          +0.100       +0.068
   Router violations            0            0
   Antenna violations           0            0
   ===========================  ===========  ============

The hand-over of run P1 was given to sign-off for its timing, electrical,
clock and layout groups. The groups below passed at both levels, with the
slack figures that sign-off gives.

.. table:: Sign-off groups on run P1

   =====================================  ==================  ==================
   Group or figure                        Tile                Slice
   =====================================  ==================  ==================
   slack, electrical, clocks              pass                pass
   placement, grid, routing, antenna      pass                pass
   macros                                 no macros           pass
   Setup slack (ns)                       +1.774              +0.411
   Hold slack (ns)                        +0.107              +0.060
   =====================================  ==================  ==================

DRC, LVS, power and IR drop were not run.

7.3 Final layout
----------------

The final layouts, runs T4 and S7 at commit ``f67a7e6``, were built from an
empty build folder with the corner capacitance scales of section 10 in the
tile views, the route and the ECO. The figures below are the flow's own, from
the extracted database of the ECO stage. Sign-off's figures of the same
layouts are in the run table (runs F11 and F12).

.. table:: Routed results, runs T4 and S7

   ===========================  ===========  ============
   Figure                       Tile (T4)    Slice (S7)
   ===========================  ===========  ============
   Cells                        23,998       23,409
   Cell area (um2)              527,125      508,721
   Utilization                  0.677        0.769
   WNS, slow (ns)               +1.628       +0.211
   TNS, slow (ns)               0.000        0.000
   Hold WNS, fast (ns)          +0.102       +0.065
   Router violations            0            0
   ===========================  ===========  ============

Compared with run P1, the slice loses 0.22 ns of setup slack, because the
tile views now carry the slow corner's larger wiring load on their
clock-to-output arcs. Its worst path is the asynchronous clear of
``u_ctin.s_axis_tready`` from ``test_mode`` through the reset bypass, which
spans the die.

Release 1.1 rebuilt the slice with the unit gates (run S8, commit
``e5474ee``; the tile, run T4, is unchanged). Its flow figures are below,
from the same stage report.

.. table:: Routed results, run S8

   ===========================  ============
   Figure                       Slice (S8)
   ===========================  ============
   Cells                        23,202
   Cell area (um2)              508,351
   Utilization                  0.769
   WNS, slow (ns)               +0.120
   TNS, slow (ns)               0.000
   Hold WNS, fast (ns)          +0.076
   Global route overflow        100
   Router violations            0
   ===========================  ============

The global route of S8 left 100 tracks of overflow (S7: 6), nearly all on
Metal2, Metal3 and Metal5 in the north band at x = 2,820 to 2,870 um, where
the sequencer's stack, address and element registers meet the store's
instruction register and the new unit gate logic; 0.2% of the die lies
above what detailed routing can fill. Detailed routing finished there with
no violation, and sign-off's DRC is the judge. The worst setup path at the
flow's extraction is again the asynchronous clear from ``test_mode``,
which sign-off holds by case analysis; sign-off's worst path is the store
SRAM's read into the instruction register (run F18).

The layout runs of release 1.2 are recorded in the run record of the
release 1.2 layout, in ``runs/``.

8. Floorplan check
==================

``flow/check_floorplan.tcl`` reads the database of a stage and the flow's
settings of a level, and holds them to the targets below. It prints one line
an item and fails when any item fails. ``make check-floorplan`` runs it on
the placed tile and, once placed, the slice.

.. table:: Floorplan check items

   =====================  ================================================================
   Item                   Rule
   =====================  ================================================================
   utilization            tile cells 0.55 to 0.71 of the core, slice cells 0.15 to 0.50
                          of the free core
   placed                 every instance placed, inside the core
   aspect                 tile core 2.3 to 2.5
   planned_utilization    tile setting 0.68
   die_area               slice die at most 7,000,000 um2
   pin_sides              every signal port on its edge
   matched_offsets        each east mesh and shift pin at its west partner's offset
   memory_bit_order       tile memory pins west to east in bit order
   supply_pins            tile on Metal5, slice on TopMetal1
   supply_pin_edges       every slice supply pin shape on the north or south edge
   macros                 PE SRAMs MX at the south edge, each pair under its tile, store
                          and staging SRAMs R0 at the north edge, store centred, tiles R0
   channel_setting        tile channel setting at most 20 um
   keep_outs              no cell within 4 um of an SRAM or of a tile's north and south
                          edges, or within 0.96 um of a tile's sides (the channel rows
                          under a spare module), none in the tile margin
   routing_layers         top signal layer of setting and database, Metal4 or Metal5
   chain_count            8 in the tile, 9 of its own in the slice
   chains                 every scan flop in a chain but the spare flops, at most 800 a
                          chain, one clock a chain, each ending at its scan output and not
                          on a first synchronizer stage
   chain_setting          chain length setting at most 800
   scan_enable_tree       the scan_en port drives at most 8 pins
   tile_chains            all 32 tile chains on slice ports of their own
   =====================  ================================================================

A setting or a target can be given on the command line as ``name=value``.
The check was shown to fail on a wrong routing setting for the tile:

.. code-block:: text

   $ make check-floorplan CHECK_ARGS="signal_layers=Metal2-Metal5"
   check: given signal_layers = Metal2-Metal5
   check: FAIL  routing_layers             setting Metal5, database Metal4, Metal4 expected
   check: pea_tile place FAIL, 1 failed
   make: *** [Makefile:...: check-floorplan] Error 1

On the release 1.2 layout, with a wider keep-out at the tiles' sides than
the channel rows under the spare modules leave, it fails on those rows:

.. code-block:: text

   $ make check-floorplan CHECK_ARGS="tile_halo_x=2.0"
   check: FAIL  keep_outs                  21 cells within 4.0 um of an SRAM or of a tile's north and south edges, or 2.0 um of its sides

``make check-faults-floorplan``, a CI step, copies the placed slice, moves
the first ``VDD`` pin's shape 10 um off its edge (``flow/floorplan_fault.tcl``)
and runs the check on the copy, which must fail ``supply_pin_edges`` and
no other item. On layout N17:

.. code-block:: text

   $ make check-faults-floorplan
   faults: pass  check-floorplan fails supply_pin_edges alone on a VDD pin 10 um off its edge

   (build/floorplan_fault/check.log)
   check: FAIL  supply_pin_edges           1 of 209 supply pin shapes off the north and south edges
   check: pea_slice place FAIL, 1 failed

9. Run record
=============

9.1 Congestion under the store
------------------------------

The first slice placement had the plan's 6 cell rows under the store. Its
trial global route overflowed by 3,691 tracks, nearly all on Metal3 at the
west and east corners of the store's bottom edge. Between the store and the
tile row there was only 22 um, and all traffic between the two halves of the
north band crossed there, together with the store's instruction register
and write data. A lower placement density spread the cells but left the
overflow and cost 1.3 ns of slack. The rows under the store were raised,
and Metal3 was given the same 15% reserve as the layers above.

.. table:: Overflow of the trial global route of the slice

   ====================  ==============  =================  ==========
   Rows under the store  Metal3 reserve  Overflow (tracks)  Die (mm2)
   ====================  ==============  =================  ==========
   6                     50%             3,691              6.63
   12                    50%             3,122              6.77
   12                    15%             1,241              6.77
   15                    15%             811                6.85
   18                    15%             5                  6.92
   ====================  ==============  =================  ==========

With 18 rows the slice was 6.92 mm2 around the first tile. The smaller tile
of section 9.2 brought it to 6.85 mm2, 2.2% under the limit.

In the layout runs of release 1.2, 18 rows overflowed the global route by 40
to 70 tracks under the store. The store's data runs there from along its
whole width to the sequencer at its west corner. The rows were raised to 22,
with the results below.

.. table:: Global route overflow under the store, release 1.2

   ====================  =================  ==========
   Rows under the store  Overflow (tracks)  Die (mm2)
   ====================  =================  ==========
   18                    40 to 70           6.87
   20                    6                  6.92
   22                    0 to 2             6.97
   ====================  =================  ==========

With 22 rows the slice is 6.97 mm2, 0.45% under the limit.

9.2 Tile allowance
------------------

The first tile was derived with a 15% allowance for the tree and repair and
routed at 65.2% utilization. Its cell area grew by 10.3% from the scan
netlist to the routed database. An allowance of 11% routed at 67.6%, with
the router clean and the slack about the same.

.. table:: Tile allowance

   ==========  ====================  ===============  ==============  =========
   Allowance   Tile die (um)         Routed density   WNS, slow (ns)  Overflow
   ==========  ====================  ===============  ==============  =========
   15%         1395.84 x 589.68      0.652            +1.650          0
   11%         1374.72 x 578.34      0.676            +1.887          0
   ==========  ====================  ===============  ==============  =========

9.3 Port buffers and capacitance
--------------------------------

Sign-off's electrical group first failed on the tile, because 352 ports met
logic with no buffer between (``bc_ctl[0]`` and others). Every switching
port now gets a buffer of its own after the scan stitch. The slice then
failed on one pin over the capacitance limit, ``u_store.ir[37]`` at 311 fF
against 300 fF, which the flow's own extraction had passed. Repair now keeps
10% of slew and capacitance in hand, and both levels pass.

9.4 Antennas at the tile pins
-----------------------------

The router's antenna check found nothing on the routed slice, but sign-off
found five nets over the rule, all from a broadcast register on Metal3 into
a tile's ``bc_ctl`` pin (ratios of 512 to 629 against 200). The tile's
abstract gives each pin a gate area, and a long slice wire on a lower layer
into it is judged against that area alone. A diode now goes beside each tile
input and beside each gate that a tile output drives, 2,180 in all, ahead of
the global route, and the antenna check passes.

.. table:: Sign-off failures and fixes

   =================  ====================================  =======================  ======
   Check              Before                                Fix                      After
   =================  ====================================  =======================  ======
   port buffers       352 tile ports without a buffer       buffer on every port     pass
   capacitance        slice, 1 pin at 311 fF of 300         10% repair margin        pass
   antenna            slice, 5 nets at ratios 512 to 629    2,180 tile pin diodes    pass
   =================  ====================================  =======================  ======

The lines that these records quote from the tools' logs are in
``tools/log_excerpts.rst``.

10. Known limits
================

The following are not met or not checked by the flow:

* The slice's own ``clk`` registers arrive up to 0.460 ns from the tiles'
  mean at the slow corner on layout S8 (0.29 ns on S7; clock tree check),
  against a share of 0.10 ns in the skew budget. They span 3.786 to
  4.365 ns around a tile mean of 3.905 ns; the latest are the memory port
  registers behind the tile root gates, two gate levels and a 128-flop
  fanout under Liberty's fanout limit of 8 below the gate, which the tree
  builder balances against the tile's own insertion only coarsely. The
  total skew, 0.612 ns, is within 0.8 ns, and the SRAM clock advance, at
  most 0.139 ns, within its 0.30 ns share.
* The kit gives one nominal set of extraction rules. The flow, the views
  and the project's checks scale its capacitance by 1.12 at the slow corner
  and 0.88 at the fast one, as sign-off does, and leave resistance nominal.
  Sign-off extracts again and is the judge of slack.
* The slice is laid out around the tile views of the same run, so a change
  of the tile reruns the slice from its floorplan on.
* Scan chains are checked for structure by the flow, and shifted by the
  project's scan check (Conchoid-PEA test and power checks).
* The spare step measures reach from points on the rows to module centres,
  not along routes, and a macro or tile between a cell and its spare is not
  counted.
* The sequencer box gets its spares by row length, while the spare check
  judges it by logic cell. A larger sequencer can therefore fail that item
  with the same factor of 2.5.

11. Metal-only change
=====================

A metal-only change edits the routed slice with its spare cells and wires
alone, so that every layer under Metal1 keeps the masks of the layout that
it is laid onto. The procedure is ``flow/pea_slice/metal.tcl``, and the
change itself is a Tcl file of edits that the procedure sources. It was
last run for a real change in release 1.3, which laid the illegal-operation
stop onto release 1.2's slice. On the 2.0 slice it has been run only with
the empty change and the fault case (section 11.4). The tile has no such
procedure.

11.1 Procedure
--------------

The procedure runs in the router with the slice settings of
``flow/pea_slice/setup.tcl``, the slow and fast timing views and the
135 MHz constraints. Its steps are the following:

1. Read the start database, by default the final one of section 2.
2. Start an incremental global route with the routing adjustments of
   section 4.4.
3. Source the change file.
4. Compare every cell's master, place and orientation with those before
   the change, and warn of each cell that was added, removed, moved or
   resized. The run goes on, because the base-layer check judges it.
5. Write the report of the used spares.
6. Remove the wires of the touched nets, finish the global route and route
   them on Metal2 to Metal5, check antennas and save the database, DEF and
   netlist. The cells, the fill, the supply wiring and every other wire
   stay as they are.
7. Extract, write the nominal SPEF and the slow and fast copies scaled as in
   section 10, and write the timing reports and the summary.
8. Write each touched net's wire length with its worst setup slack at slow
   and hold slack at fast, and run the change's own reports.

The start SPEF is not read. Parasitics that were loaded before the route
changed the router's choices for the touched nets in the replay of release
1.3 (run MO5), so the change is timed on the procedure's own extraction.

11.2 Change file
----------------

A change file is sourced at global level after the database is read, so
it sees ``design`` (the block) and ``dbu``. It finds its nets from
registers, which keep their RTL names, and checks the kind of every cell on
the way, so that a netlist of another synthesis stops the run instead of
taking a wrong net. The procedures that it can use are listed below.

.. table:: Procedures for a change file

   ===========================================  =========================================================
   Procedure                                    Use
   ===========================================  =========================================================
   ``net_named NAME``, ``register NAME``        the net of that name, the scan flop that drives it
   ``driver NET``, ``pin_net INST PIN``         the cell that drives a net, the net on a pin
   ``input_nets INST``, ``pin_on INST NET``     the nets on a cell's inputs, the input pin on a net
   ``other_input INST NET``                     the one other input of a cell
   ``feeds NET INST``                           whether a net drives an input of the cell
   ``expect INST PATTERN``                      stops unless the cell's master matches the pattern
   ``new_net NAME``, ``touch NET``              a new net, a net whose wires are removed and routed again
   ``move_pin INST PIN NET``                    a pin taken to another net (both nets are touched)
   ``move_loads FROM TO``                       every input on one net taken to another
   ``use_spare MASTER FUNCTION INPUTS OUTPUT``  the nearest free spare of a kind, joined and recorded
   ``nearest_spare MASTER POINT``               the nearest free spare of a kind to a point
   ``record_use INST FUNCTION``                 a spare used by hand entered in the report
   ``report_after_extraction SCRIPT``           a script of reports run on the extracted wires
   ===========================================  =========================================================

A spare is free while its output net has no pin besides its own.
``use_spare`` takes the free spare of the kind nearest, in Manhattan
distance, to the mean of the cell centres on the nets that it joins, and an
optional last argument keeps the choice within one spare module. The
report lists each used spare with its kind, module, place, function and
reach, which is its greatest distance, centre to centre, to a cell that it
joins. The 2.0 slice holds 67 spare modules of the mix of section 3.4.

The change files below are kept in ``tests/cases/metal``.

.. table:: Change files

   ===================  ======================================================================
   File                 Change
   ===================  ======================================================================
   ``none.tcl``         none, the default
   ``illegal_op.tcl``   the illegal-operation stop of release 1.3 (13 spares and 37 nets),
                        laid onto release 1.2's slice. The RTL of release 2.0 holds it, so
                        the file stops on a netlist with ``u_seq.illegal_flag``.
   ``resize_cell.tcl``  fault case, the first ``sg13g2_and3_1`` by name made an
                        ``sg13g2_and3_2`` of the same width
   ===================  ======================================================================

11.3 Targets
------------

The make rules are in ``flow/metal.mk``, which the Makefile includes. The
targets are listed below.

.. table:: Targets of the metal-only change

   ===========================  ======================================================================
   Target                       Result
   ===========================  ======================================================================
   ``metal-slice``              ``build/pea_slice_metal/metal/``: database, DEF, netlist, nominal,
                                slow and fast SPEF, ``summary.txt``, ``spares_used.rpt``,
                                ``new_paths.rpt``, the timing reports and ``metal.log``, then
                                ``build/pea_slice_metal/final/`` with the merged GDS
   ``check-base-layers-metal``  the base-layer check (Conchoid-PEA layout checks, section 3.7) of
                                the changed slice against ``build/pea_slice/final/pea_slice.gds``,
                                with its report in ``build/checks/base_layers_metal``
   ``check-faults-metal``       ``check-base-layers-metal`` on the fault case, into
                                ``build/pea_slice_metal/fault``, which passes only if the check
                                fails on a changed placement
   ===========================  ======================================================================

The stage is stamped on content like the stages of section 2. Its inputs
are the final database and SPEF of the slice, the procedure, the change
file, the flow library, the hooks, the slice setup, the constraints and
the tile views. The slice's final files are taken as ``make gds`` left
them and are never remade by these targets, which fail when they are
missing. The stage
fails when any of its files is missing or older than its stamp after the
run. The summary adds the change file and the counts of used spares,
touched nets and changed cells to the figures of the other stages. The
settings are make variables, as given below.

.. table:: Settings of the metal-only change

   ====================  ========================================  ====================================
   Variable              Default                                   Use
   ====================  ========================================  ====================================
   ``METAL_CHANGE``      ``tests/cases/metal/none.tcl``            change file
   ``METAL_BUILD``       ``build/pea_slice_metal``                 build folder of the changed slice
   ``METAL_CHECKS``      ``build/checks/base_layers_metal``        base-layer report and fault log
   ``METAL_FAULT_CASE``  ``tests/cases/metal/resize_cell.tcl``     change file of the fault run
   ====================  ========================================  ====================================

A real change is run as ``make metal-slice METAL_CHANGE=FILE`` and then
``make check-base-layers-metal``. The changed slice still needs the
netlist check, equivalence against its patched RTL and a sign-off of its
own, which these targets do not make.

11.4 Runs on release 2.0
------------------------

Runs MO1 to MO5 were made at commit ``3b043b2`` on the 2.0 slice built
from commit ``457c56f``, on a machine shared with other jobs. Run MO4 is
``make metal-slice`` with ``METAL_CHANGE=tests/cases/metal/illegal_op.tcl``
and ``METAL_BUILD=build/pea_slice_metal/illegal_op``. The results are given
below.

.. table:: Runs of the metal-only procedure

   =====  =====================================  =======  ==============================================
   Run    Command                                Time     Result
   =====  =====================================  =======  ==============================================
   MO1    ``make metal-slice``                   12.1 s   no spare used, no net touched, DEF, netlist
                                                          and GDS equal byte for byte to the final ones
   MO2    ``make check-base-layers-metal``       8.4 s    pass, 433 cells in both, 8 base layers,
                                                          0 differences
   MO3    ``make check-faults-metal``            20.8 s   pass, ``_07737_`` resized, 4 nets routed
                                                          again with no violation, the check fails with
                                                          2 differences
   MO4    ``make metal-slice`` on                1.3 s    stops, the netlist holds
          ``illegal_op.tcl``                              ``u_seq.illegal_flag``
   MO5    the procedure with ``illegal_op.tcl``  6.0 s    13 spares used and 37 nets touched, DEF,
          on release 1.2's slice                          netlist, SPEF and reports equal byte for byte
                                                          to release 1.3's stage
   =====  =====================================  =======  ==============================================

The summary of run MO1 gives +0.065 ns of setup slack at slow and
+0.095 ns of hold slack at fast, as the slice's timing ECO stage does. In
run MO3 the base-layer check reported the following lines.

.. code-block:: text

   base_layers: placement removed      Activ,Cont,GatPoly,NWell,pSD   pea_slice                        sg13g2_and3_1 at 360.480, 873.180 in pea_slice
   base_layers: placement added        Activ,Cont,GatPoly,NWell,pSD   pea_slice                        sg13g2_and3_2 at 360.480, 873.180 in pea_slice
   base_layers: FAIL  pea_slice, 433 cells in both, 8 base layers in the files, 2 differences, 5.9 s, report build/checks/base_layers_metal/fault/pea_slice.rpt

Run MO5 used release 1.2's slice as a clean clone of release 1.6's commit
rebuilt it, and compared the result with that build's release 1.3 stage.
It was run in the router with the same settings as the target, because
``metal-slice`` starts from the 2.0 slice only. A variant that read the
start SPEF before the route routed the touched nets differently (13 instead
of 9 violations after the first pass of the detailed router, and none at
the end of either), which is why the procedure no longer reads it.

The following were not run or checked on 2.0. No change with spare cells
has been laid onto the 2.0 slice, so ``use_spare`` and the spare report
were exercised only in run MO5. The changed slice's design rules,
equivalence and sign-off are left to the change that needs them. The
fault case resizes a cell and does not move one.

12. Stages of releases 1.4 to 1.6
=================================

The supply pins of release 1.4 and the SRAM clock edit and repair of
release 1.6 were stages on release 1.2's routed slice. This flow builds
both in: the pins in the power grid (section 4.4) and the SRAM branches at
the tree (section 6). Their stages, targets and runs are described in the
release notes (Conchoid-PEA releases, sections on releases 1.4 and 1.6),
and release 1.6 stays buildable from its commit ``7fddd42``.
