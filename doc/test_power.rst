.. ===========================================================================
.. test_power.rst
.. Scan, clock gating, power and IR checks
.. ===========================================================================

====================================
Conchoid-PEA test and power checks
====================================

1. Design
=========

The slice has five targets that sign-off does not measure: scan chains that
shift through every level, clock gates in front of nearly every flop, a low
idle power against the sustained workload, the stream throughput of that
workload on the final netlists, and a static IR drop split between the tile
and the slice. Each target has a check in ``checks/``, run by make on the
handed-over stage of both levels. A check prints one line per level, net or
figure, writes a short report to ``build/checks/<name>.rpt`` and exits
non-zero when its limit is missed or a figure cannot be read.

The checks and their limits are listed below. The sources are sections of
the slice datasheet, except the idle power limit, which section 5.4 traces
to the requirements.

.. table:: Checks

   ============  ===================================================  ============  ==============
   Target        Limit                                                Source        Report
   ============  ===================================================  ============  ==============
   Scan shift    every chain of at most 800 flops, every pattern out  13            ``scan.rpt``
                 unchanged after exactly the chain length, every
                 flop but the spares on a chain
   Clock gating  at least 95% of flops clocked through a gate cell,   12            ``gating.rpt``
                 and at least 95% with a stopped clock in idle
   Idle power    idle standard-cell power of the slice as a whole at  requirements  ``power.rpt``
                 most 15% of full load                                (5.4)
   Idle power,   idle standard-cell power of the top's own cells at   12 (5.4)      ``power.rpt``
   top           most 13.5% of their own full load (the datasheet
                 asks 15%)
   Throughput    at least 1000 samples per 1000 cycles on each        7.6, 14       ``power.rpt``
                 stream, in the workload run on the final netlists
   IR drop       worst static drop at most 1.5% of the supply, for    13            ``ir.rpt``
                 each net of each level
   ============  ===================================================  ============  ==============

2. Running the checks
=====================

The checks are make targets of ``checks/test_power.mk``, which the top
Makefile includes. ``make check-test-power`` runs all four targets in about
three minutes, of which the two netlist simulations take two. Each target
first copies the netlist, database and parasitics of ``CHECK_STAGE``
(``final``) of both levels into ``build/powerscan/``, so that a flow run at
the same time cannot mix two layouts, and every report names the stage and
its content sum. The simulations and the power analyses are redone only when
the copies, the testbench, the scripts or the run settings change.

The targets and their settings are given below. A setting given on the make
command line tightens or moves a limit, which is how each check was seen to
fail (section 9).

.. table:: Targets and settings

   ================  =======================  ===============  ==========================================
   Target            Setting                  Default          Files in ``checks/`` and ``tools/``
   ================  =======================  ===============  ==========================================
   ``check-scan``    ``SCAN_MAX_LENGTH``      800              ``scan_tb.sv``, ``scan_chains.py``,
                                                               ``scan_sim.sh``
   ``check-gating``  ``GATING_MIN_SHARE``     95               ``gating.py``, ``power_sim.sh``
   ``check-power``   ``POWER_MAX_RATIO``      15               ``power.py``, ``power.tcl``,
                     ``POWER_MAX_TOP_RATIO``  13.5             ``power_sim.sh``
                     ``STREAM_MIN_RATE``      1000
                     ``POWER_IDLE_TEST``      idle
                     ``POWER_IDLE_NS``        100000 500000
                                              (92500 462500
                                              at 135 MHz)
                     ``POWER_PCLK_NS``        20
   ``check-ir``      ``IR_MAX_PCT``           1.5              ``ir.tcl``, ``power.py``
                     ``IR_PITCH``             60.48
                     ``IR_SLICE_LAYER``       TopMetal1
   ``check-faults``  none, fails by design                     ``power.py``
   ``-clocks``
   ``power-``        none, judges nothing                      ``power_breakdown.py``, ``power.tcl``
   ``breakdown``
   ================  =======================  ===============  ==========================================

