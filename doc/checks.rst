.. ===========================================================================
.. checks.rst
.. Pin, clock tree and flat timing checks
.. ===========================================================================

=============================
Conchoid-PEA layout checks
=============================

1. Design
=========

The slice is signed off with each tile instance timed by the tile's Liberty
view, so sign-off never sees a path inside a tile together with the slice
around it. It does not judge flat timing, the tile views against the tile
layout, the clock tree across both levels, or whether abutting tile pins line
up. Four scripts in ``checks/`` cover these points. Each reads the hand-over
files of the levels, holds them to the limits of section 3, prints one line
for every item, writes a report to ``build/checks/<name>.rpt`` and exits
with a non-zero status when a limit is missed.

The scripts use OpenROAD's commands only. They are run by the router. The
pin check also runs in ``openroad``, and the timing scripts in OpenSTA's
standalone ``sta``. ``checks/lib.tcl`` holds the settings, view loading and
report procedures that the four share.

2. Running the checks
=====================

The make fragment ``checks/checks.mk`` is included at the end of the top
Makefile with the line below, since it uses the build folder and the
router's command line defined there.

.. code-block:: make

   include checks/checks.mk

Its targets are listed below. None of them rebuilds a layout stage. Each
reads the files as they stand.

.. table:: Check targets

   ================  ================================  =========================================
   Target            Script                            Reports
   ================  ================================  =========================================
   ``check-pins``    ``checks/pin_offsets.tcl``        ``pin_offsets.rpt``
   ``check-clock``   ``checks/clock_tree.tcl``         ``clock_tree.rpt``
   ``check-flat``    ``checks/flat_timing.tcl``        ``flat_timing_<corner>.rpt`` and ``.paths``
   ``check-model``   ``checks/model_vs_flat.tcl``      ``model_vs_flat_<corner>.rpt``
   ``checks``        all four                          all of the above
   ================  ================================  =========================================

The timing targets run once for every corner in ``CHECK_CORNERS`` (``slow
fast``), one corner a session, because a session with several corners mixes
their clock latencies. ``check-model`` runs ``check-flat`` of the same
corner first, since it compares against the path table that the flat run
writes. ``make -k checks`` runs every check even when one fails.

Settings and limits are given in ``CHECK_ARGS`` as ``name=value`` pairs.
A pair written ``script.name=value`` (for example
``model_vs_flat.tile_lib=...``) goes to that script alone. A name that the
script does not know stops it. The exit status is 0 when every item passes,
1 when a limit is missed and 2 when an input cannot be read or a setting is
unknown. The full tool log of each run is kept beside its report as
``build/checks/<name>.log``.

.. table:: Common settings

   ==================  ===============================================  ==========================================
   Setting             Default                                          Use
   ==================  ===============================================  ==========================================
   ``build_dir``       ``build``                                        where the level folders are read from
   ``tile_netlist``    ``<build_dir>/pea_tile/final/pea_tile.v``        tile netlist of flat timing
   ``tile_spef``       ``<build_dir>/pea_tile/final/pea_tile.spef``     tile parasitics, read once per instance
   ``slice_netlist``   ``<build_dir>/pea_slice/final/pea_slice.v``      slice netlist
   ``slice_spef``      ``<build_dir>/pea_slice/final/pea_slice.spef``   slice parasitics
   ``corner``          ``slow``                                         ``slow`` or ``fast``
   ==================  ===============================================  ==========================================

Where a level has no ``final`` folder yet, its ``eco`` and then its
``route`` stage are read.

3. Checks and limits
====================

3.1 Pin offsets
---------------

Tiles abut through 19.68 um channels, and a straight Metal3 wire must join
each east pin to the west pin of the next tile. The check reads the tile
abstract (``build/pea_tile/views/pea_tile.lef``) and the slice DEF (the
final one, else the placed one). It compares the centre of each east pin
along the edge with that of its west partner, and checks that each sits on
its own edge. At the slice it also compares the transformed pins of every
pair of neighbouring tile instances. Two pins of a pair may lie at most one
manufacturing grid step apart (0.005 um, ``grid_um``). The pairs are given
below.

