.. ===========================================================================
.. checks.rst
.. Pin, clock tree, flat timing and base layer checks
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

The scripts use OpenROAD's commands only and are run by the router.
``checks/lib.tcl`` holds the settings, view loading, port offsets and report
procedures that they share. ``checks/faults.tcl`` writes the wrong inputs of
section 4.2.

2. Running the checks
=====================

The make fragment ``checks/checks.mk`` is included at the end of the top
Makefile, since it uses the build folder and the router's command line
defined there. None of its targets rebuilds a layout stage. Each reads the
files as they stand. The targets are listed below.

.. table:: Check targets

   ===========================  ==================================  ==============================================
   Target                       Script                              Reports, in ``build/checks`` unless a folder
                                                                    is named
   ===========================  ==================================  ==============================================
   ``check-pins``               ``checks/pin_offsets.tcl``          ``pin_offsets.rpt``
   ``check-clock``              ``checks/clock_tree.tcl``           ``clock_tree_<corner>.rpt``
   ``check-flat``               ``checks/flat_timing.tcl``          ``flat_timing_<corner>.rpt``, ``.paths``,
                                                                    ``.offsets``
   ``check-model``              ``checks/model_vs_flat.tcl``        ``model_vs_flat_tile_<corner>.rpt``, and
                                                                    ``_flat.rpt`` with the ``.flat`` table
   ``check-model-slice``        ``checks/model_vs_flat.tcl``        ``model_vs_flat_slice_<corner>.rpt``
   ``check-exit``               pins, clock and tile views          as above
   ``check-faults``             ``checks/faults.tcl``, then         ``faults/``
                                pins, clock and tile views
   ``check-faults-``            ``checks/slice_view_faults.tcl``,   ``faults/`` (section 3.4)
   ``model-slice``              then the slice views at slow
   ``checks``                   all but the slice views             as above
   ``check-base-layers``        ``checks/base_layers.py``           ``base_layers/<level>.rpt`` (section 3.7)
   ``check-links``              ``checks/row_links.tcl``            ``row_links_<corner>.rpt``, ``.links``,
                                                                    ``row_links.rpt`` (section 3.8)
   ``check-links-flat``         ``checks/row_links.tcl``            ``row_links_flat_<corner>.rpt``
   ``check-faults-links``       ``checks/row_links.tcl`` with a     ``faults/`` (section 4.2)
                                skew beyond its window
   ``check-folds``              ``checks/fold_links.tcl``           ``fold_links_<corner>.rpt``, ``.links``,
                                                                    ``fold_links.rpt`` (section 3.8)
   ``check-faults-folds``       ``checks/fold_links.tcl`` with a    ``faults/`` (section 4.2)
                                route beyond its window
   ``check-arrangement``        ``checks/arrangement.py``           ``arrangement_<run>.rpt``, ``.def``
                                                                    (section 3.10)
   ``check-faults-``            ``checks/arrangement.py`` on        ``arrangement_faults/``
   ``arrangement``              four wrong inputs
   ``check-current``            ``checks/current_density.py``       ``current_density.rpt`` (section 3.9)
   ``check-faults-current``     ``checks/current_density.py``       ``current_faults/<case>.rpt``
                                on two wrong inputs
   ``check-abstract``           ``checks/abstract.py``              ``abstract.rpt`` (section 3.11)
   ``check-faults-abstract``    ``checks/abstract.py`` on four      ``abstract_faults/``
                                wrong inputs
   ``check-resolved-sdc``       ``checks/port_reference.tcl``       ``build/handoff/work/resolved_checks/``
                                                                    (section 3.12)
   ``check-faults-``            ``flow/resolve_sdc.tcl`` with a     ``build/handoff/work/resolved_checks/faults/``
   ``resolved-sdc``             far reference, then
                                ``checks/port_reference.tcl``
   ``check-grade-views``        ``flow/handoff.tcl`` with the       ``build/handoff/work/grade_135/``
                                135 MHz constraints                 (section 3.12)
   ``check-faults-``            ``flow/handoff.tcl`` with the       ``build/handoff/work/grade_fault.log``
   ``grade-views``              scan shift constraints
   ``check-faults-bench``       the simulator's reset run on each   ``build/bench135/faults/`` (section 3.13)
                                case of ``tests/cases/bench_135``
   ===========================  ==================================  ==============================================

The timing targets run once a corner, one corner a session, because a
session with several corners mixes their clock latencies. ``check-flat`` and
``check-model`` run at every corner of ``CHECK_CORNERS`` (``slow typ fast``)
and ``check-clock`` at every corner of ``CLOCK_CORNERS`` (``slow fast``).
Each comparison runs ``check-flat`` of its corner first, because it takes
the port offsets from there (section 3.4). ``make -k checks`` runs every
check even when one fails.

Settings and limits are given in ``CHECK_ARGS`` as ``name=value`` pairs.
A pair written ``script.name=value`` (for example
``model_vs_flat.view_lib=...``) goes to that script alone. A name that the
script does not know stops it. The exit status is 0 when every item passes,
1 when a limit is missed and 2 when an input cannot be read or a setting is
unknown. An error of the timer or of the script also ends with status 1, and
make prints its ``Error`` line. The full tool log of each run is kept beside its report as
``build/checks/<name>.log``. The common settings are given below.

.. table:: Common settings

   ==================  ===============================================  ==========================================
   Setting             Default                                          Use
   ==================  ===============================================  ==========================================
   ``build_dir``       ``build``                                        where the level folders are read from
   ``tile_netlist``    ``<build_dir>/pea_tile/final/pea_tile.v``        tile netlist of flat timing
   ``tile_spef``       ``<build_dir>/pea_tile/final/pea_tile.spef``     tile parasitics, read once per instance
   ``slice_netlist``   ``<build_dir>/pea_slice/final/pea_slice.v``      slice netlist
   ``slice_spef``      ``<build_dir>/pea_slice/final/pea_slice.spef``   slice parasitics
   ``corner``          ``slow``                                         ``slow``, ``typ`` or ``fast``
   ==================  ===============================================  ==========================================

Where a level has no ``final`` folder yet, its ``eco`` and then its
``route`` stage are read.

The own checks read the slice in ``build/pea_slice`` and the sources of
the repository. Two make variables name another slice build and source
root, as a metal-only change on the released database needs (Conchoid-PEA
physical flow, section 11). ``make signoff`` and ``make ci`` leave both at
their defaults. They are given below.

.. table:: Slice build of the own checks

   ===============  =============  ==============================================================
   Variable         Default        Use
   ===============  =============  ==============================================================
   ``SLICE_BUILD``  ``pea_slice``  folder under ``build`` whose ``final`` files are the slice's
   ``SLICE_SRC``    empty          root of the RTL and bench of that build, the repository when
                                   empty
   ===============  =============  ==============================================================

With another slice build, the timing checks get its netlist and SPEF
(``slice_netlist``, ``slice_spef``), the pin check its DEF (``slice_def``)
and the spare check of the slice its database (``db``), each as a setting
of that script ahead of ``CHECK_ARGS``. The test and power checks copy the
slice from that build and run the bench of the source root. The
equivalence check proves the build's final netlist against the RTL of the
source root with that build's synthesis hints, and the four-state reset
check simulates the RTL and bench of the source root. Reports and work go
to folders of their own (``build/checks_<build>``,
``build/powerscan_<build>``, ``build/equiv/<build>`` and
``build/xcheck_<build>``), because the timing checks keep scaled SPEF copies
by date and would take a copy of the other build. ``check-model-slice``
compares with the hand-off views, which are those of ``build/pea_slice``,
so it stops with status 2 for another ``SLICE_BUILD`` unless that build is
named in ``SLICE_OWN_VIEWS``.

A slice build named in ``SLICE_OWN_VIEWS`` (empty by default) keeps its
committed views and its hand-off in folders of its own, ``views/<build>``
and ``build/handoff_<name>``, where the name is the build's without
``pea_slice_``. For such a build the link and fold checks read its views
instead of ``views/pea_slice``, the flat link session and
``check-model-slice`` read its hand-off instead of ``build/handoff``, and
the guard does not apply. The tile hand-off is taken from
the same folder where it holds a ``pea_tile`` folder, else from
``build/handoff/pea_tile``.

The timing checks judge the 125 MHz grade (8.0 ns) unless ``GRADE=135``
is given on the make line, which selects the 135 MHz grade (7.4 ns). The
grade changes the inputs below and nothing else. The reports then go to a
folder with the suffix ``_135`` (``build/checks_135`` for the slice of
``build/pea_slice``), so the reports of the two grades of one layout stand
side by side.

.. table:: Inputs that follow the grade

   =========================  ===================================  ===================================
   Check                      125 MHz (default)                    ``GRADE=135``
   =========================  ===================================  ===================================
   flat timing, views         ``pea_slice_func.sdc``               ``pea_slice_func_135.sdc``
   against flat timing
   clock tree, hold cells     ``pea_tile_func.sdc``,               ``pea_tile_func_135.sdc``,
                              ``pea_slice_func.sdc``               ``pea_slice_func_135.sdc``
   links, folds               ``period_ns`` 8.0                    ``period_ns`` 7.4
   fold route                 ``FOLD_ROUTE_UM`` 1333.92            ``FOLD_ROUTE_UM`` 1354.08
   link and fold fault runs   windows in ``build/checks``          windows in ``build/checks_135``
   arrangement                ``pin_currents.rpt``, 31.43 mW       ``pin_currents_135.rpt``, 33.97 mW
   =========================  ===================================  ===================================

The tile and slice views carry no period, so the same views are compared
at both grades. The link skew window is set by hold at the fast corner and
is the same at both grades, while every setup slack and the most of every
fold window shrink by the 0.6 ns of period (runs G1 to G4). The link and
fold fault runs therefore read the window report of their own grade
(section 4.2). ``make grade135-<target>`` runs one target at 135 MHz as a
step of its own, for example ``make grade135-check-flat``. ``make signoff``
runs the layout checks of ``SLICE_CHECKS`` (Makefile) at both grades this
way, and the checks of ``GRADE_CHECKS``, each of which covers both grades
in one run, once. The full loads of the arrangement are those of layout
N17 in the power check of the 2.1 record (section 3.10).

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
SPEF under every tile instance, at the slow and at the fast corner. Every
figure is a late arrival of ``clk``, with the 5% late derate of the
constraints. The sinks are the clock pins of every register and SRAM, by
their triggering edge. Clock gates are left out, since their latches belong
to the tree. A tile's clock pin is hierarchical and has no arrival of its
own, so it is timed at the input of the tile's root buffer, the first cell
behind it. The wire between the two is a few picoseconds long.

