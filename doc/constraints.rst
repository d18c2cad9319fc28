.. ===========================================================================
.. constraints.rst
.. Timing constraints of the tile and the slice
.. ===========================================================================

=============================
Conchoid-PEA constraints
=============================

1. Design
=========

The slice is constrained at two levels, the tile (``pea_tile``) and the slice
(``pea_slice``), each in two modes. The functional mode ``func`` runs the core
clock at 125 MHz and the APB clock at 50 MHz. The mode ``scan_shift`` runs both
clocks at 25 MHz with ``scan_en`` and ``test_mode`` at 1. Each level and mode
has one SDC file of its own.

.. table:: Constraint files

   ==========  ============  ==========================================
   Level       Mode          File
   ==========  ============  ==========================================
   Tile        func          ``constraints/pea_tile_func.sdc``
   Tile        scan_shift    ``constraints/pea_tile_scan_shift.sdc``
   Slice       func          ``constraints/pea_slice_func.sdc``
   Slice       scan_shift    ``constraints/pea_slice_scan_shift.sdc``
   ==========  ============  ==========================================

Every file is read from the project root. Port budgets count from the mean
clock arrival at the registers. That reference is the sign-off command's
mean-arrival reference (``sdc.tcl`` in the command's installation folder),
which finds the mean once the clock tree is built. Before the tree the
budgets count from the ideal clock edge.

2. Clocks
=========

The clocks below are created on their ports. The two clocks are asynchronous
and are never placed in clock groups, so every path between them keeps a
bound (section 5).

.. table:: Clocks

   ======  ==========  ===========  ============  ===========  ==========
   Clock   Mode        Period (ns)  Setup (ns)    Hold (ns)    Levels
   ======  ==========  ===========  ============  ===========  ==========
   clk     func        8.0          0.23          0.05         both
   pclk    func        20.0         0.23          0.05         slice
   clk     scan_shift  40.0         0.23          0.05         both
   pclk    scan_shift  40.0         0.23          0.05         slice
   ======  ==========  ===========  ============  ===========  ==========

On-chip variation is set as a derate of 5% early and late on cell and net
delays. Every input is driven by ``sg13g2_buf_4``, the clock ports included,
and every output is loaded with 10 fF.

No ``set_max_transition -clock_path`` is set. Clock slew at the register clock
pins is held by sign-off to 150 ps at the typical corner, and the Liberty
limits of the PDK hold every other pin of the tree. A clock-path limit in the
SDC would add a bar that the project must measure at every corner and mode
with a script of its own, for no gain over those two.

3. Slice port budgets
=====================

The budgets of the stream, mesh, control and APB ports are the slice's
sign-off limits, and those of the scan ports are derived below. The SDC sets
each ``-max`` delay to the budget and each ``-min`` delay to 0.

.. table:: Slice port budgets, functional mode

   ==============================================  =====  =============
   Ports                                           Clock  Budget (ns)
   ==============================================  =====  =============
   ``s_axis_*``, ``m_axis_*`` (in and out)         clk    3.8
   ``mesh_w_*``, ``mesh_e_*`` (in and out)         clk    2.8
   ``start`` (in), ``done`` (out)                  clk    3.5
   ``apb_*`` (in and out)                          pclk   10.0
   ``scan_in[39:0]``, ``scan_out[39:0]``           clk    1.0
   ``scan_in[40]``, ``scan_out[40]``               pclk   1.0
   ==============================================  =====  =============

The scan ports carry no data in the functional mode. ``scan_in`` reaches no
timed path while ``scan_en`` is 0, and ``scan_out`` is constrained only so that
the path from the last flop of each chain has an endpoint. Its 1.0 ns leaves
2.5 ns for the route from a tile's north edge to the slice port, after the
tile's own 4.27 ns (section 4).

In ``scan_shift`` the scan ports have 10 ns each way, a quarter of the shift
period, for the tester. The functional ports keep budgets of 3.8 ns on clk and
10 ns on pclk. Their paths into the flops end at the scan muxes, and only those
into clock gate enables and SRAM pins remain.

4. Tile port budgets
====================

Every tile port is registered on one side of its link, and the two sides of
each link share the 8 ns period less 0.23 ns of uncertainty, 7.77 ns. The
tile SDC gives the outside share as an input or output delay, and the tile
keeps the rest. The table gives both shares of each link to the top.

.. table:: Tile links to the slice top

   ======================================  =========  ============  ===========  ================================
   Ports                                   Direction  Outside (ns)  Inside (ns)  Outside covers
   ======================================  =========  ============  ===========  ================================
   ``bc_ctl``, ``bc_port``, ``bc_sp``      in         3.0           4.77         broadcast register, north band
   ``rst_n``                               in         3.0           4.77         reset copy register, north band
   ``mem_rdata``                           in         2.5           5.27         read data register, south band
   ``mem_addr``, ``mem_ren``, ``mem_wen``  out        3.5           4.27         south band to the port registers
   ``mem_wdata``, ``mem_wmask``            out        3.0           4.77         south band, memport register
   ``gor``                                 out        3.5           4.27         north band to the sequencer
   ======================================  =========  ============  ===========  ================================

The mesh and shift-plane ports link one tile to its neighbour. Each side of
such a link may use 3.2 ns inside its tile (clock-to-output and wire in the
sender, input logic in the receiver), so the tile's SDC sets 7.77 - 3.2 =
4.57 ns of input and output delay on them. The two shares add to 6.4 ns,
which leaves 1.37 ns of the 7.77 ns for the channel of at most 20 um. Every
tile-to-tile path is timed again at the slice, where the timing views of both
tiles and the channel between them are read together.

The same 3.2 ns apply at the slice edges. Tile 0 takes ``mesh_w_in`` from the
slice port with 2.8 ns outside the slice, so the west end zone has
7.77 - 2.8 - 3.2 = 1.77 ns for its edge select and wire. The output side is
alike for ``mesh_w_out`` and ``mesh_e_out``.

The scan ports have 3.0 ns in and 3.5 ns out in the functional mode, as the
north-edge ports, and 15 ns each way in ``scan_shift``. The 15 ns are the
slice port's 10 ns and 5 ns for the top's buffered route to the tile, which
leaves the tile 24.77 ns for its first and last chain stage. The functional
ports of the tile have 3.2 ns in and 3.5 ns out in ``scan_shift``. ``test_mode``
drives nothing inside the tile and has no constraint there.

5. Exceptions
=============

Each exception below has its reason in a comment right above it in the SDC.
The last column names what proves the exception or tests its premise.

.. table:: Exceptions

   ===================================================  ===========  ============================================  ============================================
   Exception                                            Modes        Reason                                        Proof or test
   ===================================================  ===========  ============================================  ============================================
   ``set_case_analysis 0`` on ``scan_en``               func         scan shift is off in functional use           equivalence and gate simulation with
                                                                                                                   ``scan_en`` held at 0, and the testbench,
                                                                                                                   which drives it 0
   ``set_case_analysis 0`` on ``test_mode`` (slice)     func         resets come from their synchronizers          the testbench, which drives ``test_mode``
                                                                                                                   0, and the reset scheme of the crossing
                                                                                                                   check
   ``set_case_analysis 1`` on ``scan_en``,              scan_shift   every flop shifts, every gate is open         the chain shift simulation of every chain
   ``test_mode`` (slice)
   ``set_max_delay 8`` from ``rst_n``,                  func         asynchronous input, one clk period            reset scheme of the crossing check, and
   ``set_false_path -hold``                                                                                        the testbench's reset runs
   ``set_max_delay 20`` from ``presetn``,               func         asynchronous input, one pclk period           as for ``rst_n``
   ``set_false_path -hold``
   ``set_max_delay 8`` pclk to clk,                     func         held payload, handshake synchronizers         synchroniser and qualified schemes of the
   ``set_false_path -hold``                                                                                        crossing check, and the testbench's APB
                                                                                                                   runs and resets in each cycle of a transfer
   ``set_max_delay 20`` clk to pclk,                    func         held reply, handshake synchronizers           as for pclk to clk
   ``set_false_path -hold``
   ``set_max_delay 40`` on both resets and              scan_shift   one shift period                              as in func
   both crossings, ``set_false_path -hold``
   ===================================================  ===========  ============================================  ============================================

Each crossing is bounded by the period of its destination clock with
``-ignore_clock_latency``. A held payload or reply is sampled no earlier than
two destination edges after its qualifier reaches the first synchronizer
stage, so a bound of one destination period keeps it settled for a full
period before it is used. The APB payload is loaded one pclk cycle before the
request rises, and the core reply one clk cycle before the acknowledge rises,
which adds to that margin. A reset is bounded by one period of the clock of
its synchronizer, so that both stages see the same reset edge. In
``scan_shift`` the ``test_mode`` bypass takes each reset straight to every
reset pin of its domain, and the bound is one shift period.

6. Flow settings
================

The layout flow and the timing views read the functional SDC with the
environment variables below. Sign-off reads each file with neither set.

.. table:: SDC variables

   ==================  =======  =================================================================
   Variable            Default  Set to 1
   ==================  =======  =================================================================
   ``PEA_SCAN_FREE``   0        ``scan_en`` and ``test_mode`` have no case analysis and get an
                                input delay (2.0 ns at the tile, 1.0 ns at the slice)
   ``PEA_NO_DRIVERS``  0        no ``set_driving_cell``
   ==================  =======  =================================================================

The flow runs with ``PEA_SCAN_FREE=1``. The shift paths are then timed at the
functional period and get hold repair, which closes ``scan_shift`` too. The
tile's Liberty views are written from the functional SDC with both variables
set, one corner to a session. Without the driving cell the clock port's
driver is not counted into every arc of the view, and with ``scan_en`` free
the views keep the arcs of the scan ports.