``IR_SLICE_LAYER`` is the layer of the slice's supply pins, TopMetal1 at
the north and south edges.

The speed grade is a setting of every target. ``GRADE=125`` (the default)
runs the bench at the design description's 8 ns, and ``GRADE=135`` runs it
at 7.4 ns and reads the 135 MHz constraints in the power and IR analyses.
The 135 MHz grade gets its copies, runs and reports in folders of its own,
``build/powerscan_135`` and ``build/checks_135``.
``make grade135-check-test-power`` is
the same as ``make check-test-power GRADE=135``. The scan check does not depend on
the grade, since the shift runs at 40 ns.

The simulator and the router that run these files are named in
``tools/README.rst``. The Tcl scripts use OpenROAD's commands only.

3. Scan shift
=============

``scan_chains.py`` first traces every chain in the netlist from its
``scan_out`` port back to its ``scan_in`` port, through buffers and delay
cells, counting scan flops. At the slice level a tile chain is followed into
the tile's netlist. A chain that ends on a constant, on logic, or with an odd
number of inverters is a fault.

Every flop of a level's own netlist must lie on one of its chains, except
the spare flops, whose instance names start with ``spare``. Their inputs
are tied low, so they are set apart, and a spare flop found on a chain is a
fault. The trace counts the spare flops and spare clock gates that it set
apart, and the check prints both counts for each level.

``scan_tb.sv`` then shifts every chain of the level at once in the
simulator, on the kit's cell and SRAM models with no delays. ``scan_en`` and
``test_mode`` are 1, ``rst_n`` and ``presetn`` are 1, ``clk`` and ``pclk``
run together at 40 ns, and all functional inputs are left open, so a chain
that depends on them reads as unknown. The pattern has five phases of 2,048
cycles: zeros, a walking 1, alternating bits, a pseudo-random sequence
seeded per chain, and a walking 0. The length of a chain is the delay of the
walking 1, and it must equal the traced length and be at most
``SCAN_MAX_LENGTH``. From there on every output bit must equal the bit
applied exactly that many cycles earlier.

4. Clock gating
===============

``gating.py`` follows the clock pin of every flop in the netlist back
through clock buffers and inverters. A flop counts as gated when the path
ends on the ``GCLK`` output of ``sg13g2_slgcp_1`` or ``sg13g2_lgcp_1``. The
tile and the slice's own flops are counted alone. The slice as a whole adds
the four tiles, in which a flop on the tile's ``clk`` pin counts as gated
when the slice drives that pin from a gate.

The same flops are then looked up in the activity of the idle run (section
5.1). A flop counts as stopped when its clock net did not toggle in the idle
window, and the stopped share of the slice as a whole must also reach
``GATING_MIN_SHARE``. This shows that the gates close, which the netlist
alone cannot. A flop whose clock net is missing from the activity fails the
check.

Spare flops and spare clock gates (instance names starting with ``spare``)
are left out of both counts, since their clock pins are tied low. Counted,
each spare flop would be an ungated flop in the netlist and a stopped one in
idle. The report gives the number set apart for each level and scope.

5. Idle and full-load power
===========================

5.1 Runs
--------

The testbench runs ``+test=workload`` and ``+test=idle`` on the final
netlists of both levels (``build/pea_tile/final/pea_tile.v`` and
``build/pea_slice/final/pea_slice.v``, through their copies) in the
simulator, with the kit's cell and SRAM models, no delays and a random
two-state start. Both runs must end in ``BENCH PASS``. Each test is run
twice. The first run goes to the end and gives the window. The second is cut
at the end of the window and writes the net activity of ``dut`` over it. The
second run must print the same notes as the first up to the cut, so the
activity and the figures of section 6 come from one run.

The windows are chosen as follows.