The advance of an SRAM is the mean arrival of the tile flops less the
arrival at the SRAM's clock pin, so an SRAM clocked early has a positive
advance. Every one of the 13 SRAM clock pins is listed with its arrival and
advance. Neither the constraints document nor the SDC gives the SRAM inputs
a hold budget of their own (their hold paths have the 0.05 ns hold
uncertainty of every ``clk`` path). The only number is the specification's
share of the skew budget for the SRAM clock advance, 0.30 ns, and that is
the limit applied. The limits are given below.

.. table:: Clock tree limits

   ==================  ===================================================  ==========  ========================
   Item                Figure                                               Limit (ns)  Setting
   ==================  ===================================================  ==========  ========================
   tile_insertion      each tile's clock pin to its last flop, for each of  2.7         ``tile_insertion_ns``
                       the four instances
   tile_pin_spread     latest less earliest of the four tile clock pins     0.15        ``tile_pin_spread_ns``
   slice_insertion     slice ``clk`` port to the last sink                  5.1         ``slice_insertion_ns``
   skew                latest less earliest sink of the whole slice         0.8         ``skew_ns``
   sram_advance        largest advance of an SRAM clock pin                 0.30        ``sram_advance_ns``
   ==================  ===================================================  ==========  ========================

Each share of the skew budget in the specification (Conchoid-PEA
specification, section 12) is reported with its figure and whether it lies
inside the share. The pin spread, the SRAM advance and the total are also
limits above. The other two shares are reported only, since a tree may
trade one share against another as long as the total holds. The shares are
given below.

.. table:: Skew budget shares in the report

   =====================================  ===========  ===================================================
   Share                                  Budget (ns)  Figure
   =====================================  ===========  ===================================================
   Skew inside a tile                     0.25         largest spread of the flop arrivals of one tile
   Spread of the four tile clock pins     0.15         as ``tile_pin_spread``
   Top registers against the tiles' mean  0.10         largest distance of a top register from the mean
                                                       arrival of the tile flops
   SRAM clock advance                     0.30         as ``sram_advance``
   Total                                  0.80         as ``skew``
   =====================================  ===========  ===================================================

The report also lists the earliest and latest sinks. With ``level=tile``
the check times the tile alone and judges only the tile insertion and the
tile's gate sets. It then starts at the tile's own root buffer too, so the
driving cell of the tile constraints is left out. The tile has no SRAM.

A tree edit can move a sink behind another clock gate without changing any
arrival by much, so no timing item would see it. The check therefore also
compares the clock gates above every sink of the routed netlist with those
of the synthesized netlist, which has no tree buffers. From each root clock
it follows the netlist through buffers, inverters and clock gates. Every
other input that it reaches is a sink: the clock pins of registers, SRAMs
and tile instances, the clock pin of every gate, and any data or logic
input that a clock reaches. A sink's gate set is the gates between the root
and the sink, without the sink's own gate. Clock gates, buffers and pin
directions are taken from the Liberty views (a gate is a cell with
``clock_gating_integrated_cell``), so a new gate master needs no change of
the check. The netlists are read as text and compared by name, so the
figures are the same at every corner and grade. The items are given below.

.. table:: Gate set items

   ==============  ===========================================================  ===============
   Item            Fails when                                                   Roots
   ==============  ===========================================================  ===============
   gate_sets       a slice sink has another gate set than in synthesis, or is   ``clk``,
                   found on one side only                                       ``pclk``
   gate_sets_tile  the same for the tile's final netlist                        ``clk``
   ==============  ===========================================================  ===============

Every difference is listed in the report as the sink with both gate sets,
and the first 20 in the log. A netlist with a statement that is not a
declaration, an assignment or an instance, a second module, a master that
no library holds, or a pin reached from two roots stops the check with
status 2.

Synthesis tags each register with the kind of flop it was mapped from (for
example ``$_DFFE_PP_``). Sinks are named without that tag, because a
metal-only change can alter a register's function while the router keeps
its old name and the new synthesis its new tag. A register that such a
change built from a spare cell has no synthesized name at all. It is paired
with the register that it stands for in ``sink_pairs``, and the report
names every pair that was applied. The settings are given below.

.. table:: Gate set settings

   =================  ==============================================  ===========================================
   Setting            Default                                         Use
   =================  ==============================================  ===========================================
   ``slice_synth``    ``synth/pea_slice.v`` of the build that holds   synthesized slice netlist
                      ``slice_netlist``, else of ``build/pea_slice``
   ``tile_synth``     the same for ``tile_netlist``                   synthesized tile netlist
   ``gate_roots``     ``clk pclk`` (slice), ``clk`` (tile)            root clock ports
   ``level_masters``  ``pea_tile``                                    masters whose pins are sinks
   ``sink_pairs``     ``spare65_sdfrbpq_1_0``                         routed and synthesized instance, in pairs
                      ``u_seq.illegal_flag$_SDFFE_PP0P_``
   ``shown``          20                                              differences printed in the log
   =================  ==============================================  ===========================================

``make check-faults-clock-gates`` (``checks/clock_faults.mk``) writes a copy
of the slice netlist of ``SLICE_BUILD`` with ``checks/clock_fault.tcl``, in
which the store SRAM's ``A_CLK`` is moved onto the output of the
sequencer's reply gate (``CLOCK_FAULT_SRAM`` and ``CLOCK_FAULT_GATE``). It
then runs the clock check on the copy with the build's SPEF and synthesized
netlist at ``FAULT_CORNER``, and passes only when the check ends with
status 1 and fails ``gate_sets``. Its files go to ``clock_faults`` in the
reports folder of the build, or to ``CLOCK_FAULTS``. ``make
check-hold-count`` in the same file counts the hold delay cells of the
final netlist of ``SLICE_BUILD`` by path class at the fast and the slow
corner (``checks/hold_cells.tcl`` with its setting ``slice_build``).

3.3 Flat timing
---------------

The flat check links the slice netlist with the tile netlist under its four
instances, reads the slice SPEF and the tile SPEF once per instance with
``-path``, and reads the functional slice constraints as sign-off does,
with ``scan_en`` and ``test_mode`` held at 0. The parasitics are read before
the constraints, because the constraints count the port delays from a
register chosen by its routed clock arrival. The report names that register,
and the ``.offsets`` file keeps its early and late arrival for each clock.

Setup and hold WNS and TNS are given for the whole slice. A tile-port path is
the worst path through one signal pin of a tile instance. Every such path is
listed with its slack, start and end, once for setup and once for hold,
together with the worst slack for each tile and port group. The clock pin,
and ``scan_en`` and ``test_mode`` under case analysis, have no timed path.
The limits are given below.

.. table:: Flat timing limits

   ===============  ==================================  ==========  =========================
   Item             Figure                              Limit (ns)  Setting
   ===============  ==================================  ==========  =========================
   setup            WNS of the slice                    0           ``min_setup_slack_ns``
   hold             WNS of the slice                    0           ``min_hold_slack_ns``
   tile_port_setup  worst setup slack of a tile pin     0           ``min_setup_slack_ns``
   tile_port_hold   worst hold slack of a tile pin      0           ``min_hold_slack_ns``
   ===============  ==================================  ==========  =========================

3.4 Views against flat timing
-----------------------------

The comparison times the same ports in two sessions of its own, one flat and
one with a timing view, and finds the worst setup and hold path through
every port of the level. The difference is the view's slack less the flat
slack of the same port and kind. The limit is 0.100 ns on every port path
(``limit_ns``), and a port that is timed on one side only fails too. The
report lists the worst differences with the differences of arrival and
required time, so that a launch-side error of a view can be told from a
change on the capture side. The differences are also summed up separately
for paths whose other end is a slice port and for those that end at a
slice register. The two levels are given below.

.. table:: Comparison levels

   =========  ======================================  ======================================  =====================
   ``level``  Flat session                            View session                            Ports compared
   =========  ======================================  ======================================  =====================
   ``tile``   slice with the tile netlists            slice with ``pea_tile_<corner>.lib``    signal pins of the
                                                      under the four tile instances           four tile instances
   ``slice``  slice with the tile netlists            ``pea_slice_<corner>.lib`` alone in a   signal ports of the
                                                      host netlist with the slice's ports     slice
   =========  ======================================  ======================================  =====================

Where a port has paths in several path groups, such as its clock's, the
path delay group and the asynchronous group, the worst of them counts. At
the slice level the comparison also takes the worst path from each input
port to each output port that it reaches without passing a register, or
through a register's clear, as ``rst_n`` reaches ``s_axis_tready``,
``m_axis_tvalid`` and ``done``. Such a pair is a row ``INPUT->OUTPUT``, and a
pair timed on one side only fails like a port.

The slice's asynchronous inputs ``rst_n`` and ``presetn`` are the only
exceptions (``exceptions``), each judged in an item of its own
(``exception_rst_n``, ``exception_presetn``). Their bound in the constraints
ignores clock latency, which a Liberty view can't carry, so the view's checks
against clk and pclk count the clock arrival at the capture register that
flat timing leaves out. The worst path from each may therefore differ, in
either direction, by up to the latest arrival of its capture clock at a
register in the flat session of the same corner, which that session writes
beside its table (``model_vs_flat_slice_<corner>.latest``). On layout N17
these bounds are 3.726 and 0.989 ns at slow. The paths of both pins to
output ports, and every other path, keep the 0.100 ns limit.

``make check-faults-model-slice`` runs the slice comparison at slow on two
wrong copies of the hand-off view, written by
``checks/slice_view_faults.tcl``: one with every delay of the clk arcs of
``m_axis_tdata[5]`` 0.3 ns later, which must fail ``slack_difference`` while
both exception items pass, and one without the arcs from ``rst_n``, which
must fail ``timed_alike``. A third run reads the hand-off view with latest
clock arrivals of 0.1 ns and must fail ``exception_rst_n``.

