.. ===========================================================================
.. hold_cells.rst
.. Runs H1 and H2: the slice top's hold delay cells by class
.. ===========================================================================

==========================================================
Runs H1 and H2: the slice top's hold delay cells
==========================================================

1. Run
======

The slice top of release 1.1 (layout S8, commit ``e5474ee``) holds 2,496
delay cells that hold repair inserted under the name ``hold*``: 107
``sg13g2_dlygate4sd1_1``, 468 ``sd2`` and 1,921 ``sd3``. They are 10.8% of
the top's 23,202 cells. The repair also left 1,422 buffers of the same name
(1,361 ``sg13g2_buf_1``, 29 ``buf_2``, 32 ``buf_4``), and 115 port and slew
buffers of the top were sized into delay cells. The tile has no delay cell
named ``hold*``. Its 38 delay cells are input buffers (``input*``) sized up
by the repairs, and its 270 ``hold*`` cells are all ``sg13g2_buf_1``.

Run H1 breaks the top's delay cells down with ``make hold-breakdown``
(``checks/hold_cells.tcl``) on the build of release 1.1, which is kept on
the build machine as b11. The check was pointed at it with
``CHECK_ARGS="build_dir=B11"``, B11 being that folder, and a ``BUILD`` folder
of its own for the reports. A session takes about 6 s.

The check links the final slice netlist with the tile netlist and its SPEF
under each instance, at the fast corner with the capacitance scaled by
0.88. It reads the constraints as the layout flow does, with ``scan_en`` and
``test_mode`` free, because that is the timing that the repair met. Each
delay cell is traced forward through buffers, inverters and delay cells to
its end pins, and backward to its start. 2,380 cells reached ends of one
class and took it. The other 116 drive ends of several classes or reach
logic, and they take the class of the worst hold path through them, which
is the path that the repair had to meet. The check then times the worst
hold path through each cell to each of its endpoints.

For every endpoint the report gives the early clock arrival at the
launching register, the late arrival at the capturing pin, their difference
(skew), the clock reconvergence credit (CRPR), the library hold time and the
0.05 ns hold uncertainty. Their sum is the data path that the check needs
("need"). "Without" is the data path less the delay of every repair cell on
it (``hold*`` cells of any master and every delay cell), and "short" is the
need less that. A positive shortfall means the path needs inserted delay on
the extracted layout, and the layout flow adds a repair margin of 0.05 ns
(``hold_margin``) to it.

2. Classes
==========

The delay cells fall into the classes below (fast corner, final layout).

.. table:: Run H1, delay cells by path class

   ==========================================================  =====  ======  =========  ==========  =========
   Class                                                       Cells  Share   Endpoints  Delay (ns)  Endpoints
                                                                                                     short
   ==========================================================  =====  ======  =========  ==========  =========
   SRAM read data into registers                               0      0.0%    0          0           --
   SRAM inputs                                                 2,261  90.6%   1,361      537.0       1,322
   Tile ports                                                  97     3.9%    98         11.9        0
   Scan shift                                                  72     2.9%    97         15.0        2
   Other: ``s_axis_tdata`` and ``m_axis_tready`` to registers  37     1.5%    33         8.6         32
   Other: register to register                                 21     0.8%    44         4.1         0
   Other: register to ``m_axis_tdata``                         6      0.2%    6          1.0         4
   Other: ``scan_en`` to scan enables                          2      0.1%    200 (cap)  0.4         0
   Total                                                       2,496  100%    --         578.0       --
   ==========================================================  =====  ======  =========  ==========  =========

The delay is each cell's own arc delay at the fast corner. The ``scan_en``
cells reach more endpoints than the check's cap of 200 paths a cell.

The same run with ``masters=sg13g2_buf_*`` sorts the 1,422 ``hold*``
buffers: 716 on SRAM inputs, 461 on tile ports, 121 on scan shift and 124 on
other paths. Of their 527 tile-port endpoints, 6 are short.

3. Causes
=========

3.1 SRAM inputs
---------------