.. table:: Activity windows

   ========  ================  ================================================
   Run       Window            Taken from
   ========  ================  ================================================
   Workload  steady part       the testbench's note of the steady part, in
                               cycles, at 8 ns a cycle
   Idle      100 to 500 us     ``POWER_IDLE_NS``, which must lie after the last
                               note of the case and before the note that
                               closes it
   ========  ================  ================================================

At 135 MHz the idle case is shorter by the ratio of the periods, and the
window of 92.5 to 462.5 us covers the same cycles, 12,500 to 62,500.
The idle window check refuses a run without a quiet part, such as a
workload run given as the idle run.

The bench runs ``pclk`` at 20 ns at both grades. The power report and the
gating report give each clock's period as the activity of each window saw
it, from the toggles of the ``clk`` and ``pclk`` ports over the window's
length, and a period more than 1% from the bench's fails the check. The
workload window is only 905 ``clk`` cycles long, so its ``pclk`` reads up to
0.05% off.

5.2 Activity and parasitics
---------------------------

``power.py`` puts each net's activity onto every cell and macro pin of the
net, as a SAIF file of the analysed design. ``power.tcl`` reads the
design with its extracted parasitics and the functional SDC at the typical
corner (1.20 V, 25 C), reads each SAIF file and reports the power. The SDC
clocks are deleted after the SDC is read. The timer would otherwise give
every clock net the clock's own activity, and so run the tile clocks that
the root gates stop in idle. Every pin of every analysis must carry activity
from the simulation, and every driver on a net must have parasitics from
the SPEF (``report_parasitic_annotation``). Either shortfall fails the
check. A driver on no net, such as a spare cell's open output, is counted
apart, because it has no wire to miss.

The power is worked out in three kinds of analysis.

.. table:: Power analyses

   =====================  ==========================================  ==================================
   Analysis               Design                                      Parasitics
   =====================  ==========================================  ==================================
   Flat slice (judged)    slice netlist linked with the tile netlist  ``pea_slice.spef``, and
                          under ``u_tile0`` to ``u_tile3``            ``pea_tile.spef`` under each tile
   Tile run, 4 places     routed tile database                        ``pea_tile.spef``
   Slice run              routed slice database with the tile's       ``pea_slice.spef``
                          typical timing view
   =====================  ==========================================  ==================================

The flat analysis gives the slice as a whole, each tile instance (the sum
of its cells) and the top's own cells (the rest), all from one session with
the tile inputs driven by the top's own cells. The tile runs and the slice
run are kept as a cross-check. Their sum differs from the flat figure by
under 1% at full load, mainly because a tile run drives its inputs from the
SDC's driving cell.

5.3 Standard-cell power
-----------------------

Standard-cell power is the total less macros and pads, so the SRAMs are left
out. The flat analysis replaces the earlier sum of the level runs for the
judged figure. Before it, the tile timing view, which carries no power,
made the slice count each tile by its own run's power. Glitch power is not
counted, because the simulation has no delays.

5.4 Judged figure
-----------------

The limit is stated in the Conchoid-PEA requirements, section Targets:
"Standard-cell idle power at most 15% of full load, since the array waits
between frame tiles on a solar budget." Their exit criterion 3 asks that
the ratio be measured from the testbench's idle and sustained runs. The
slice datasheet does not restate the limit. Its section 12, Clock tree and
clock gating, sets only the share of gated flops, and its section 1, Design,
defines the slice as the four tiles and the slice top together.

The limit is a supply budget of the array while it waits between frame
tiles, and what waits and draws from that budget is the slice with its
tiles, so the ratio is judged on the slice as a whole.

Since release 1.1 the top's own cells are judged as well. The datasheet's
section 12 holds them to 15% of their own full load, because a chip of
slices waits with every tile stopped, and the top's clock tree then draws
nearly all of the array's idle power. In release 1.0 they kept 19.27%,
mostly in the free clock tree that ran to the leaf gates of the
corner-turns and the sequencer (run B1). The check holds them to 13.5%
(``POWER_MAX_TOP_RATIO``), tighter than the datasheet, because each of the
three unit gates of release 1.1, held open alone, leaves the top between
14.19% and 15.54% (run M4). At 15% the check would miss the output
corner-turn's gate held open.