.. table:: Pin pairs

   ==========  =========================  =========================
   Item        East pin                   West partner
   ==========  =========================  =========================
   tile        ``mesh_e_out[r]``          ``mesh_w_in[r]``
   tile        ``mesh_e_in[r]``           ``mesh_w_out[r]``
   tile        ``sp_out[r]``              ``sp_in[r]``
   slice       ``mesh_e_out[r]``          ``mesh_w_in[r]``
   slice       ``mesh_e_in[r]``           ``mesh_w_out[r]``
   tile_links  the tile pairs of tile t   the partners in tile t+1
   ==========  =========================  =========================

The files can be changed with ``tile_lef``, ``slice_def`` and
``slice_lefs`` (the SRAM abstracts).

3.2 Clock tree
--------------

The clock check times the routed slice flat, with the tile netlist and its
SPEF under every tile instance, at the slow corner. Every figure is a late
arrival of ``clk``, with the 5% late derate of the constraints. The sinks
are the clock pins of every register and SRAM, by their triggering edge.
Clock gates are left out, since their latches belong to the tree. A tile's
clock pin is hierarchical and has no arrival of its own, so it is timed at
the input of the tile's root buffer, the first cell behind it. The wire
between the two is a few picoseconds long.

.. table:: Clock tree limits

   ==================  ===================================================  ==========  ========================
   Item                Figure                                               Limit (ns)  Setting
   ==================  ===================================================  ==========  ========================
   tile_insertion      each tile's clock pin to its last flop, for each of  2.7         ``tile_insertion_ns``
                       the four instances
   tile_pin_spread     latest less earliest of the four tile clock pins     0.15        ``tile_pin_spread_ns``
   slice_insertion     slice ``clk`` port to the last sink                  5.1         ``slice_insertion_ns``
   skew                latest less earliest sink of the whole slice         0.8         ``skew_ns``
   ==================  ===================================================  ==========  ========================

The report also gives the shares of the skew budget (skew inside a tile,
slice registers against the mean of the tile flops, SRAM clock advance) as
information, and the earliest and latest sinks. With ``level=tile`` the
check times the tile alone and judges only the tile insertion. It then
starts at the tile's own root buffer too, so the driving cell of the tile
constraints is left out.

3.3 Flat timing
---------------

The flat check links the slice netlist with the tile netlist under its four
instances, reads the slice SPEF and the tile SPEF once per instance with
``-path``, and reads the functional slice constraints as sign-off does,
with ``scan_en`` and ``test_mode`` held at 0. The parasitics are read before
the constraints, because the constraints count the port delays from a
register chosen by its routed clock arrival. The report names that register.

Setup and hold WNS and TNS are given for the whole slice. A tile-port path is
the worst path through one signal pin of a tile instance. Every such path is
listed with its slack, start and end, once for setup and once for hold,
together with the worst slack for each tile and port group. The clock pin,
and ``scan_en`` and ``test_mode`` under case analysis, have no timed path.

.. table:: Flat timing limits

   ===============  ==================================  ==========  =========================
   Item             Figure                              Limit (ns)  Setting
   ===============  ==================================  ==========  =========================
   setup            WNS of the slice                    0           ``min_setup_slack_ns``
   hold             WNS of the slice                    0           ``min_hold_slack_ns``
   tile_port_setup  worst setup slack of a tile pin     0           ``min_setup_slack_ns``
   tile_port_hold   worst hold slack of a tile pin      0           ``min_hold_slack_ns``
   ===============  ==================================  ==========  =========================

One SPEF of each level serves both corners, as the flow extracts only one.

3.4 Tile views against flat timing
----------------------------------

The comparison times the slice again with ``build/pea_tile/views/
pea_tile_<corner>.lib`` in place of the tile netlist, in a session of its
own, and finds the worst setup and hold path through every tile pin. A path
ends at an input pin of the view, so inputs are found by their check there.
The difference is the view's slack less the flat slack of the same pin and
kind. The limit is 0.100 ns on every tile-port path (``limit_ns``), and a pin
that is timed on one side only fails too. The report lists the worst
differences with the differences of arrival and required time, so that a
launch-side error of the view can be told from a change on the capture side.
The differences are also summed up separately for paths whose other end is
a slice port and for those that end at a slice register.

4. Results
==========

4.1 Databases
-------------