At the tile level a path ends at an input pin of the view, so inputs are
found by their check there and by the path through them in the flat
session. At the slice level the host netlist is written from the port
declarations of the slice netlist into ``build/checks``, so that the slice
constraints apply to it unchanged, as a chip would place the slice. The
tile views are read from ``build/pea_tile/views``. The slice view is the one
of ``build/pea_slice/views``, else that of ``build/handoff/pea_slice``, and
``view_lib`` names another file.

Both sessions of a comparison must apply the same constraints. The slice
constraints count the port delays from the register nearest the mean clock
arrival, and that mean takes in the tile flops only where the tile netlist
is read. Each session would therefore pick its own register, with its own
capture edge and common-path credit for every port path. Both sessions
instead read the constraints with every port delay counted from the ideal
clock edge plus the arrival of the reference register of the flat check at
the same corner (``offsets``). An input delay moves by the late arrival for
``-max`` and by the early arrival for ``-min``, and an output delay by the
early arrival for ``-max`` and the late one for ``-min``. Port paths then get
no common-path credit on either side. Their slacks are smaller than in the
flat check, by up to 0.238 ns at the slow corner on layout N14
(``u_tile1/scan_out[1]``, tile view against flat timing; this figure was
not read again on layout N16), but
the two sessions apply the same numbers. The check says so in its first
report line.

3.5 Parasitics at each corner
-----------------------------

The kit gives one calibrated RC. The flow extracts each level once with the
platform's OpenRCX rules, which the PDK also ships as the rules of LibreLane's
nominal corners, and the platform's wire RC for estimates is a single set
too. The PDK holds min, nom and max rule sets beside them, generated from
Magic's technology by open tools and left switched off in LibreLane's set-up.
Their nominal set does not match the calibrated one, so their min and max
sets are no corners of the rules that the layout was made with.

Sign-off, by its timing help, times the slow corner with max RC and the fast
corner with min RC, about 11% from nominal on IHP. The tile views take the
slow and fast corners as the nominal capacitance scaled by 1.12 and 0.88, and
the checks read every SPEF in the same way: a copy with its capacitance unit
scaled by the corner's factor is written to ``build/checks/spef``. The
typical corner reads the nominal SPEF. The following are therefore not
checked:

* resistance at any corner other than nominal, since only capacitance is
  scaled;
* a spread between layers or between ground and coupling capacitance, since
  one factor scales every capacitance of a net alike.

3.6 Spare cells
---------------

Each level holds modules of spare cells for metal-only changes, placed by
the layout flow at the end of the floorplan stage. A module holds the mix
of the flow's spare cell script (``spare_mix`` in ``flow/lib/spares.tcl``),
16 cells, with the five ``sg13g2_tielo`` cells that tie its inputs low.
``checks/spares.tcl`` reads the final database of one level
(``build/<level>/final/<level>.odb``) and takes the mix, the name prefix,
the tie cell and its fan-out from that script, which it runs in an
interpreter of its own. It is run by ``make check-spares``, or for one level
by ``check-spares-pea_tile`` and ``check-spares-pea_slice``, and writes
``build/checks/spares_<level>.rpt``. ``make check-spares-eco`` runs it on
the database of a metal-only change of the slice, named in
``SPARE_ECO_DB``.

A spare is a standard cell whose name starts with ``spare`` and the two-digit
module number, and its kind is its master without ``sg13g2_``. A logic cell
is every other standard cell that is not a fill, decap, tie, antenna or tap
cell. Macros and tile instances are not cells of the level. Distances are
Manhattan, from cell centre to cell centre.

Every spare other than a tie is either free or used. An input is tied when
its net is driven by one tie cell of the spare's own module and by nothing
else. A spare is used when its output drives a load (a cell input or an
output port), or when one of its inputs is on a net that is not tied in
this sense. An input with no net does not by itself make a spare used, so a
free spare that has lost a tie still fails the ``inputs`` item. Every other
spare is free. The counts, reach and sequencer band are judged on the free
spares alone, because a used spare is no longer at hand for the next
change. The modules and placement items cover every spare, since a
metal-only change neither moves nor removes a cell. A used spare can lose
its dont_touch when it is reconnected, so dont_touch is required of the
free spares and the ties only.

A used spare is connected when all of the following hold:

* its output drives at least one load,
* each input is tied or is on a net with exactly one driver (a cell output
  or an input port),
* ``CLK`` of the flop and of the clock gate and ``RESET_B`` of the flop are
  on no spare tie net.

Other inputs may stay tied. An inverter can thus stay on its tie net and
give a high level, and a used flop that is kept off the scan chains keeps
``SCD`` and ``SCE`` tied. The ``connected`` item fails for each used spare
that is not connected, for example an input moved onto a logic net while
the output drives nothing, or an output that drives loads while an input is
open or on a net without a driver. The items are listed below.

.. table:: Spare cell items

   ===============  ======================================================  ===================
   Item             Figure                                                  Limit
   ===============  ======================================================  ===================
   names            spares not named ``spare<NN>_<kind>_<i>`` after a kind  none may be
                    of the mix
   kinds            kinds of the mix with no free spare in the level        none may be
   modules          modules short of a cell of the mix or of a tie          none may be
   share            free spare cells over the standard cells that are       at least 1%
                    neither fill, decap, tie, antenna nor spare
   reach_<kind>     largest distance from a logic cell to the nearest       300 um
                    free spare of that kind, one item a kind
   inputs           free spare inputs that are not tied                     none may be
   clocks           ``CLK`` of a free spare flop or clock gate not tied     none may be
   scan             ``SCD`` or ``SCE`` of a free spare not tied, or a free  none may be
                    spare ``Q`` on a net
   outputs          other free spare outputs on a net                       none may be
   connected        used spares that are not connected                      none may be
   ties             spare tie nets with more than 8 loads, or a load that   none may be
                    is no spare
   placement        spares neither FIRM, FIXED nor LOCKED                   none may be
   dont_touch       free spares and ties without dont_touch                 none may be
   sequencer        free spares per logic cell in the sequencer band        at least the rest
                    against the rest of the slice (slice only)
   ===============  ======================================================  ===================

The sequencer band is the box from the west edge of the store SRAM
(``u_store.u_sram.u_macro``) less 400 um to its east edge plus 400 um, and
from the upper edge of the tile instances to the top of the core. A cell is
inside when its centre is. The report also lists the free and used count
of each kind, the lower left corner and box of every module, and for each
kind the logic cell at the largest distance. Each used spare is printed on
a line of its own (``spares: used``) and listed in the report with its
kind, module, centre, the loads of its output and the inputs that left
the tie nets.

The settings are ``level`` (``pea_tile`` or ``pea_slice``), ``db``,
``mix_file``, ``min_share_pct``, ``reach_um``, ``store_macro``,
``tile_pattern``, ``box_margin_um`` and ``report`` (the report's name,
``spares_<level>`` by default). The check ends with status 2 when
the database, the mix, the store SRAM or the tile instances cannot be
found, and on an error of the script.

``make check-faults-spares`` writes a copy of the tile's final database
without module 00 into ``build/checks/faults`` with
``checks/spares_fault.tcl``, and must see the check fail on
``reach_sdfrbpq_1`` with status 1. The module's tie nets go with it.

``make check-faults-spares-used`` writes two copies of the slice's final
database with ``checks/spares_fault.tcl`` (``fault=input`` and
``fault=output``), each with one spare
(``FAULT_HALF_SPARE``, ``spare00_nand2_1_0``) connected half-way, and must
see the check fail on ``connected`` with status 1 on both. In the copy
``input`` the spare's ``A`` leaves its tie net for the output net of the
nearest logic cell and ``Y`` stays open. In the copy ``output`` its ``Y``
drives an input of the nearest logic cell, taken off that input's own net,
and ``B`` is opened.

The figures below are those of the spare cell check (2.1 record) on
layouts T5 and N17. Both levels have no used spare, so every spare is
free. The counts are given below.

.. table:: Spare cells, layouts T5 and N17

   =====  =======  ===========  ====  ===========  ============  =====
   Level  Modules  Spare cells  Ties  Logic cells  Share         Kinds
   =====  =======  ===========  ====  ===========  ============  =====
   Tile   18       288          90    23,335       1.23%         13
   Slice  67       1,072        335   17,912       5.98%         13
   =====  =======  ===========  ====  ===========  ============  =====

The largest distance of each kind is given below, with a limit of 300 um.

.. table:: Largest distance to a spare of each kind (um)

   ============  =======  ========
   Kind          Tile     Slice
   ============  =======  ========
   inv_1         208.02   266.04
   buf_1         208.26   269.52
   nand2_1       202.68   260.88
   nor2_1        210.60   268.80
   and2_1        212.34   269.76
   or2_1         209.94   267.36
   xor2_1        208.26   271.86
   mux2_1        207.78   273.30
   a21oi_1       208.26   267.84
   o21ai_1       208.02   270.24
   a22oi_1       214.98   269.52
   sdfrbpq_1     211.56   274.92
   slgcp_1       209.46   273.54
   ============  =======  ========

Every item passes at both levels. The sequencer band is given below.

.. code-block:: text

   spares: sequencer band 2364.48 820.26 3948.96 1099.98 um
   spares: pass  sequencer                301 free spares over 4007 logic cells inside, 0.0751,
       against 771 over 13905 outside, 0.0554 (1.35 times)

The flow sets the band's module density against the rest by row length, and
the band holds about 22% of the top's logic cells on about 13% of its row
length. An earlier build, in which the flow gave the band 1.5 times the
density of the rest, failed this item at 0.83 and then 0.96 times. The
flow's setting is now 2.5 times.

The fault run was made with ``LAYOUT_FAULTS`` set to a scratch folder. On
the copy without module 00 the check fails on every ``reach_<kind>`` item
with status 1, and the target passes, as given below.
The tile's largest distance grows from 211.56 um to 355.14 um for
``sdfrbpq_1``, at ``input95`` in the tile's south-west corner. Count,
share and modules still pass (17 modules, 1.17%).