``make power-breakdown`` writes ``build/checks/power_breakdown.rpt`` from
the same flat analysis: every top cell's power sorted into the free clock
tree (each buffer named by the sinks behind it), clock gates, gated trees,
flops and data cells. It judges nothing.

6. Stream throughput
====================

The workload's first run (section 5.1) is the sustained run on the final
netlists. Its testbench prints ``FIGURE in_samples_per_kcycle N`` and
``FIGURE out_samples_per_kcycle N`` over the steady part. ``power.py``
takes each figure from that run's log, and each must appear exactly once as
a number and be at least ``STREAM_MIN_RATE``. A missing or unreadable line
fails the check.

7. Static IR drop
=================

``ir.tcl`` runs ``analyze_power_grid`` on ``VDD`` and ``VSS`` of each routed
level at the typical corner, with the cell power of the workload's steady
part. The tile is analysed alone at the activity of its busiest place in the
flat analysis. The tile is fed on its Metal5 supply pins, with a source
every ``IR_PITCH`` along each pin, the pitch of the slice's TopMetal1
straps. The slice is fed on the pins of its layer ``IR_SLICE_LAYER``: up to
release 1.3 its TopMetal2 straps, at the same pitch, and from release 1.4
its TopMetal1 pins at the north and south edges, each of which is shorter
than the pitch and takes one source. In the slice each tile instance
draws its full-load power from the flat analysis, set on the instance,
since the tile's timing view holds no power and the grid analysis needs the
routed database of the level. The result is the worst drop over all supply
pins of cells and macros.

8. Results
==========

The tables of this section give layouts T5 and N17 of release 2.1 in the
2.1 record's own checks at ``9fa7c3c``, where every target passes at both
grades. Their databases have the content sums ``3a20aad3``
(``build/pea_tile/final``) and ``73544d75`` (``build/pea_slice/final``),
and the netlists simulated the sums ``3dd9ba1a`` (tile) and ``1723cd8a``
(slice). Both levels carry spare cells, which the scan and gating checks
set apart. The earlier releases named in the text passed every target as
well, release 1.2 in the build of runs F21 and F22 (commit ``e64c140``,
slice sums ``b2e15021`` and ``d0a64897``).

The scan chains are listed below.

.. table:: Scan chains

   ======  ======  ==============  =====================================
   Level   Chains  Length (flops)  Content
   ======  ======  ==============  =====================================
   Tile    8       681 to 682      every tile flop
   Slice   32      681 to 682      tile chains 0 to 31, port to port
   Slice   8       640             chains 32 to 39, own ``clk`` flops
   Slice   1       87              chain 40, own ``pclk`` flops
   ======  ======  ==============  =====================================

Every chain's shifted length equals its traced length, and every pattern
came out unchanged. Every own flop of each level is on a chain, and no
spare flop is (18 in the tile, 67 in the slice top).

The gated flops, and those whose clock stood still in the idle window, are
given below.

.. table:: Clock gating

   ==================  ======  ======  ======  =============  ======  ===============
   Scope               Flops   Gated   Share   Stopped, idle  Share   Spares set apart
   ==================  ======  ======  ======  =============  ======  ===============
   Tile                5,454   5,448   99.89%  5,454          100%    18
   Slice, own flops    5,207   5,157   99.04%  5,157          99.04%  67
   Slice as a whole    27,023  26,973  99.81%  26,973         99.81%  139
   ==================  ======  ======  ======  =============  ======  ===============

The ungated flops are the gates' enable registers, reset and request
synchronizers and a few single-bit control registers. Each is listed in the
report. The idle run stops every tile flop, the six ungated ones too,
because the root gates stop the tile clock pins.

The power figures use the workload from 38,816 to 46,056 ns and idle from
100 to 500 us, and are given below.