The median row of the class is given below. The skew of 0.113 ns is almost
all derate pessimism, which the CRPR of 0.118 ns takes back. The need is the
SRAM's hold time of 0.385 ns and the uncertainty. The path from a register
to an SRAM pin, one clock-to-output and a wire, is 0.172 ns long, so it
falls 0.233 ns short, and 1,322 of the 1,361 endpoints are short. ::

     launch  capture   skew   crpr   hold   unc   need   path inserted without  short  slack  setup
      1.475    1.588  0.113 -0.118  0.385 0.050  0.427  0.614    0.432   0.172  0.233  0.186  7.245  median of each column
      1.454    1.565  0.110 -0.039  0.378 0.050  0.500  0.883    0.737   0.146  0.354  0.384  6.853  3 cells
        from u_store.hold_low[16]$_DFFE_PP_/Q (register)
        to   u_store.u_sram.u_macro/A_DIN[16] (sram)

The hold times are 0.38 to 0.39 ns at the PE and store SRAMs and 0.31 ns at
the staging SRAMs. The store's median data path is 0.440 ns, longer than
the others, but its worst endpoint is 0.376 ns short. The median slack after
repair is 0.186 ns, because a ``sd3`` cell adds about 0.24 ns and most
endpoints need a little more than one. Without the repair margin 1,322
endpoints would still be short against 1,338 with it.

3.2 Tile ports
--------------

All 98 endpoints of the class lie on paths out of the tiles: 89 from a tile
flop into a top register and 9 from a tile flop to a ``scan_out`` port. The
tile flops launch at 1.446 ns (early) and the top registers capture at
1.647 ns (late), but the path is 0.307 ns long without the cells against a
need of 0.076 ns. None of these endpoints is short at the fast or the slow
corner. ::

     launch  capture   skew   crpr   hold   unc   need   path inserted without  short  slack  setup
      1.446    1.647  0.203 -0.083 -0.099 0.050  0.076  0.426    0.111   0.307 -0.236  0.353  6.942  median of each column

The class has no delay cell after the clock stage and 93 after routing
(section 4), so the repair at routing time added them on its global-route
estimate. They are not needed on the extracted wires.

3.3 Scan shift
--------------

The shift paths run from a flop's output to the next flop's ``SCD`` pin,
with a skew of 0.151 ns and a hold time of -0.095 ns. Their median path is
0.155 ns long without the cells against a need of 0.044 ns. 2 of the 97
endpoints are short, and 15 with the repair margin. The class had 20 cells
after the clock stage and 68 after routing.

3.4 Other paths
---------------

The stream input ``s_axis_tdata`` (32 endpoints) has a minimum input delay
of 0.0 ns, counted from the mean-arrival register, and its path is only the
port buffer, which the repair sized into a delay cell. All 32 endpoints are
short by about 0.035 ns. The output stream registers of ``u_ctout`` launch
at 1.393 ns, 0.209 ns before the reference register at which the
``m_axis_tdata`` output delay of 0.0 ns is counted (1.602 ns), so 4 of the 6
endpoints are short by up to 0.053 ns. The register-to-register paths
(``u_seq`` reply data into ``u_apb`` and the like) and the ``scan_en``
paths to the scan enables have no shortfall. ::

   other: port s_axis_tdata to register D: 36 cells, 32 endpoints (ns)
     launch  capture   skew   crpr   hold   unc   need   path inserted without  short  slack  setup
      1.451    1.539  0.086  0.000 -0.101 0.050  0.035  0.464    0.464   0.000  0.034  0.430  3.104  median of each column
   other: register to port m_axis_tdata: 6 cells, 6 endpoints (ns)
      1.393    1.602  0.209 -0.072  0.000 0.050  0.187  0.503    0.338   0.163  0.024  0.318  3.384  median of each column

3.5 SRAM read data
------------------

No delay cell lies on a path from an SRAM output. The SRAM's clock-to-output
delay leaves every read path at least 1.624 ns of hold slack at the fast
corner.

4. Stages
=========

The slice repairs hold in the clock, route and ECO stages with a margin of
0.05 ns. The cells named ``hold*`` in each stage's netlist are counted
below, with the repair's own lines from the stage logs.