.. code-block:: text

   $ make check-faults-spares LAYOUT_FAULTS=SCRATCH
   spares_fault: pass  module_removed           21 cells of module 00 and 5 tie nets removed, ...
   spares: FAIL  reach_sdfrbpq_1          largest 355.14 um from input95 at 38.64 5.67 (limit 300.0 um)
   faults: pass  spares_module_removed fails on reach_sdfrbpq_1
   faults: pass, the spare check failed on its wrong input

The half-connected fault runs on the release 1.2 slice fail on
``connected`` alone, as given below. Every other item passes with 1,071
free spares.

.. code-block:: text

   $ make check-faults-spares-used LAYOUT_FAULTS=SCRATCH
   spares_fault: pass  half_connected           spare00_nand2_1_0/A moved to net3497 of
       load_slew3505/X, spare00_nand2_1_0/Y open, ...
   spares: FAIL  connected                every used spare driving a load from driven inputs,
       CLK and RESET_B off the ties, 1 breaches
   faults: pass  spares_half_input fails on connected
   spares_fault: pass  half_connected           spare00_nand2_1_0/Y drives load_slew3505/A
       (taken off u_memport0.west_bm\[2\]), spare00_nand2_1_0/B open, ...
   spares: FAIL  connected                every used spare driving a load from driven inputs,
       CLK and RESET_B off the ties, 1 breaches
   faults: pass  spares_half_output fails on connected
   faults: pass, the spare check failed on every half-connected spare

The breaches in the two logs read as follows.

.. code-block:: text

   spares:       connected spare00_nand2_1_0 drives no load, with A moved off the tie nets
   spares:       connected spare00_nand2_1_0/B is open