.. table:: Standard-cell power, typical corner

   ==========================  =============  =========  =======  ============
   Scope                       Workload (mW)  Idle (mW)  Ratio    Limit
   ==========================  =============  =========  =======  ============
   Slice as a whole, flat      31.428         1.638      5.21%    15%
   Top's own cells, flat       12.551         1.611      12.83%   13.5% (15%)
   Each tile, flat             4.71 to 4.75   0.007      0.14%    none
   Sum of the level runs       31.303         1.638      5.23%    none
   ==========================  =============  =========  =======  ============

The tiles draw only leakage in idle, because the root gates stop their
clocks, and the top's unit gates stop the branches to most of its leaf
gates. In release 1.0 (sums ``edb75ee4`` and ``9810e054``) the same check
gave 31.097 mW and 2.383 mW (7.66%) for the slice and 12.228 mW and
2.357 mW (19.27%) for the top's own cells, and in release 1.1 30.983 mW and
1.547 mW (4.99%), and 12.118 mW and 1.520 mW (12.55%). Release 1.2's top
idles 0.061 mW higher than release 1.1's. Runs B3 and B4 put 0.060 mW of
it in the free clock trees, whose ``clk`` tree has 39 more buffers on the
release 1.2 placement, and under 0.001 mW in the spare, tie and hold cells.
Release 1.3's changed slice idles as release 1.2's (run B5: 1.581 of
12.009 mW, 13.17%). ``make power-breakdown`` splits the top's figures by
part of the clock network and by kind of cell (record of runs B1 to B5).

The stream figures of the same workload run are given below.

.. table:: Stream throughput, final netlists

   ==========================  =====  =====
   Figure                      Value  Limit
   ==========================  =====  =====
   ``in_samples_per_kcycle``   1000   1000
   ``out_samples_per_kcycle``  1000   1000
   ==========================  =====  =====

The static IR drop at each level is given below.

.. table:: Static IR drop, typical corner

   =====  ====  =====  =========  ======
   Level  Net   Feeds  Drop (mV)  Share
   =====  ====  =====  =========  ======
   Tile   VDD   330    1.84       0.15%
   Tile   VSS   330    2.12       0.18%
   Slice  VDD   208    2.54       0.21%
   Slice  VSS   208    2.35       0.20%
   =====  ====  =====  =========  ======

In release 1.1 the slice grid carried 39.5 mW, of which the tiles drew 18.9 mW and the
SRAMs 8.7 mW.

Before the spare cells were set apart, the netlists of an earlier release
1.2 build gave 5,448 of 5,472 tile flops gated (99.56%), 5,156 of 5,272 of
the slice's own flops (97.80%) and 26,972 of 27,160 for the slice as a
whole (99.31%).

The slice of release 2.1 (layout N17) passes every target at both grades
in the 2.1 record's own checks. Its figures are given below with those of
release 2.0 (layout N16, 2.0 record) and of release 1.5, from the record
of the 135 MHz power runs, which names the layouts and runs. The
bench runs the same cycles at both grades, so the power rises with the
clock and the ratios stay.

.. table:: Standard-cell power and IR drop at each grade

   ===========  =====  ===========  =========  ======  ==========  ======  =========  =========
   Slice        Grade  Workload     Idle (mW)  Ratio   Top's own   Gated   IR, tile   IR, slice
                       (mW)                            cells               VSS        VSS
   ===========  =====  ===========  =========  ======  ==========  ======  =========  =========
   Release 1.5  125    30.890       1.608      5.21%   13.17%      99.81%  0.177%     0.234%
   Release 1.5  135    33.387       1.731      5.18%   13.13%      99.81%  0.191%     0.253%
   Release 2.0  125    31.251       1.523      4.87%   12.08%      99.81%  0.177%     0.475%
   Release 2.0  135    33.777       1.639      4.85%   12.05%      99.81%  0.191%     0.513%
   Release 2.1  125    31.428       1.638      5.21%   12.83%      99.81%  0.177%     0.196%
   Release 2.1  135    33.969       1.764      5.19%   12.80%      99.81%  0.191%     0.212%
   ===========  =====  ===========  =========  ======  ==========  ======  =========  =========