.. table:: Cells named hold* after each slice stage, release 1.1

   =====  ===========  =======  ====================================================
   Stage  Delay cells  Buffers  Repair log
   =====  ===========  =======  ====================================================
   clock  2,250        331      1,414 endpoints with hold violations, worst -0.876 ns
                                at ``u_store.u_sram.u_macro/A_DIN[16]``; 2,581 cells
                                inserted, 666 resized
   route  2,485        1,092    150 endpoints within the margin (worst slack 0.000);
                                967 cells inserted, 578 resized, and 29 more
                                inserted within the setup repair
   eco    2,496        1,422    3 endpoints, worst slack 0.027 ns; 341 cells
                                inserted, 121 resized
   final  2,496        1,422    (the ECO netlist)
   =====  ===========  =======  ====================================================

Between the clock stage and the final netlist 342 more cells became
``sd3``, while 246 delay cells were added, so the later repairs also sized
cells up.

The check was run on the clock stage (its database with the tile views and
wires estimated from placement, ``stage=clock``) and on the route stage (its
extraction, ``stage=route``). The classes at each stage are listed below.

.. table:: Delay cells by class after each stage, fast corner

   ==============================  =====  =====  =====
   Class                           clock  route  final
   ==============================  =====  =====  =====
   SRAM inputs                     2,226  2,259  2,261
   Tile ports                      0      93     97
   Scan shift                      20     68     72
   Other                           4      65     66
   ==============================  =====  =====  =====

At the clock stage 1,328 of 1,355 SRAM input endpoints were short, with the
same median need (0.427 ns) and a data path of 0.175 ns. Nearly every SRAM
cell was therefore placed by the first repair, against a real shortfall.
The route stage's cells went onto tile ports, shift and other paths that
show no shortfall on the extracted wires.

5. Dominant cause and fixes
===========================

The SRAM's hold time dominates. It is 0.385 ns of the 0.427 ns median need
at the fast corner, the effective skew (skew and CRPR) is close to zero, and
the repair margin adds only 16 endpoints. SRAM inputs take 90.6% of the
delay cells and 93% of their delay.

The clock tree can take part of it. An SRAM clock pin moved earlier by its
room, which is the clock tree check's advance limit of 0.30 ns on the
tiles' mean less the advance it already has, takes that much off every
shortfall at that SRAM. The check counts an endpoint as covered when the
room exceeds its shortfall and the margin. The figures for each macro are
given below.

.. table:: SRAM input endpoints covered by an advance within the limit

   =================================  =========  ===============  ==========  ===============  ==========
   Macro                              Endpoints  Room, fast (ns)  Covered,    Room, slow (ns)  Covered,
                                                                  fast                         slow
   =================================  =========  ===============  ==========  ===============  ==========
   ``u_ctin.g_sram[0..1]``            82         0.207 to 0.208   62          0.294 to 0.296   11
   ``u_ctout.g_sram[0..1]``           86         0.167 to 0.178   37          0.161 to 0.191   3
   ``u_pemem0`` to ``u_pemem7``       1,099      0.256 to 0.345   449         0.243 to 0.658   245
   ``u_store``                        94         0.263            62          0.477            58
   Total                              1,361                       610                          317
   =================================  =========  ===============  ==========  ===============  ==========

An endpoint sheds its cells only where it is covered at both corners, so an
advance within the limit removes the cells of at most 317 endpoints (23%).
Timing does not stop a larger advance: the read paths keep at least
1.624 ns of hold slack at the fast corner, and the SRAM inputs keep at least
4.201 ns of setup slack at the slow corner. Clearing every SRAM input at the
fast corner needs the largest shortfall plus the margin, 0.26 to 0.43 ns at
each macro, which is beyond its room. The limit of 0.30 ns is the
specification's share of the skew budget for the SRAM clock advance
(Conchoid-PEA layout checks, section 3.2), so a change to it belongs to the
specification.

The constraints have a smaller lever. The stream ports have a minimum
input and output delay of 0.0 ns (Conchoid-PEA constraints, section 3). A
minimum delay that counts the neighbour's own clock-to-output delay could
remove up to 43 cells, but that figure has to come from the neighbour, and
none is taken here. The repair margin of 0.05 ns accounts for 16 SRAM endpoints and 13
shift endpoints.