The checks were run on two hand-overs of the same tile. S1 is the slice
hand-over found when the scripts were written, and S2 is the next one, laid
out around the same tile views. Both were copied to ``build/checks/inputs`` before the runs, and
S2 is also what ``build/pea_*/final`` held when ``make checks`` was run on
it without settings. The files are identified by their sha1 below.

.. table:: Checked files

   ======================================  ============  ============
   File                                    S1            S2
   ======================================  ============  ============
   ``pea_tile/final/pea_tile.v``           ``3d393782``  ``3d393782``
   ``pea_tile/views/pea_tile.lef``         ``c82ed205``  ``c82ed205``
   ``pea_tile/views/pea_tile_slow.lib``    ``4ab494ca``  ``4ab494ca``
   ``pea_tile/views/pea_tile_fast.lib``    ``af27d4fe``  ``af27d4fe``
   ``pea_slice/final/pea_slice.v``         ``d3b5ced6``  ``a46e2b53``
   ``pea_slice/final/pea_slice.def``       ``8bedfb53``  ``2339b6ba``
   ======================================  ============  ============

4.2 Figures
-----------

The figures of S2 are given below. Every check passes on S2.

.. table:: Results on S2

   ==========================================  ==================  =========  ======
   Item                                        Value               Limit      Result
   ==========================================  ==================  =========  ======
   Tile pin pairs on one offset                48 of 48, 0.000 um  0.005 um   pass
   Slice pin pairs on one offset               32 of 32, 0.000 um  0.005 um   pass
   Tile links on one offset                    144 of 144          0.005 um   pass
   Tile insertion, u_tile0 to u_tile3 (ns)     1.487 to 1.492      2.7        pass
   Tile clock pins, arrival (ns)               1.555 to 1.639      none
   Tile clock pin spread (ns)                  0.084               0.15       pass
   Slice insertion (ns)                        3.188               5.1        pass
   Skew over 26,948 sinks (ns)                 0.326               0.8        pass
   Flat setup WNS, slow / fast (ns)            +0.436 / +2.844     0          pass
   Flat hold WNS, slow / fast (ns)             +0.234 / +0.068     0          pass
   Tile-port setup, slow / fast (ns)           +2.869 / +4.102     0          pass
   Tile-port hold, slow / fast (ns)            +0.436 / +0.137     0          pass
   View less flat, slow (ns)                   -0.080 to +0.084    0.100      pass
   View less flat, fast (ns)                   -0.097 to +0.054    0.100      pass
   ==========================================  ==================  =========  ======

TNS is zero in every flat run. The tile alone, timed with ``level=tile``,
reaches its last flop 1.513 ns after its root buffer, against 1.49 ns inside
the slice, where the slice tree drives the tile pin with a sharper edge.

The shares of the skew budget on S2 are 0.153 ns inside a tile (0.25), 0.084
ns between tile pins (0.15) and up to 0.179 ns of SRAM advance (0.30). The
slice registers lie up to 0.147 ns from the mean of the tile flops, over
their 0.10 ns share, while the total stays within 0.8 ns.

4.3 Port paths of the views
---------------------------

On every tile-port path whose other end is a register, the views agree with
flat timing within 8 ps in every run that was made. The whole
difference lies on paths to and from slice ports, and there it is all on the
capture side. The constraints count the port delays from the register whose
clock arrival is nearest the mean, and that mean takes in the 21,816 tile
flops only in the flat session. The two sessions therefore pick registers in
different parts of the tree, and both the capture edge and the common-path
credit of a port path change. On S1 this failed the slow corner:

.. code-block:: text

   model_vs_flat: port delays from u_ctout.g_bank[1].g_plane[6].plane_q[24]$_DFF_P_/CLK, late arrival 3.018 ns
   model_vs_flat: FAIL  slack_difference         4376 of 4424 tile-port paths within 0.100 ns, worst -0.189 ns at u_tile0/scan_out[4] min
   model_vs_flat: info  setup to or from a slice register, view minus flat -0.008 to +0.005 ns over 2084 paths

     pin                      kind      flat      view     slack   arrival  required  flat path
     u_tile0/scan_out[4]      min      0.857     0.668    -0.189    +0.004    +0.193  u_tile0/g_pair[2]...sr_q[31]$_DFF_P_/Q -> scan_out[4]
     u_tile0/scan_out[4]      max      5.575     5.387    -0.189    +0.005    -0.184  u_tile0/g_pair[2]...sr_q[31]$_DFF_P_/Q -> scan_out[4]

