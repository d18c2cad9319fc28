.. ===========================================================================
.. test_power.rst
.. Scan, clock gating, power and IR checks
.. ===========================================================================

====================================
Conchoid-PEA test and power checks
====================================

1. Design
=========

The slice datasheet sets four targets that sign-off does not measure: scan
chains that shift through every level, clock gates in front of nearly every
flop, a low idle power against the sustained workload, and a static IR drop
split between the tile and the slice. Each target has a check of its own in
``checks/``, run by make on the handed-over stage of both levels. A check
prints one line per level or net, writes a short report to
``build/checks/<name>.rpt`` and exits non-zero when its limit is missed.

The checks and their limits are listed below. The sources are sections of
the slice datasheet.

.. table:: Checks

   ============  ===================================================  ============  ==============
   Target        Limit                                                Source        Report
   ============  ===================================================  ============  ==============
   Scan shift    every chain of at most 800 flops, every pattern out  13            ``scan.rpt``
                 unchanged after exactly the chain length
   Clock gating  at least 95% of flops clocked through a gate cell    10.2, 12      ``gating.rpt``
   Idle power    idle standard-cell power at most 15% of full load    12            ``power.rpt``
   IR drop       worst static drop at most 1.5% of the supply, for    13            ``ir.rpt``
                 each net of each level
   ============  ===================================================  ============  ==============

2. Running the checks
=====================

The checks are make targets of ``checks/test_power.mk``, which the top
Makefile includes. ``make check-test-power`` runs all four. Each target first
copies the netlist, database and parasitics of ``CHECK_STAGE`` (``final``)
of both levels into ``build/powerscan/``, so that a flow run at the same
time cannot mix two layouts, and every report names the stage and its
content sum. The simulations and the power runs are redone only when the
copies, the bench or the scripts change.

The targets and their settings are given below. A setting given on the
make command line tightens or moves a limit, which is how each check was
seen to fail (section 8).

.. table:: Targets and settings

   ================  ====================  ===============  ==========================================
   Target            Setting               Default          Files in ``checks/`` and ``tools/``
   ================  ====================  ===============  ==========================================
   ``check-scan``    ``SCAN_MAX_LENGTH``   800              ``scan_tb.sv``, ``scan_chains.py``,
                                                            ``scan_sim.sh``
   ``check-gating``  ``GATING_MIN_SHARE``  95               ``gating.py``
   ``check-power``   ``POWER_MAX_RATIO``   15               ``power.py``, ``power.tcl``,
                     ``POWER_IDLE_NS``     100000 500000    ``power_sim.sh``
   ``check-ir``      ``IR_MAX_PCT``        1.5              ``ir.tcl``
                     ``IR_PITCH``          60.48
   ================  ====================  ===============  ==========================================

The simulator and the router that run these files are named in
``tools/README.rst``. The Tcl scripts use OpenROAD's commands only.

3. Scan shift
=============

``scan_chains.py`` first traces every chain in the netlist from its
``scan_out`` port back to its ``scan_in`` port, through buffers and delay
cells, counting scan flops. At the slice level a tile chain is followed into
the tile's netlist. A chain that ends on a constant, on logic, or with an odd
number of inverters is a fault.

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

5. Idle and full-load power
===========================

The testbench runs ``+test=workload`` and ``+test=idle`` on the final
netlists of both levels in the simulator, with the kit's cell and SRAM
models. Both runs must pass. A second run of each writes the net activity
of ``dut`` over a window. The window is fixed for idle
(``POWER_IDLE_NS``), and for the workload it is the steady part that the
testbench prints, converted to time at 8 ns a cycle. ``power.py`` puts each
net's activity onto every cell and macro pin of the net, as a SAIF file of
the level. The tile is done four times, once for each place
(``u_tile0`` to ``u_tile3``) with the activity seen there.

``power.tcl`` reads the routed database with its parasitics and the
functional SDC at the typical corner (1.20 V, 25 C), reads each SAIF file
and reports the power. The SDC clocks are deleted before the activity is
read. The timer would otherwise give every clock net the clock's own
activity, and so run the tile clocks that the root gates stop in idle.
Every pin then has its activity from the simulation.

Standard-cell power is the total less macros and pads, so the SRAMs are left
out. The figure that is judged is the slice as a whole: the slice's own
cells plus the four tiles, each at the activity of its own place.