The 192 cells on tile ports, shift, register-to-register and ``scan_en``
paths with no shortfall cost area and leakage, not timing.

6. Check failures
=================

The check was run on wrong inputs and ended with status 2 each time, as
listed below. Make reports the status as ``Error 2``.

.. table:: Runs of the check on wrong inputs

   ===============================  =========================================================================
   Input                            Line
   ===============================  =========================================================================
   tile only, no slice netlist      ``hold_cells: FAIL  input  .../pea_slice/final/pea_slice.v cannot be read``
   empty build folder               ``hold_cells: FAIL  input  .../pea_tile/final/pea_tile.v cannot be read``
   ``level=tile``                   ``hold_cells: FAIL  cells  no instance hold* of sg13g2_dlygate* in ...``
   ===============================  =========================================================================

The tile has no delay cell named ``hold*``, which the third run shows.

A script error after the design is loaded also ends with status 2. An
early version of the check that read a missing field stopped with
``hold_cells: FAIL  run  key "skew" not known in dictionary``.

On the release 1.2 layout the check first failed its ``annotated`` item on
the 2,224 open outputs of the spare cells, which have no net. The shared
count of the layout checks now leaves out drivers on no net (commit
``374472f``). Run on a copy of the build whose slice SPEF lacks one net, it
counts that driver and fails:

.. code-block:: text

   hold_cells: FAIL  annotated                1 drivers without parasitics

7. Open points
==============

* The route stage's repair timed the global-route estimate, which the check
  cannot rebuild from the stage's files. Why its 150 endpoints were within
  the margin there is unchecked.
* The clock stage is timed after its repair. "Without" takes off the
  inserted cells but not the 666 resized drivers.
* The covered counts assume that an SRAM clock pin moves alone, by the same
  amount early and late. The count for both corners together is only
  bounded.
* A cell that drives ends of several classes is counted once, in the class
  of its worst path.
* The scaled SPEF copies that the checks keep in their report folder are
  reused by name while they are newer than their source. A run on another
  build into the default report folder would take the current build's
  copies, so run H1 used a report folder of its own.
* The router's property lookup failed on some timing path points, so the
  check reads the points with their own methods.

8. Release 1.2
==============

Run H2 is the same check on the release 1.2 layout (T5 and S28, build of
commit e64c140), with ``make hold-breakdown``. The top holds 1,947 delay
cells, 544 fewer than in H1.

.. table:: Classes in H1 and H2

   ==============================  ==========  ==========
   Class                           H1 (1.1)    H2 (1.2)
   ==============================  ==========  ==========
   SRAM read data into registers   0           0
   SRAM inputs                     2,261       1,914
   Tile ports                      97          17
   Scan shift                      72          3
   Other                           66          13
   Total                           2,496       1,947
   ==============================  ==========  ==========

The median SRAM input still needs 0.393 ns of hold (0.391 ns of it the
SRAM's hold time) and is 0.166 ns long without its cells, so it falls 0.220
ns short, and 1,296 endpoints take about 1.5 cells each. The SRAM clock pins
now arrive a median 0.047 ns after their launch registers at the fast
corner, against 0.113 ns in H1, because the release 1.2 tree reaches each
SRAM and its registers on a longer shared branch. That accounts for the 347
fewer SRAM input cells. The other classes fell from 235 to 33 cells because
the route stage no longer repairs hold on the global route's estimate (run
record of the release 1.2 layout, section 5).

.. table:: Delay cells after each stage

   =====  ==========  ==========
   Stage  H1 (1.1)    H2 (1.2)
   =====  ==========  ==========
   clock  2,250       1,906
   route  2,485       1,924
   eco    2,496       1,947
   =====  ==========  ==========

The count is what it is because of the SRAM's own hold time. A clock fix
would need each SRAM pin 0.26 to 0.43 ns further ahead at the fast corner
(section 5), beyond the clock check's SRAM advance limit of 0.30 ns on the
tiles' mean. No constraint asks for
more than the SRAM's Liberty and the 0.05 ns uncertainty of the
specification, and the flow's own hold margin of 0.05 ns changes the short
count by about one percent (section 5).