9. Failure runs
===============

Each check was run once with a tightened limit. The power check was also run
with an idle run that has no idle phase, with the out-stream figure taken
out of the workload log, and with a tile SPEF cut to its first 1,000 nets.
The gating check was also given the workload's activity as the idle run.
The scan check was run on a copy of the tile netlist with the scan input of
one flop of chain 2 tied low. The commands and their last lines are given
below. Commands under ``build/powerscan/fail`` worked on copies. The power
and gating runs were made on an earlier layout of release 1.0, the IR run
on the final layout of release 1.0, and the run with
``POWER_MAX_TOP_RATIO`` on the layout of release 1.1. Run M4 (record of the
mutant survivors) also shows the power check failing on each unit gate
held open, at the check's limit of 13.5%.

.. code-block:: text

   $ make check-scan SCAN_MAX_LENGTH=600
   check-scan: pea_slice chain 39 long, length 640, netlist 640
   check-scan: FAIL on pea_tile pea_slice, see build/checks/scan.rpt

   $ tools/scan_sim.sh pea_tile build/powerscan/fail/scan_cut \
         pea_tile=build/powerscan/fail/pea_tile_cut.v
   SCAN FAIL 1 of 8 chains
   $ python3 checks/scan_chains.py report --level pea_tile=build/powerscan/fail/scan_cut \
         --output build/powerscan/fail/scan_cut.rpt
   check-scan: pea_tile chain 2 fault: tied to 1'b0 after 627 flops
   check-scan: pea_tile chain 2 broken, length -1, netlist 627
   check-scan: FAIL on pea_tile, see build/powerscan/fail/scan_cut.rpt

   $ make check-gating GATING_MIN_SHARE=99.9
   check-gating: pea_tile own flops 5448 of 5454 flops gated, 99.89% (limit 99.9%), FAIL
   check-gating: pea_slice idle run 26972 of 27022 flops with a stopped clock, 99.81%,
       0 unseen (limit 99.9%), FAIL

   $ python3 checks/gating.py --netlist pea_tile=build/powerscan/pea_tile/pea_tile.v \
         --netlist pea_slice=build/powerscan/pea_slice/pea_slice.v \
         --activity build/powerscan/power/activity/workload.saif \
         --output build/powerscan/fail/gating_workload.rpt
   check-gating: pea_slice idle run 17365 of 27022 flops with a stopped clock, 64.26%,
       0 unseen (limit 95.0%), FAIL

   $ make check-power POWER_MAX_RATIO=5
   check-power: pea_slice whole idle 2.041 mW of 30.659 mW, 6.66% (limit 5.0%), FAIL

   $ make check-power POWER_MAX_TOP_RATIO=12
   check-power: pea_slice top's own cells idle 1.520 mW of 12.118 mW, 12.55% (limit 12.0%), FAIL
   check-power: FAIL, flat top cells ratio 12.55%, see build/checks/power.rpt

   $ make check-power STREAM_MIN_RATE=1001
   check-power: stream in_samples_per_kcycle 1000 (limit 1001), FAIL
   check-power: stream out_samples_per_kcycle 1000 (limit 1001), FAIL

   $ make check-power POWER_IDLE_TEST=workload
   power: window 100000 to 500000 ns of workload is not inside its quiet part, 29656 to 64528 ns

   $ sed -i '/^FIGURE out_samples_per_kcycle/d' build/powerscan/fail/activity/workload.log
   $ python3 checks/power.py report --activity build/powerscan/fail/activity ...
   check-power: stream out_samples_per_kcycle none (limit 1000), FAIL
   check-power: FAIL, no single FIGURE out_samples_per_kcycle line in the workload run

   $ awk '/^\*D_NET/{n++} n>1000{exit} {print}' build/powerscan/pea_tile/pea_tile.spef \
         > build/powerscan/fail/nospef/pea_tile.spef
   $ python3 checks/power.py report --level pea_tile=build/powerscan/fail/nospef/power ...
   check-power: FAIL, pea_tile run has 23229 drivers without parasitics

   $ make check-ir IR_MAX_PCT=0.15
   check-ir: pea_tile VDD worst drop 2.26 mV, 0.188% of 1.20 V (limit 0.15%), FAIL