On S2 the same paths came within 0.097 ns, so the result depends on which
register the mean lands on after each rerun. The flat session on S1 took a
tile flop (``u_tile0/g_pair[2].g_column[1].g_row[10].u_pe.sr_q[11]``) as the
reference. The standalone timer ranks the candidates in its own way and
picked yet another register, which moved the same port slacks by up to
0.27 ns against the router's flat run. The flat table and the comparison
must therefore come from the same timer: the view session of S2 in ``sta``,
compared with the router's flat table, differed by up to 0.264 ns on port
paths and by 8 ps on register paths.

5. Failure runs
===============

Each check was run once on a wrong input or a tightened limit to see it
fail. The commands and their verdict lines are given below. Each ended with
exit status 1 from the script and 2 from make.

.. code-block:: text

   $ make check-pins CHECK_ARGS="build_dir=build/checks/inputs tile_lef=build/checks/bad/pea_tile_moved.lef"
   pin_offsets: FAIL  tile                     47 of 48 pairs on one offset, worst 0.420 um, limit 0.005 um
   pin_offsets:       tile mesh_e_out[3] at 456.120 um, mesh_w_in[3] at 455.700 um
   pin_offsets: pass  slice                    32 of 32 pairs on one offset, worst 0.000 um, limit 0.005 um
   pin_offsets: FAIL  tile_links               141 of 144 links between 4 tiles on one offset
   pin_offsets: FAIL, 2 failed, report /work/main/build/checks/pin_offsets.rpt

   $ make check-clock CHECK_ARGS="build_dir=build/checks/inputs tile_pin_spread_ns=0.05"
   clock_tree: FAIL  tile_pin_spread          0.084 ns between the four tile clock pins, limit 0.05
   clock_tree: FAIL, 1 failed, report /work/main/build/checks/clock_tree.rpt

   $ make check-flat CHECK_CORNERS=fast CHECK_ARGS="build_dir=build/checks/inputs min_hold_slack_ns=0.1"
   flat_timing: FAIL  hold                     WNS 0.068 ns, TNS 0.000 ns, limit 0.100
   flat_timing: FAIL, 1 failed, report /work/main/build/checks/flat_timing_fast.rpt

   $ make check-model CHECK_CORNERS=fast CHECK_ARGS="build_dir=build/checks/inputs \
         model_vs_flat.tile_lib=build/checks/inputs/pea_tile/views/pea_tile_slow.lib"
   model_vs_flat: model setup WNS 2.500 ns, hold WNS -0.348 ns
   model_vs_flat: FAIL  slack_difference         1 of 4424 tile-port paths within 0.100 ns, worst -2.587 ns at u_tile3/mem_wdata[113] max
   model_vs_flat: FAIL, 1 failed, report /work/main/build/checks/model_vs_flat_fast.rpt

The wrong LEF is a copy of the tile abstract with ``mesh_e_out[3]`` moved
0.42 um north. The wrong view is the slow tile view timed with the fast cell
libraries.

6. Known limits
===============

The following are not covered or not settled:

* The port reference of section 4.3 can fail the view comparison on a
  layout whose views are right. A reference register fixed by name in the
  slice constraints, or one taken among the slice registers alone in both
  sessions, would remove it.
* Only the functional mode of ``clk`` is checked. The ``pclk`` tree and the
  scan shift mode are not.
* The slow and fast corners read the same SPEF, so the fast corner has no
  minimum RC.
* OpenROAD's own ``openroad`` stops at ``link_design`` without a
  technology LEF, which the timing scripts do not read, so they were run in
  the router and in ``sta`` only. ``sta`` took 54 s for the clock check, 75 s
  for the view session and 10 minutes for the flat timing of one corner,
  against about 4 s each in the router.
* The slice SPEF of both runs has a net (``net287``) whose tie cell and
  SRAM pins the netlist does not join to it, and one tie cell output is
  left without parasitics.