Each other item was also seen to fail once, on scratch copies of the tile
database with one input opened, one output and one ``Q`` put on a net, a
clock gate's ``CLK`` on ``clk``, a flop's ``SCD`` on another module's tie,
one cell renamed, one removed, one PLACED and three without dont_touch.
Since the check tells used spares apart, the clock gate on ``clk`` and the
flop on another module's tie count as used, and they fail ``connected``
(no load, and the flop's ``CLK`` and ``RESET_B`` still tied) instead of
``clocks`` and ``scan``. The other tie then feeds 9 inputs and fails
``ties``. An opened ``CLK`` of a free flop still fails ``clocks``.
``kinds`` failed on a copy of the mix with ``sg13g2_nand3_1`` added, and
``share`` with ``min_share_pct=1.5``. Distances are not routed lengths, and
a macro or tile between a cell and its spare is not counted.

The ``connected`` item reads the database's connections, not its wires or
the logic. A used spare whose only loads are other used spares passes, so a
loop of spares that reaches no logic is not found. A used spare on the
wrong net, or with a function that the change does not need, is left to
the equivalence check of the changed netlist. Using the only spare of a
kind in a module near an edge of the level can take that kind over the
300 um reach, since the reach counts free spares only.

3.7 Base layers of a metal-only release
---------------------------------------

A release that changes metal only must leave every layer under Metal1 as it
was. ``make check-base-layers`` compares the GDS of a level with a reference
GDS of the same level on those layers and fails on any difference. It is
defined in ``checks/base_layers.mk`` and runs ``checks/base_layers.py`` in
KLayout's batch mode, not in the router. The comparison follows the
hierarchy instead of flattening, which takes about 2 to 3 s for the tile and
6 to 10 s for the slice. Three things are compared under the top cell:

* the own shapes of every cell that both files hold, layer by layer, as an
  XOR of the merged areas, with texts by string and position;
* every cell that only one file holds, if it or a cell below it has a shape
  on a base layer;
* the placements in every cell that both files hold (child, orientation,
  position and array), counted as a multiset, of the children that carry
  base-layer shapes.

Cells are matched by name. A placement of a via or other metal-only cell is
never compared, so a change of the routing passes.

The base layers are taken by name from the kit's KLayout layer table
(``sg13g2.lyp`` of the PDK), read at every run, and every datatype of their
GDS layer numbers counts, including datatypes that the table does not name.
A listed name that the table lacks stops the check. The stream map of the
flow names only the metals and vias, so it cannot serve. The groups are
given below.

.. table:: Base layer groups

   ==========  ==========================================================  ==============================
   Group       Layers                                                      Reason
   ==========  ==========================================================  ==============================
   wells       NWell, PWell, nBuLay, nBuLayCut, isoNWell                   bulk under every device
   devices     Activ, ThickGateOx, GatPoly, PolyRes                        transistors and poly resistors
   implants    pSD, nSD, EXTBlock, NLDB, PLDB, NLDD, PLDD, NExt, PExt,     doping of devices and taps
               NExtHV, PExtHV, INLDPWL, RedBuLay
   contacts    SalBlock, Cont                                              last masks under Metal1
   bipolar     BiWind, BasPoly, EmWind, EmPoly, DeepCo, EmWind3, EmWiHV3,  front-end module
               EmWiHV, ColOpen, ColWind
   markers     Substrate, Recog, DigiBnd, DigiSub, SRAM                    read by the DRC and LVS decks
                                                                           with the layers above
   ==========  ==========================================================  ==============================

The layouts of release 1.1 hold Activ, GatPoly, Cont, pSD, NWell,
Recog (datatype 31, diodes), and in the slice DigiBnd and SRAM. The layers
found in the files but not compared (metals, vias, ``TEXT`` and
``prBoundary``) are printed on a line of their own, so that a layer missing
from the list can be seen.

The target compares each level of ``BASE_LEVEL`` and prints every level's
result before it fails. Its settings are make variables, as given below.

.. table:: Base layer check settings

   ==================  ============================================  ===============================================
   Variable            Default                                       Use
   ==================  ============================================  ===============================================
   ``BASE_LEVEL``      ``pea_tile pea_slice``                        levels compared
   ``BASE_REF_DIR``    none                                          folder with ``<level>.gds`` for each level
   ``BASE_REF``        none                                          reference of a single level, before
                                                                     ``BASE_REF_DIR``
   ``BASE_NEW``        ``build/<level>/final/<level>.gds``           new layout of a single level
   ``BASE_LAYER_MAP``  the PDK's ``sg13g2.lyp``                      layer table
   ==================  ============================================  ===============================================

For example, ``make check-base-layers BASE_LEVEL=pea_tile
BASE_REF=old/pea_tile.gds`` checks the tile alone. ``BASE_REF`` and
``BASE_NEW`` are refused with more than one level, and a level without a
reference fails.

Each difference is one line with its kind, the layer, the cell and the
place in um. A place is given in the top's coordinates when the cell is
placed once under the top. Otherwise it is given in the cell's own
coordinates, with the number of placements and one of them in the top's
coordinates (the westmost placement at each level of the hierarchy). A difference inside a cell counts once, however often
the cell is placed. The first 50 differences are printed and all of them
are written to ``build/checks/base_layers/<level>.rpt``, with the tool log
beside it. The exit status of the script is 0 when nothing differs, 1 on a
difference, and 2 when an input cannot be read, the top cell is missing, a
cell has no layout, a listed layer is missing from the table, the database
units differ, the reference has no base-layer shape at all or the script
fails. The target then stops
with make's ``Error`` line and that status. The run record "Base layer
check on the layouts of release 1.1" shows the check failing on a moved
cell and on an added Activ shape, and passing on a changed Metal2 shape.

3.8 Links between abutted and folded slices
-------------------------------------------

A row of abutted slices joins each slice to its neighbours through the
touching mesh and stream pins (Conchoid-PEA integration notes, section
3.1), so every link is a register-to-register path from one slice into the
next with no wire of its own. ``checks/row_links.tcl`` writes a row of three
slices, west to east, times every link on the committed slice views, and
finds the window of clock skew between two neighbours within which every
link meets setup and hold at every corner. The skew is
k = t(``clk`` of the east slice) - t(``clk`` of the west slice). It is
run by ``make check-links`` (``checks/row.mk``) and needs nothing but the
repository.

The row netlist is written to ``build/checks/pea_row_3.v`` from the port
list of ``rtl/pea_slice.sv``. The links are wired as given below. Every
other slice pin goes to a row port of its own and is left unconstrained, so
the outer stream and mesh pins of the end slices, APB, scan, resets,
``start`` and ``done`` have no timed path.

.. table:: Link groups of each pair of neighbours

   ===============  =========  ======================================  ======================================  =====
   Group            Direction  Driver                                  Load                                    Links
   ===============  =========  ======================================  ======================================  =====
   ``mesh_east``    east       ``mesh_e_out`` of the west slice        ``mesh_w_in`` of the east slice         16
   ``mesh_west``    west       ``mesh_w_out`` of the east slice        ``mesh_e_in`` of the west slice         16
   ``stream_east``  east       ``m_axis_tdata``, ``m_axis_tvalid``,    ``s_axis_tdata``, ``s_axis_tvalid``,    34
                               ``m_axis_tlast`` of the west slice      ``s_axis_tlast`` of the east slice
   ``tready_west``  west       ``s_axis_tready`` of the east slice     ``m_axis_tready`` of the west slice     1
   ===============  =========  ======================================  ======================================  =====

Each slice ``clk`` is a row port with a clock of its own (``clk_<i>``), all
with the period of the grade (8.0 ns, or 7.4 ns with ``GRADE=135``),
propagated, and with the 0.23 ns setup and
0.05 ns hold uncertainty of the specification, also between clocks. Slice i
gets i times k as source latency, so both pairs of neighbours see the same
skew. One corner is timed in a session.

The views' setup and hold arcs include the 5% on-chip variation derates of
the slice constraints, but their clock-to-output arcs do not. Every cell
delay of the row is therefore derated by 5% early and late
(``cell_derate``), which leaves the check arcs as they are. Without the
derate the views of release 1.4 time the links 0.20 to 0.24 ns more
optimistically than the flat row at the slow corner and 0.08 to 0.09 ns at
the fast corner (run L2). No later record has a run without the derate,
so these figures stay those of release 1.4.

An east link gains k in setup slack and loses k in hold slack, and a west
link does the opposite. From the slacks at k = 0 the window of a corner is
therefore bounded early by the smallest of the east setup slacks and the
west hold slacks, negated, and late by the smallest of the east hold slacks
and the west setup slacks. The check then applies both edges to the clocks
and times every link again, where the worst slack must be 0, and applies
-``LINK_SKEW_NS`` and +``LINK_SKEW_NS`` (0.15 ns), where no link may miss.
The slacks are linear in k, so a pass at both ends covers every skew
between them. A last session reads the link tables of every corner and
judges the chip skew against the common window. The items are given below.

.. table:: Link check items

   ====================  ==========================================  ==============================  ===========
   Item                  Figure                                      Limit                           Session
   ====================  ==========================================  ==============================  ===========
   timed                 links with a setup and a hold path          every link                      each corner
   early_edge,           worst link slack with the window edge       0 within 0.002 ns               each corner
   late_edge             applied                                     (``edge_tolerance_ns``)
   skew_early,           worst link slack with -skew and +skew       0                               each corner
   skew_late             applied
   skew_window           common window of every corner               holds -skew to +skew            window
   compared              links in both the flat and the view table   every link                      flat
   slack_difference      view slack less flat slack, setup and hold  0.100 ns                        flat
                                                                     (``difference_limit_ns``)
   ====================  ==========================================  ==============================  ===========

The settings of the check are given below. The make variables set them for
every session of a target.

.. table:: Link check settings

   ===================  ==========================================  ==========================================
   Setting              Default                                     Use
   ===================  ==========================================  ==========================================
   ``session``          ``view``                                    ``view``, ``flat`` or ``window``
   ``skew_ns``          ``LINK_SKEW_NS``, 0.15                      neighbour skew that every link must meet
   ``slices``           3                                           slices in the row
   ``cell_derate``      0.05                                        early and late cell delay derate
   ``period_ns``        8.0, 7.4 with ``GRADE=135``                 period of every slice clock
   ``view_lib``         ``views/pea_slice/pea_slice_<corner>.lib``  slice view of the corner
   ``corners``          ``slow,typ,fast`` (``LINK_CORNERS``)        corners of the window session
   ``tile_netlist``     the hand-off tile netlist                   flat session, empty for the tile views
                                                                    (``tile_view``)
   ===================  ==========================================  ==========================================

The flat session (``make check-links-flat``, at ``LINK_FLAT_CORNERS``,
``slow fast``) times the same row with three instances of the hand-off
slice netlist, each tile as the hand-off tile netlist, and the hand-off
SPEF of the corner read with ``-path`` under every slice and tile instance.
It derates net delays by 5% too and holds ``scan_en`` and ``test_mode`` of
every slice at 0. The slice constraints are not read. The row is linked
with its hierarchy kept, because the slice SPEF names nets that leave the
slice by a port. A link is found through the load pin of the east slice,
since the timer takes both hierarchical pins of a link as one point. The
session compares every slack with the view table of the same corner, which
``check-links-<corner>`` writes first. A run takes a few seconds.

Reports go to ``build/checks/row_links_<corner>.rpt`` with the link table
``.links``, ``row_links.rpt`` for the window and
``row_links_flat_<corner>.rpt``. Each report gives the worst link of every
group, every link's slack and the full paths of the worst setup and hold
link of every group. A missing view, netlist, SPEF or port list, a link
pin that is missing or not joined to its partner, a table line that cannot
be read and an unknown setting end the check with status 2.

The following are not checked. The slice ``clk`` pins are driven with no
transition, where a chip tree gives some. The row has no wire between
abutted pins, as the abutment allows. The links of a row of more than
three slices are the same as those of three.

Where the chain turns into the next row, slice k+1 is placed mirrored
(orientation FN), so its west pins lie on its east edge at the same y
offsets, and each link pair is joined by a chip route instead of by
abutment. ``checks/fold_links.tcl`` times such a fold on the committed slice views:
two slices, ``u_slice0`` at the end of one row and ``u_slice1`` at the same
end of the next, with the link groups, clocks, uncertainty and cell derate
of the abutted check. It is run by ``make check-folds``, after the
arrangement check of section 3.10, and needs nothing but the repository and
the PDK.

Every link is routed alike. The route leaves the east edge of one slice on
a Metal3 stub, runs north on Metal4 by the row pitch and enters the east
edge of the other slice on a second Metal3 stub. The first buffer is placed
at the end of the driver's stub, so the slice output drives only the stub.
The rest of the route is cut into equal stages no longer than the buffer
spacing, each driven by a buffer. The default is 1333.92 um, the row pitch of
the recommended arrangement (slice height 1103.76 um and the 230.16 um
channel of section 3.10), with two 40 um stubs, which gives four stages of
343.48 um and four ``sg13g2_buf_8`` a link. With ``GRADE=135`` it is
1354.08 um, over the 250.32 um channel of that grade. The netlist of the
fold (``build/checks/pea_fold.v``) holds the buffers as cell instances, and
a SPEF for each side of the analysis (``fold_route_<corner>_early.spef``
and ``_late.spef``) gives each wire as pi sections of at most 25 um, with a
via stack from Metal1 at each buffer pin and one Via3 at each bend. The
timer therefore computes every stage's delay and slew.

The wire figures are read from the PDK at run time: width, RPERSQ,
CPERSQDIST and EDGECAPACITANCE from ``sg13g2_tech.lef`` in
``libs.ref/sg13g2_stdcell/lef``, the cut resistance of Via1 to Via3 from
the same file, and the coupling to one neighbour from the table
``Metal <n> OVER 0`` of ``IHP_rcx_patterns.rules`` in
``libs.tech/librelane/openrcx``, the rules that the flow extracts with. The
figures at the minimum width are given below.

.. table:: Route wire figures at the minimum width

   =======  =======  ==========  ==================  ==================  ====================
   Layer    Width    Resistance  Ground capacitance  Coupling to one     Source of coupling
                                 (area and fringe)   neighbour
   =======  =======  ==========  ==================  ==================  ====================
   Metal3   0.20 um  0.515       0.0920 fF/um        0.1181 fF/um        0.21 um spacing
                     ohm/um
   Metal4   0.20 um  0.515       0.0918 fF/um        0.1171 fF/um        0.21 um spacing
                     ohm/um
   =======  =======  ==========  ==================  ==================  ====================

The ground capacitance is CPERSQDIST times the width plus twice
EDGECAPACITANCE. The 67 wires of a fold run as a bundle at minimum pitch,
so each has two neighbours. The rules give coupling only at 0.21 um, which
is taken for the 0.28 um spacing of the Metal4 pitch and overstates it. The
setup side counts both neighbours with a factor of 2
(``coupling_late``), as for neighbours that switch against the wire, and
the hold side with a factor of 0 (``coupling_early``), as for neighbours
that switch with it. Capacitance is scaled by 1.12 at slow and 0.88 at
fast (section 3.5). The late SPEF is read for setup and the early one for
hold. Cell delays of the slices and of the route buffers and the route's
wire delays are derated by 5% early and late.

Each link is timed at a skew of -0.15 and +0.15 ns, for a rising and a
falling edge at the driver pin. The route delay of a path is the arrival
at the load pin less the arrival at the driver pin. The window of route
delay of a link is bounded by

* least = route delay (hold analysis) less hold slack, and
* most = route delay (setup analysis) plus setup slack,

the tightest over both edges and both skews. A least below zero means that
hold is met with no route delay at all. The window of a group is the
tightest over its links. The check confirms each group edge in the timer.
The last wire of every link of the group is given a delay
(``set_assigned_delay``) that makes its route delay equal to the edge, at
the skew that bounds the edge, and the worst slack of the group must then
be 0. The delay is given before the derate, which the timer applies to it
as to a calculated one. A least below zero is confirmed with a negative
delay, which the timer accepts but no route can give. The items are given
below.

.. table:: Fold check items

   ====================  ==========================================  ==============================  ===========
   Item                  Figure                                      Limit                           Session
   ====================  ==========================================  ==============================  ===========
   route_annotated       route nets with parasitics                  every route net                 each corner
   timed                 links with setup and hold paths on both     every link                      each corner
                         edges at both skews
   setup, hold           worst slack with the modelled route at      0                               each corner
                         -skew and +skew
   most_edge,            worst slack of a group with its window      0 within 0.002 ns               each corner
   least_edge            edge as every link's route delay            (``edge_tolerance_ns``)
   within_window         links whose route delay lies inside their   every link at every corner      window
                         window, from the link tables
   ====================  ==========================================  ==============================  ===========

The settings of the route are given below, with the make variables of
``checks/row.mk`` that set them for every session of ``check-folds``. The
skew comes from ``LINK_SKEW_NS``.

.. table:: Fold check settings

   ==================  ===================  ================  ==========================================
   Setting             Make variable        Default           Use
   ==================  ===================  ================  ==========================================
   ``route_um``        ``FOLD_ROUTE_UM``    1333.92, 1354.08  length of the Metal4 run, the row pitch,
                                            at 135 MHz        at each grade
   ``stub_um``         ``FOLD_STUB_UM``     40                length of each Metal3 stub
   ``buffer``          ``FOLD_BUFFER``      ``sg13g2_buf_8``  buffer cell of the PDK
   ``spacing_um``      ``FOLD_SPACING_UM``  450               longest stage of the route
   ``run_layer``,                           Metal4, Metal3    layers of the run and the stubs
   ``stub_layer``
   ``coupling_late``,                       2, 0              factor on the coupling to each neighbour,
   ``coupling_early``                                         setup and hold side
   ``net_derate``                           0.05              early and late derate of route wires
   ``extra_ns``                             0                 delay added to every route before the
                                                              derate, for the fault run
   ``corners``         ``FOLD_CORNERS``     slow, typ, fast   corners of the window session
   ==================  ===================  ================  ==========================================

Reports go to ``build/checks/fold_links_<corner>.rpt`` with the link table
``.links``, and ``fold_links.rpt`` for the windows of every corner. Each
corner's report gives the wire figures, the window and worst slacks of each
group, every link's line and the full paths of the links that bound each
window. A missing view, library, technology LEF or rules file, a layer,
via or rules table that is missing or cannot be read, a buffer that is not
in the library, a table line that cannot be read and an unknown setting end
the check with status 2. The run record "Fold link timing, runs FL1 and FL2" shows
the check failing on a route beyond its window and on these inputs.

The following are not checked for the fold. The route is a model, not a
routed chip wire, and every link has the same length, which holds for the
recommended arrangement only. In the arrangement with returning rows turned
(orientation S), the y offset of a link changes from y to 1103.76 - y, so
route lengths differ from link to link. Crosstalk is bounded by the
coupling factors and not computed from neighbour timing. Resistance is not
scaled by corner.

3.9 Supply current density
--------------------------

The IR step of sign-off solves each supply net from its pins and writes the
current of every resistor of the grid to ``ir/<net>.current.csv``.
``make check-current`` holds these currents to the electromigration limits
of the process. It is defined in ``checks/current.mk`` and runs
``checks/current_density.py`` in OpenROAD's Python, because it reads the
database that the IR step solved, which the step's own script
``ir/<net>.tcl`` names (``::so::odb``). The folder of the IR step is given
in ``CURRENT_IR``, by default that of the slice's sign-off at the grade
(``build/signoff/pea_slice/ir``, or ``build/signoff/pea_slice_135/ir``
with ``GRADE=135``), and the reports go to the layout checks' folder of
the grade.

A row with one layer is a wire segment. Its width is taken from the
database, as the smaller side of the net's shape that holds both ends of
the segment. The shapes are the special wires of the net (Metal1 rails
0.44 um, Metal5 straps 2.2 um, TopMetal1 and TopMetal2 straps 3.0 um), its
pins, and the supply pin shapes of the cells and macros placed on it, which
the solver meshes too (SRAM Metal4 pins, 2.81 um). Where several shapes
hold the segment the widest counts, and where no single shape holds both
ends the narrower end counts. The density is the current over that width.

A row with two layers is one step of a via stack. The solver writes one row
for each placed via, not one for each cut, and puts the two nodes of the
step on its own node grid, up to a few um from the via. Each row is matched
to the via of its cut layer whose box holds one of its nodes, else to the
nearest via within 10 um, and the current per cut is the via's current over
its number of cuts. Rows that land on one via are added. On releases 1.3
and 1.4 every via matched exactly one row.

The limits are those of the SG13G2 Process Specification (Rev. 1.2,
section 2.15), given below. They hold for 0.01% failures in 11 years at
105 C (attachment A.v). The specification gives no figure at 125 C, the
temperature of the slow corner, and none for AC or peak current. The
setting ``limit_scale`` multiplies every limit, for a derating.

.. table:: Current limits

   ==============  ==================================  =========================  ============================
   Layer           Process specification, 2.15         Technology LEF             Note
   ==============  ==================================  =========================  ============================
   Metal1          0.36 mA up to 0.36 um wide,         1 mA/um                    LEF has no narrow-wire limit
                   else 1 mA/um
   Metal2 to 5     0.6 mA up to 0.3 um wide,           2 mA/um                    LEF has no narrow-wire limit
                   else 2 mA/um
   TopMetal1       15 mA/um                            15 mA/um
   TopMetal2       16 mA/um                            16 mA/um
   Cont            0.3 mA per contact                  none
   Via1 to Via4    0.4 mA per via                      0.4                        see below
   TopVia1         1.4 mA per via                      1.4                        see below
   TopVia2         10 mA per via                       10                         see below
   ==============  ==================================  =========================  ============================

The technology LEF of the platform gives the same figures as
``DCCURRENTDENSITY AVERAGE``. LEF reads that value in mA/um\ :sup:`2` of cut
area for a cut layer, so a tool that follows LEF would allow a 0.19 um
Via1 cut 0.014 mA instead of 0.4 mA. The check takes the per-cut figures of
the specification. A narrow wire may carry the fixed current of its range,
which equals the density at the top of the range, and the limit is
reported as a density at the segment's width.

The currents that feed a net are those of the rows that cross the edge of a
source box of the IR step (``::so::sources``, the pin boxes), with one node
inside the box on its layer and the other outside it. Their sum must come
within ``feed_tolerance`` (5%) of the load, which is the total power of
``ir/<net>.log`` over the supply voltage of the step. A pin that feeds no
current is printed as a note and does not fail the check.

For each net the check prints one line per layer with the peak density, its
limit, the share of the limit, the place in um and the width or cut count,
then a line with the number of feed pins, the smallest and largest pin
current and their sum, and the five largest pins. The report
``build/checks/current_density.rpt`` lists every pin. The exit status is 0
when every layer keeps its limit and 1 when one does not. It is 2 when a
file of the step is missing or a line of a current table cannot be read,
when a layer has no limit or a step joins layers that are not neighbours,
when a row lies off the net's shapes, when a layer that holds wires or vias
of the net has no current, when the feeds miss the load, or when the script
fails. The settings are given below.

.. table:: Current density settings

   ==================  =======================================  ==================================
   Setting             Default                                  Use
   ==================  =======================================  ==================================
   ``CURRENT_IR``      ``build/signoff/pea_slice/ir``           folder of the IR step (make)
                       (``pea_slice_135`` at 135 MHz)
   ``CURRENT_ARGS``    none                                     ``name=value`` settings below (make)
   ``db``              ``::so::odb`` of ``ir/VDD.tcl``          database with the net's shapes
   ``nets``            ``VDD VSS``                              nets checked
   ``limit_scale``     1.0                                      factor on every limit
   ``feed_tolerance``  0.05                                     allowed gap between feeds and load
   ``report``          ``build/checks/current_density.rpt``     report
   ==================  =======================================  ==================================

``make check-faults-current`` runs the check on two copies of the step's
folder, each with the VDD table of ``CURRENT_IR`` and the rows of one case
of ``tests/cases/current/`` added. The case ``over_limit`` adds a 60 mA
segment on a VDD TopMetal1 strap (20 mA/um against 15), which must end with
status 1 and a failure of ``VDD TopMetal1``. The case ``unparsed`` adds a
row with a letter in a coordinate, which must end with status 2. The run
record "Supply current density of releases 1.3 and 1.4" gives the results.

3.10 Arrangement of eight slices
--------------------------------

``make check-arrangement`` places eight instances of the slice abstract in
folded rows and checks that the chip can join them. It is defined in
``checks/arrangement.mk`` and runs ``checks/arrangement.py`` in OpenROAD's
Python, reading ``views/pea_slice/pea_slice.lef`` with the kit's
technology LEF. It writes the arrangement as a DEF
(``build/checks/arrangement_<run>.def``) and a report beside it. The
arrangements are given below.

.. table:: Arrangements

   =====  ===========================================  ============  ============
   Run    Rows                                         Orientations  Channel (um)
   =====  ===========================================  ============  ============
   AR1    four rows of two, returning rows mirrored    N FN N FN     230
   AR2    four rows of two, returning rows turned      N S N S       260
   AR3    two rows of four                             N FN          870
   =====  ===========================================  ============  ============

Slice k drives slice k+1. The second and fourth rows run east to west, so
the chain folds at alternate row ends. The rows start at the core's south edge after a
band as wide as a channel, and every offset is rounded up to the Metal2
pitch in x and the Metal3 pitch in y. A fold space is added at each row end
that holds a fold.

The check reports one line per item, given below.

.. table:: Items

   ==========  ============================================================
   Item        Passes when
   ==========  ============================================================
   symmetry    every orientation is allowed by the abstract's SYMMETRY
               (FN needs Y, FS needs X, S needs X and Y)
   abutment    each link pin on the east edge of slice k touches its
               partner on the west edge of slice k+1 over the same y span
   folds       both pins of every fold pair lie on the same row end
   tracks      every signal pin centre lies on the Metal2 (x) or Metal3
               (y) grid counted from the chip origin
   supply      facing TopMetal1 pins of other nets across a channel keep
               the TopMetal1 spacing between their edges
   outline     the core and the pad ring fit the exposure field, either way
   channels    each channel is as wide as its full-load rails and its
               bused signal tracks
   ==========  ============================================================

The orientation rules follow the LEF/DEF 5.8 Language Reference (DEF
COMPONENTS orientations and the LEF MACRO SYMMETRY statement), and the
placed pin boxes come from OpenROAD's instance transform.

A fold pair is reported with its Manhattan distance and the route length
of the fold model, in which each pair takes its own vertical track in the
fold space and returns to its partner. The channel estimate sums the
per-pin feed currents of the current density report over the pins that
face each channel and scales them to full load. A rail's width holds the
drop I R / 8 of a rail fed at both ends within the drop budget, with the
share of slits added, and the rail stack takes both rails and three
TopMetal2 wide-metal spacings. The estimate also gives the current density
at the rail ends, the use of each TopMetal1 stub and the TopVia2 cuts that
a pin needs and can have.

The exit status is 0 when every item passes and 1 when one fails. It is 2
when an input cannot be read, a setting is unknown, or a line of the
current report cannot be parsed. The settings are given below.

.. table:: Arrangement settings

   =====================  ===============================  =========================================
   Setting                Default                          Use
   =====================  ===============================  =========================================
   ``ARRANGE_RUN``        ``AR1``                          arrangement checked (make)
   ``ARRANGE_CURRENTS``   ``tests/cases/arrangement/       supply pin feeds of a current density
                          pin_currents.rpt``, or           report, empty to leave the channels
                          ``pin_currents_135.rpt``         unjudged (make)
   ``ARRANGE_ARGS``       none                             ``name=value`` settings below (make)
   ``rows``, ``per_row``  4, 2                             size of the arrangement
   ``orients``            ``N,FN,N,FN``                    orientation of each row, south first
   ``order``              serpentine                       slice at each place, row by row
   ``channel_um``         220                              channel between rows
   ``band_um``            channel                          band at the south and north edges
   ``pad_um``             500                              pad ring allowance a side
   ``drop_pct``           1.0                              rail drop budget of the supply
   ``full_load_mw``       31.43, 33.97 at 135 MHz          full-load power of a slice
                          (``ARRANGE_FULL_LOAD_MW``)
   ``slit_share``         0.06                             slit area of a wide rail
   ``track_case``         ``bused``                        tracks judged, bused or worst
   ``snap``               1                                round offsets up to the track grid
   =====================  ===============================  =========================================

The per-pin feeds come from the current density report of section 3.9.
``make arrangement-currents`` copies the feed tables of a passing report
into ``tests/cases/arrangement/pin_currents.rpt`` (``pin_currents_135.rpt``
with ``GRADE=135``), which is committed so that the channels are judged
without a sign-off build. The committed copies are those of layout N17 at
each grade, and the full loads are the flat figures of its power check
(2.1 record), 31.43 mW at 125 MHz and 33.97 mW at 135 MHz. The make
settings of AR1 give the channels that a chip built for release 1.6 has
(230 um at 125 MHz and 250 um at 135 MHz), so the check fails when the
slice's full load or pin currents outgrow them. In the arrangement
check of the 2.1 record AR1's rails need 228.80 of the 230.16 um channel
at 125 MHz and 246.07 of 250.32 um at 135 MHz. AR3's rails need 866.50 um
at 125 MHz and 935.31 um at 135 MHz, so its channels are 870.24 and
940.38 um (release 1.6's at 125 MHz is 860.16 um). ``make check-folds``
runs the check of AR1 first, since the fold's route length is its row
pitch.

``make check-faults-arrangement`` runs AR1 on four wrong inputs: the
abstract without its ``SYMMETRY`` line, all rows in N, offsets left off
the grid and a 150 um channel. Each must end with status 1 and a failure of
``symmetry``, ``abutment``, ``tracks`` and ``channels``. ``make
arrangement-picture`` draws the arrangement into
``doc/images/pea_chip_arrangement.png``. The run record "Arrangement of
eight slices, runs AR1 to AR3" gives the results.

3.11 Abstract against release 1.6
---------------------------------

A chip built for release 1.6 places the slice by that release's abstract,
so every later slice layout must hand off an abstract that the chip can take
unchanged. ``make check-abstract`` compares the slice's hand-off LEF and
pin order file with those of release 1.6, which are kept as the reference
in ``tests/cases/abstract/`` (308 pins with 722 pin rectangles, and 722
pin order lines). It is defined in ``checks/abstract.mk`` and runs
``checks/abstract.py``, which needs only Python 3. It reads the files as
they stand and builds nothing. The files are named by the make variables
below.

.. table:: Abstract check files

   =====================  =================================================  ==========================
   Variable               Default                                            Use
   =====================  =================================================  ==========================
   ``ABSTRACT_LEF``       ``build/handoff/pea_slice/pea_slice.lef``          new abstract
   ``ABSTRACT_PINS``      ``build/handoff/pea_slice/pea_slice_pins.txt``     new pin order
   ``ABSTRACT_REF_LEF``   ``tests/cases/abstract/pea_slice.lef``             release 1.6 abstract
   ``ABSTRACT_REF_PINS``  ``tests/cases/abstract/pea_slice_pins.txt``        release 1.6 pin order
   =====================  =================================================  ==========================

The items compared are given below. A difference in any of them fails the
check.

.. table:: Abstract check items

   =============  ==============================================================
   Item           Equal to the reference
   =============  ==============================================================
   macro          MACRO name, ``SIZE``, ``CLASS``, ``FOREIGN`` with its origin,
                  ``ORIGIN`` and ``SYMMETRY``, which must also be ``X Y``
   pins           set of signal pins by name, and each pin's ``DIRECTION``,
                  ``USE``, number of ``PORT`` groups and the layer and corners
                  of every ``RECT`` in its ports
   supply         ``VDD`` with ``USE POWER`` and ``VSS`` with ``USE GROUND``,
                  both present, and every rectangle of each
   pin order      every line that does not start with ``#``, in order
   =============  ==============================================================

The rectangles of a pin are compared as a set, so their order in the file
does not matter. Each corner is compared exactly in database units of
0.001 um, and a coordinate off that grid stops the check. The comment lines
of the pin order file are left out, because they name the script that wrote
it. The pin order is compared line by line, so a missing line is reported
on every line after it.

Obstructions (``OBS``) and the antenna figures of the pins (every
statement that starts with ``ANTENNA``) may differ and are not compared.
Both follow the wiring inside the slice, which every new layout changes, and
a chip that takes a new layout runs its own routing, antenna, DRC, LVS and
timing checks again with the new views. The check prints the number of
obstruction layers and shapes and of antenna lines in the new LEF, so an
abstract that lost them is seen.

The reader knows only the statements that the slice's hand-off writes. Any
other statement inside a pin, a port or the macro (for example ``SHAPE``,
``POLYGON``, ``VIA`` or ``RECT MASK``) stops the check, so that nothing in
a pin is skipped unseen. A missing or empty file, a pin order with comment
lines only, and a LEF with no ``MACRO`` or more than one also stop it.

The check prints one line for each item that passes and one for each of the
first 20 differences, then a line on what was not compared, then a summary
with the number of pins, rectangles and pin order lines compared and the
number of differences. ``build/checks/abstract.rpt`` lists every difference.
The exit status is 0 when nothing differs, 1 when something differs and 2
when a file cannot be read or a statement is not understood.

``make check-faults-abstract`` runs the check on the unchanged files first
and then on four copies in ``build/checks/abstract_faults/``, each with one
change. The cases are given below.

.. table:: Abstract check fault cases

   =====================  ======================================================  ======  ===================================
   Case                   Change                                                  Status  Line that must be printed
   =====================  ======================================================  ======  ===================================
   ``moved_pin``          the rectangle of ``apb_addr[0]`` moved 0.48 um east,    1       ``pin apb_addr[0]``
                          one Metal2 track along the north edge
   ``swapped_lines``      the first two pin lines of the pin order swapped        1       ``pin order line``
   ``unknown_statement``  ``SHAPE ABUTMENT`` added to the pin ``apb_addr[0]``     2       ``is not understood in PIN
                                                                                          apb_addr[0]``
   ``comments_only``      the pin order with its comment lines only               2       ``holds comments only``
   =====================  ======================================================  ======  ===================================

A case passes only if the check ends with its status and prints the named
line, and that line is not printed for the unchanged files. A new layout
that already differs from the reference therefore cannot stand in for the
fault. The pin and the track are set by ``ABSTRACT_FAULT_PIN`` and
``ABSTRACT_TRACK_UM``.

The check does not compare how the rectangles of a pin are split between
its ``PORT`` groups, only their number, and it does not judge the pins
against the routing grid, which the arrangement check of section 3.10 does.

3.12 Hand-off views and constraints at both grades
--------------------------------------------------

One set of Liberty views serves both grades, because a view holds the
slice's arcs and no clock period. ``make check-grade-views`` writes each
slice view (slow, typical and fast) again with ``flow/handoff.tcl`` from
the 135 MHz constraints (``GRADE_VIEWS_SDC``) into
``build/handoff/work/grade_135`` and compares it with the handed-over view
past its first line, which names the generator. It prints one
``grade_views`` line for each corner and fails on any difference, and on a
view that cannot be written. ``make check-faults-grade-views`` runs the
same target with the scan shift constraints, whose views differ, and passes
only when that run fails with a ``grade_views: FAIL`` line. A run that ends
with no verdict fails the fault target.

The hand-off carries a copy of each level's constraints for every mode and
grade with the port reference resolved to one register's clock pin
(Conchoid-PEA integration notes, section 2.4). ``make check-resolved-sdc``
times every input and output port of each level, mode (``func``,
``func_135`` and ``scan_shift``) and corner for setup and hold, once with
the project's SDC and once with the resolved copy, one corner a session,
and runs ``checks/port_reference.tcl`` to compare the worst slack of each
port. A port timed on one side only fails, and so does a difference above
0.100 ns (``tolerance_ns``). Every level and mode is compared before the
target gives its result. The targets are in ``flow/resolved_sdc.mk``.

``make check-faults-resolved-sdc`` writes a copy of the slice's ``func``
constraints whose reference is the register at the far end of the slice's
clock tree (``flow/resolve_sdc.tcl`` with ``RESOLVE_FARTHEST=1``) and
compares it at ``RESOLVED_FAULT_CORNER`` (``slow``). It passes only when
the comparison fails on ``pea_slice_func_slow``. A pass, or a stop before
the slacks are compared, fails it.

3.13 Bench fault cases at 7.4 ns
--------------------------------

``make check-faults-bench`` (top Makefile) shows that the bench's reset
sweeps catch a fault at 7.4 ns. Each case is a patch in
``tests/cases/bench_135``, applied with no fuzz to a copy of ``rtl/``,
``tb/``, ``model/`` and ``tests/cases/`` in
``build/bench135/faults/<case>``. The reset test (``+test=reset
+power_on=split``) runs in the simulator on the kit's cell and SRAM models,
once on the sources and once on each copy, at ``BENCH_FAULT_PERIOD``
(7.4 ns). The target passes only if the sources end with ``BENCH PASS`` and
no ``ERROR`` line, and every case ends with ``BENCH FAIL`` and at least one
error of a reset sweep. A patch that does not apply stops the target, and a
case that does not build or run counts as not caught. The cases and their
errors are given in the Conchoid-PEA slice verification, section 10.

4. Exit criteria and fault runs
===============================

4.1 Exit criteria
-----------------

``make signoff`` runs ``check-exit``, which confirms the layout exit
criteria of the specification on the final layouts with the checks below.

.. table:: Exit criteria

   ========================================  ===================================  =====================
   Criterion                                 Check and item                       Corners
   ========================================  ===================================  =====================
   East output pins at their west partners'  pins: tile, slice, tile_links        none
   offsets, tile and slice
   Tile insertion at most 2.7 ns, every      clock: tile_insertion, four items    slow, fast
   instance
   Slice insertion at most 5.1 ns            clock: slice_insertion               slow, fast
   Skew across the slice at most 0.8 ns      clock: skew                          slow, fast
   Tile views within 100 ps of flat timing   tile views: slack_difference,        slow, typ, fast
   on every tile-port path                   timed_alike
   ========================================  ===================================  =====================

The clock check also judges the tile pin spread and the SRAM advance, which
are shares of the skew budget, so ``check-exit`` fails on them as well.

4.2 Fault runs
--------------

``make check-faults`` writes three wrong inputs into ``build/checks/faults``
with ``checks/faults.tcl`` and runs each check of the exit criteria once on
one of them, at ``FAULT_CORNER`` (``slow``). The target passes only if each
check ends with status 1 and a failure of the named item. A pass, or status
2, fails it. The wrong inputs are given below.

.. table:: Wrong inputs

   ========================  =================================================  ================
   Check                     Wrong input                                        Item that fails
   ========================  =================================================  ================
   pins                      copy of the tile abstract with ``mesh_e_out[3]``   tile
                             moved 0.42 um north
   clock                     copy of the final slice database with a            skew
                             ``sg13g2_dlygate4sd3_1`` between the tree and
                             ``u_tile1/clk``, and the netlist written from it
   tile views                copy of the tile view whose setup arc of           slack_difference
                             ``mem_rdata[17]`` is 0.150 ns larger in both
                             tables
   ========================  =================================================  ================

``make check-faults-links`` runs the link check of section 3.8 at
``LINK_FAULT_CORNER`` (``fast``) with a neighbour skew 0.02 ns
(``LINK_FAULT_BEYOND``) beyond the late edge of that corner's window, and
expects ``skew_late`` to fail. ``make check-faults-folds`` runs the fold
check at ``FOLD_FAULT_CORNER`` (``slow``) with a delay added to every route
before the derate, 0.02 ns (``FOLD_FAULT_BEYOND``) more than the smallest
margin of that corner between a group's longest route delay and the most
of its window, and expects ``setup`` to fail. The derate then puts the
route at least 0.02 ns beyond the tightest window. It runs the fault runs
of the arrangement check first (section 3.10).

Both fault runs take their window from the report that ``check-links`` or
``check-folds`` wrote for the same layout and grade (``row_links.rpt`` and
``fold_links.rpt`` in ``build/checks``, or ``build/checks_135`` with
``GRADE=135``), so they must run after them, as ``make ci`` and ``make
signoff`` order them. A report without the fault corner's window, or no
report, fails the fault run. These settings replaced fixed values tuned to
the views of release 1.6 (a skew of 0.55 ns, and a route delay of 1.65 ns
at 125 MHz and 1.08 ns at 135 MHz). The first CI run on the release 2.0
sources, whose slice was then laid out by release 1.2's flow on the merged
RTL, failed ``check-faults-links`` and ``check-faults-folds``. The link
window of that layout reaches +0.563 ns at fast (its ``row_links.rpt`` at
commit ``f9aa013``), so the fixed skew of 0.55 ns lay inside it and the
link check passed where it had to fail. The fixed fold delay still lay
beyond that layout's window (``setup`` fails by 0.064 ns at slow on the
views of ``f9aa013``), but ``check-faults-folds`` stops in its first step,
``check-faults-arrangement``, whose narrow channel case passes on an
abstract that has its supply pins as straps over the die.

``make check-faults-arrangement`` runs the arrangement check of section
3.10 on the abstract without its ``SYMMETRY`` statement, with every row in
N, with the rows off the track grid and with a 150 um channel, and expects
``symmetry``, ``abutment``, ``tracks`` and ``channels`` to fail in turn.
``make check-faults-folds`` runs it first.

``make check-faults-current`` runs the current density check on the two
cases of section 3.9 and expects status 1 with a failure of
``VDD TopMetal1`` on the first and status 2 on the second.

The view session of the fault run compares against the flat table of the
normal run, since the flat side is unchanged. The results are recorded in
the run record of the views against flat timing.

5. Results
==========

5.1 Checked files
-----------------

The checks were run on the final layouts of release 1.2 (T5 and S28), in
the build of runs F21 and F22 at commit e64c140. The files are identified
by their sha1 below.

.. table:: Checked files

   ====================================  ============
   File                                  sha1
   ====================================  ============
   ``pea_tile/final/pea_tile.v``         ``3dd9ba1a``
   ``pea_tile/final/pea_tile.spef``      ``3039f3a8``
   ``pea_tile/views/pea_tile.lef``       ``0f05d069``
   ``pea_tile/views/pea_tile_slow.lib``  ``71d94a59``
   ``pea_tile/views/pea_tile_typ.lib``   ``5b8703a5``
   ``pea_tile/views/pea_tile_fast.lib``  ``39c975c5``
   ``pea_slice/final/pea_slice.v``       ``d0a64897``
   ``pea_slice/final/pea_slice.def``     ``85fe3e8d``
   ``pea_slice/final/pea_slice.spef``    ``7f332f38``
   ====================================  ============

5.2 Figures
-----------

Every check of ``make check-exit`` and ``make checks`` passes on these
files. The figures below are those of the 2.1 record's own checks on
layouts T5 and N17, where these checks pass as well.

.. table:: Results

   ========================================  ============================  ========  ======
   Item                                      Value                         Limit     Result
   ========================================  ============================  ========  ======
   Tile pin pairs on one offset              48 of 48, 0.000 um            0.005 um  pass
   Slice pin pairs on one offset             32 of 32, 0.000 um            0.005 um  pass
   Tile links on one offset                  144 of 144                    0.005 um  pass
   Tile insertion, slow (ns)                 1.522, 1.522, 1.525, 1.522    2.7       pass
   Tile insertion, fast (ns)                 0.616, 0.616, 0.618, 0.616    2.7       pass
   Tile clock pin spread, slow / fast (ns)   0.025 / 0.010                 0.15      pass
   Slice insertion, slow / fast (ns)         3.726 / 1.483                 5.1       pass
   Skew over 26,949 sinks, slow / fast (ns)  0.455 / 0.204                 0.8       pass
   SRAM clock pins, slow (ns)                3.271 to 3.479, spread 0.208  none
   SRAM clock pins, fast (ns)                1.279 to 1.362, spread 0.083  none
   SRAM advance, slow / fast (ns)            0.272 / 0.157                 0.30      pass
   Flat setup WNS, slow / typ / fast (ns)    +0.660 / +2.245 / +2.854      0         pass
   Flat hold WNS, slow / typ / fast (ns)     +0.228 / +0.107 / +0.040      0         pass
   Tile-port setup, slow / typ / fast (ns)   +2.267 / +3.620 / +4.116      0         pass
   Tile-port hold, slow / typ / fast (ns)    +0.462 / +0.272 / +0.156      0         pass
   Tile view less flat, slow (ns)            worst -0.009, 0 over          0.100     pass
   Tile view less flat, typ (ns)             worst -0.007, 0 over          0.100     pass
   Tile view less flat, fast (ns)            worst -0.004, 0 over          0.100     pass
   ========================================  ============================  ========  ======

TNS is zero in every flat run. At the slow corner every SRAM is clocked
ahead of the tiles' mean, the store SRAM earliest at 0.272 ns and the
second output corner-turn SRAM (``u_ctout.g_sram[1]``) latest at 0.064 ns.
The slice's own registers lie up to 0.183 ns from the tiles' mean at the
slow corner (0.460 ns in release 1.1), over their 0.10 ns share, while the
skew stays within 0.8 ns (clock tree check, 2.1 record). Release 1.0's
figures were a slice insertion of 3.654 ns, a skew of 0.401 ns and a flat
setup WNS of +0.211 ns at slow.

5.3 Slice views
---------------

``check-model-slice`` was run in the 2.1 record on the slice views of
``make handoff`` from layout N17, one corner a session, at both grades with
the same differences. Of the 601 timed port paths and input-to-output
pairs, 599 agree with flat timing within 16 ps at slow, 11 ps at typical
and 10 ps at fast. The worst paths from the two reset inputs are judged
against their own bounds (section 3.4) and pass. Their differences are
given below with those of layout N16 (2.0 record), on which both failed
the 0.100 ns limit that then applied to them.

.. table:: Slice views less flat timing, reset inputs

   ======  ===========  ===========  ===========  ===========
   Layout  Port         Slow (ns)    Typ (ns)     Fast (ns)
   ======  ===========  ===========  ===========  ===========
   N17     ``rst_n``    +1.968       -0.001       -0.001
   N17     ``presetn``  +0.759       +0.487       +0.324
   N16     ``rst_n``    -2.392       -1.445       -0.915
   N16     ``presetn``  -0.636       -0.347       -0.210
   ======  ===========  ===========  ===========  ===========

A positive difference means that the view gives the larger slack. On N17
the worst flat path from ``rst_n`` at slow ends at the D pin of
``u_seq.pc[0]`` with +2.507 ns, against +4.475 ns in the view. At typical
and fast it ends at ``s_axis_tready``, where the view agrees within 1 ps.
The view's check counts the clock arrival at ``u_seq.pc[0]``, as a chip
that launches ``rst_n`` from a register on ``clk`` sees that path, and the
constraints' bound, which leaves the arrival out, is the stricter of the
two.

On N16 the view was pessimistic on both inputs by about the synchronizer's
clock insertion, which flat timing leaves out (section 3.4), and its slack
for ``rst_n`` at slow was +5.199 ns. On layout N14 the two were -1.926 and
-0.708 ns at slow, and why ``rst_n`` grew by 0.47 ns to N16 was not
analysed. Release 1.0's views gave -2.301 and -1.348 ns at slow, and
release 1.1's -3.25 and -1.73 ns, with their longer insertion.

6. Known limits
===============

The following are not covered or not settled:

* Section 3.5: the corners differ in capacitance only.
* The comparison removes the common-path credit of port paths on both sides,
  so it cannot see an error of a view that shows only with that credit.
* The slice views are held to wider bounds on ``rst_n`` and ``presetn``
  (section 3.4), and on layout N17 the view gives ``rst_n`` 1.968 ns more
  setup slack than flat timing at slow (section 5.3). ``checks`` leaves
  ``check-model-slice`` out, because the views come from ``make handoff``,
  which it does not build.
* Only the functional mode of ``clk`` is checked. The ``pclk`` tree and the
  scan shift mode are not.
* The slice SPEF has a net (``scan_out[32]_internal``) that the netlist names
  otherwise, which the timer finds by its pins.
* The narrow channel case of ``check-faults-arrangement`` passes on an
  abstract whose supply pins are straps over the die, because no pin then
  faces a channel and the channels are not judged.
* The base layer check matches cells by name. A cell renamed with the same
  layout, or a shape moved to another level of the hierarchy, is reported
  although the masks are equal. Texts are compared by string and position
  only.