The clock item of the power check is seen to fail by ``make
check-faults-clocks``, which judges the runs of the grade against the other
grade's ``clk`` period and passes only if the report fails on the clock of
both runs and on nothing else. The lines below are those of the release
1.5 slice at 135 MHz (run W2), from ``make check-faults-clocks GRADE=135``
on that slice's build.

.. code-block:: text

   check-power: workload run clock clk 1810 toggles, period 7.400 ns (135.14 MHz), bench 8.000 ns, FAIL
   check-power: idle run clock clk 100000 toggles, period 7.400 ns (135.14 MHz), bench 8.000 ns, FAIL
   faults: pass  power fails on the clk period of both runs at 8.0 ns

The spare rule of the scan check was run on two scratch copies of the
release 1.2 tile netlist, one with a spare flop renamed to
``u_extra_q_reg`` and one with the chain flop
``colctl_update_q$_SDFF_PP1_`` renamed to ``spare99_sdfrbpq_1_0``. Each copy
was traced into a copy of the normal run's folder, which keeps its shift
log, and the report was run on that folder.

.. code-block:: text

   $ python3 checks/scan_chains.py trace --netlist pea_tile=RENAMED.v ...
   $ python3 checks/scan_chains.py report --level pea_tile=RENAMED ...
   check-scan: pea_tile flop fault: 1 of 5455 flops on no chain, first u_extra_q_reg
   check-scan: FAIL on pea_tile, see RENAMED.rpt

   $ python3 checks/scan_chains.py trace --netlist pea_tile=ON_CHAIN.v ...
   $ python3 checks/scan_chains.py report --level pea_tile=ON_CHAIN ...
   check-scan: pea_tile flop fault: 1 spare flops on a chain, first spare99_sdfrbpq_1_0
   check-scan: FAIL on pea_tile, see ON_CHAIN.rpt

On the release 1.2 build ``make check-gating GATING_MIN_SHARE=99.9`` fails
with the same tile line as above, now counted without the spare flops.

Each of these commands exited with a non-zero status. With the tile SPEF
cut, the tile's full-load power fell from 4.68 mW to 3.77 mW, which is the
share of its power that the parasitics carry.

Since drivers on no net are counted apart, ``power.tcl`` was run on the
release 1.2 tile database with one net taken out of its SPEF. It found
289 unannotated drivers, 288 of them the spare cells' open outputs, and
``power.py`` counted the one driver on a net as without parasitics, which
fails the check. On the full SPEF it counts none.

10. Not checked
===============

The following are not covered by these checks:

* Scan capture and the shift timing. The shift is simulated without delays,
  and its timing belongs to the ``scan_shift`` mode of sign-off.
* Glitch power, since the simulation has no delays, and power at the slow
  and fast corners.
* Which part of the top's idle power each remaining sink of the free clock
  tree costs is reported by ``make power-breakdown`` but not judged.
* Dynamic IR drop. Current density is judged on sign-off's IR step by the
  layout checks (section 3.9 there), not here. The slice's feed assumes
  every edge pin fed. The two levels' drops are not summed in one analysis, and the
  grid analysis still sets each tile instance's power as one figure.
* The idle window is fixed in time. If the idle case changes length,
  ``POWER_IDLE_NS`` must follow, and the check refuses a window outside the
  quiet part.
* The 135 MHz grade runs the power analysis at the typical corner like the
  125 MHz grade. The clock period enters only through the activity, since
  the analysis deletes the SDC clocks.