6. Static IR drop
=================

``ir.tcl`` runs ``analyze_power_grid`` on ``VDD`` and ``VSS`` of each routed
level at the typical corner, with the cell power of the workload's steady
part. The tile is taken at the activity of its busiest place. The tile is
fed on its Metal5 supply pins and the slice on its TopMetal2 supply pins,
with a source every ``IR_PITCH`` along each pin, the pitch of the slice's
TopMetal1 straps. In the slice each tile instance draws the full-load power
of its own tile run, since the tile's timing view holds no power. The
result is the worst drop over all supply pins of cells and macros.

7. Results
==========

The results below come from the final stage of both levels, with the
content sums ``16de48c7`` (``build/pea_tile/final``) and ``07567717``
(``build/pea_slice/final``). All four checks pass.

.. table:: Scan chains

   ======  ======  ==============  =====================================
   Level   Chains  Length (flops)  Content
   ======  ======  ==============  =====================================
   Tile    8       681 to 682      every tile flop
   Slice   32      681 to 682      tile chains 0 to 31, port to port
   Slice   8       639 to 640      chains 32 to 39, own ``clk`` flops
   Slice   1       87              chain 40, own ``pclk`` flops
   ======  ======  ==============  =====================================

Every chain's shifted length equals its traced length, and every pattern
came out unchanged.

.. table:: Clock gating

   ==================  ======  ======  ======
   Scope               Flops   Gated   Share
   ==================  ======  ======  ======
   Tile                5,454   5,448   99.89%
   Slice, own flops    5,206   5,156   99.04%
   Slice as a whole    27,022  26,972  99.81%
   ==================  ======  ======  ======

The ungated flops are the gates' enable registers, reset and request
synchronizers and a few single-bit control registers. Each is listed in the
report.

The power figures use the workload from 39,096 to 46,336 ns and idle from
100 to 500 us.

.. table:: Standard-cell power, typical corner

   ==================  =============  =========  =======
   Scope               Workload (mW)  Idle (mW)  Ratio
   ==================  =============  =========  =======
   Tile, each place    4.71           0.006      0.13%
   Slice, own cells    12.08          2.17       18.0%
   Slice as a whole    30.92          2.20       7.11%
   ==================  =============  =========  =======

The tiles draw only leakage in idle, because the root gates stop their
clocks. The slice's own cells keep 2.2 mW, of which 1.8 mW is in the top's
clock tree, which runs up to the root gates in idle.

.. table:: Static IR drop, typical corner

   =====  ====  =====  =========  ======
   Level  Net   Feeds  Drop (mV)  Share
   =====  ====  =====  =========  ======
   Tile   VDD   330    2.26       0.19%
   Tile   VSS   330    2.19       0.18%
   Slice  VDD   1854   2.84       0.24%
   Slice  VSS   1854   1.66       0.14%
   =====  ====  =====  =========  ======

The slice grid carries 39.4 mW, of which the tiles draw 18.8 mW and the
SRAMs 8.7 mW.

8. Failure runs
===============

Each check was run once with a tightened limit, and the scan check also on a
copy of the tile netlist with the scan input of one flop of chain 2 tied
low. The commands and their last lines are
given below.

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

   $ make check-power POWER_MAX_RATIO=5
   check-power: pea_slice whole idle 2.198 mW of 30.918 mW, 7.11% (limit 5.0%), FAIL

   $ make check-ir IR_MAX_PCT=0.2
   check-ir: pea_slice VDD worst drop 2.84 mV, 0.237% of 1.20 V (limit 0.20%), FAIL

Each of these commands exited with a non-zero status.

9. Not checked
==============

The following are not covered by these checks:

* Scan capture and the shift timing. The shift is simulated without delays,
  and its timing belongs to the ``scan_shift`` mode of sign-off.
* Glitch power, since the simulation has no delays, and power at the slow
  and fast corners.
* The slice's own cells alone, at 18% idle, miss the 15% that the slice as a
  whole meets.
* Dynamic IR drop and current density. The slice's feed assumes a source at
  every crossing of its TopMetal2 pins, since the package connection is not
  yet fixed. The two levels' drops are not summed in one analysis.
* The idle window is fixed in time. If the idle case changes length,
  ``POWER_IDLE_NS`` must follow.
