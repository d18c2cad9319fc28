.. ===========================================================================
.. power_135.rst
.. Power, supply current and arrangement at both grades
.. ===========================================================================

==================================================================
Power, supply current and arrangement at 135 MHz, runs W1 to W4
==================================================================

1. Runs
=======

The 135 MHz grade runs the slice's clock at 7.4 ns against 8 ns, with the
same workload and idle cases, so every figure that comes from the activity
moves with the clock. The own checks of power, gating, IR drop, supply
current density and the arrangement of eight slices take the grade as a
setting (``GRADE=135``), and were run on the release 1.5 slice
(``SLICE_BUILD=pea_slice_row``) and on the two-grade slice of release 1.6
(layout D4, ``SLICE_BUILD=pea_slice_dual``), both with
``SLICE_SRC=build/eco/src``. The runs are listed below.

.. table:: Runs

   =====  ===========  =====  ========================================  ================================
   Run    Slice        Grade  Checks                                    Result
   =====  ===========  =====  ========================================  ================================
   W1     release 1.5  125    power, gating, IR, clock fault run        pass, figures of release 1.5
   W2     release 1.5  135    power, gating, IR, clock fault run        pass
   W3     D4           125    scan, power, gating, IR                   pass
   W4     D4           135    scan, power, gating, IR                   pass
   C4     release 1.5  135    current density on sign-off's IR step     pass
   C5     D4           125    current density on sign-off's IR step     pass
   C6     D4           135    current density, fault runs               pass, faults fail as meant
   AR4    D4           135    AR1 at 230 um                             FAIL ``channels``, as meant
   AR5    D4           135    AR1 at 250 um, AR2 at 280, AR3 at 930     pass
   =====  ===========  =====  ========================================  ================================

The layouts were read from their final stages: the tile ``3a20aad3`` (T5)
at both grades, the release 1.5 slice ``82a159a6`` and the two-grade slice
``cf63409e`` (netlist ``cc658359``), as the copies in each report name
them. W1 ran in a build folder of its own with links to the same final
stages, so that no report of release 1.5 was overwritten. The 135 MHz runs
need the power simulation script to take a period that is not a whole
number of ns (section 7).

2. Power and gating
===================

The bench runs ``clk`` at the grade's period and ``pclk`` at 20 ns. The
power and gating reports give each clock's period as the activity of each
window saw it, and every run read the bench's period to within 0.05%. The
clocks of run W4 are given below.

.. table:: Clocks in the activity of run W4

   ========  =====  =======  ==========  =======
   Window    Clock  Toggles  Period, ns  MHz
   ========  =====  =======  ==========  =======
   Workload  clk    1,810    7.400       135.14
   Workload  pclk   670      19.991      50.02
   Idle      clk    100,000  7.400       135.14
   Idle      pclk   37,000   20.000      50.00
   ========  =====  =======  ==========  =======

The workload window is the steady part that the bench reports, 905 cycles
at both grades (cycles 4,852 to 5,757, 38,816 to 46,056 ns, at 8 ns, and
cycles 4,870 to 5,775, 36,038 to 42,735 ns, at 7.4 ns, since the APB
loading before it takes the same time in ``pclk`` cycles). The idle window
holds cycles 12,500 to 62,500 at both grades. The standard-cell power of
the flat analysis at the typical corner is given below.

.. table:: Standard-cell power, typical corner

   =====  ===========  =====  ========  =======  ======  =========  =========  ======
   Run    Slice        Grade  Workload  Idle     Ratio   Top's own  Top's own  Ratio
                              (mW)      (mW)             (mW)       idle (mW)
   =====  ===========  =====  ========  =======  ======  =========  =========  ======
   W1     release 1.5  125    30.890    1.608    5.21%   12.009     1.581      13.17%
   W2     release 1.5  135    33.387    1.731    5.18%   12.977     1.704      13.13%
   W3     D4           125    30.962    1.619    5.23%   12.082     1.591      13.17%
   W4     D4           135    33.465    1.742    5.21%   13.055     1.715      13.13%
   =====  ===========  =====  ========  =======  ======  =========  =========  ======

The limits are 15% for the slice and 13.5% for the top's own cells. Each
tile draws 4.71 to 4.76 mW at 125 MHz and 5.09 to 5.14 mW at 135 MHz, and
0.007 mW idle at both. Power rises by 8.1% with the clock (8.0 / 7.4 is
1.081), and the idle figure by as much, because nearly all of it is the
free clock tree, so the ratios stay. D4 draws 0.07 mW more than release
1.5 at full load, all in the top's own cells, which its clock and repair
stages changed.

The gating check gives the same counts for every run, since D4 moves no
sink behind another gate: 26,973 of 27,023 flops of the slice as a whole
gated (99.81%), and as many with a stopped clock in the idle window, every
tile flop among them. The stream figures are 1,000 samples per 1,000
cycles each way in every run.

3. IR drop from the pins
========================

The own IR check puts the flat analysis's workload power on each level's
grid and feeds the slice at its 208 TopMetal1 pins a net, as in release
1.5. The worst drops are given below, with a limit of 1.5% a level.

.. table:: Static IR drop, typical corner

   =====  ===========  =====  ===========  ===========  ===========  ===========
   Run    Slice        Grade  Tile VDD     Tile VSS     Slice VDD    Slice VSS
   =====  ===========  =====  ===========  ===========  ===========  ===========
   W1     release 1.5  125    0.153%       0.177%       0.193%       0.234%
   W2     release 1.5  135    0.166%       0.191%       0.209%       0.253%
   W3     D4           125    0.153%       0.177%       0.193%       0.234%
   W4     D4           135    0.166%       0.191%       0.209%       0.253%
   =====  ===========  =====  ===========  ===========  ===========  ===========

At 135 MHz the tile and the slice take 0.44% of the 3% rail budget on
``VSS``, and the chip keeps 2.56%. The worst places are the same clock
buffers at both grades (``clkbuf_5_0__f__01970_`` for the slice's ``VSS``).

4. Supply current density
=========================

C4 to C6 read the current tables of sign-off's IR step, run alone on each
layout and grade as given below. Sign-off solves the power of its own
workload run on the final netlist, at the period of the configuration's
SDC, with each tile instance at the power of the tile's own sign-off run.

.. code-block:: text

   signoff run signoff/pea_slice_135.toml -D layout=pea_slice_row --only ir --out build/signoff/power135_ir
   signoff run signoff/pea_slice_dual.toml --only ir --out build/signoff/power135_ir_dual125
   signoff run signoff/pea_slice_135.toml --only ir --out build/signoff/power135_ir_dual135
   make check-current SLICE_BUILD=pea_slice_dual GRADE=135 CURRENT_IR=build/signoff/power135_ir_dual135/ir

The results are given below. The load is the sign-off power at 1.20 V,
and the highest share is that of the layer with the least margin, in every
run the Metal1 pin of 0.26 um of a cell at (3028.555, 888.300).

.. table:: Current density and pin currents

   =====  ===========  =====  =========  =============  ===================  ===================
   Run    Slice        Grade  Load (mW)  Highest share  VDD pins, mA         VSS pins, mA
   =====  ===========  =====  =========  =============  ===================  ===================
   C3     release 1.4  125    19.61      6.02%          0.0517 to 0.1574     0.0487 to 0.1798
   C4     release 1.5  135    21.1       6.51%          0.0558 to 0.1697     0.0525 to 0.1939
   C5     D4           125    20.4       6.02%          0.0537 to 0.1589     0.0503 to 0.1821
   C6     D4           135    21.20      6.50%          0.0562 to 0.1697     0.0526 to 0.1940
   =====  ===========  =====  =========  =============  ===================  ===================

Every layer of C6 keeps its limit with a margin of 15 or more: Metal5
4.20%, TopVia1 1.56%, TopVia2 0.57%, TopMetal1 0.52% and TopMetal2 0.11%
of their limits (``VDD``). All 208 pins of each net feed, 17.658 mA of a
17.667 mA load. The feeds of C6 are committed as
``tests/cases/arrangement/pin_currents_135.rpt`` (``make
arrangement-currents SLICE_BUILD=pea_slice_dual GRADE=135``), which the
arrangement check reads at 135 MHz.

The fault runs of C6 (``make grade135-check-faults-current`` on the same IR
step) ended as meant: the over-limit case with status 1 and
``VDD TopMetal1 peak 20 mA/um of 15 (133.33%)``, the unparsed case with
status 2 and ``line 238201 is not understood``.

5. Arrangement
==============

The arrangement check sizes each channel's rails for the full load of the
power check, 33.47 mW a slice for D4 at 135 MHz against 30.89 mW for
release 1.5 at 125 MHz, spread over the pins as the sign-off workload
spreads it. A channel between two rows holds a north and a south edge,
which together carry a whole slice's current, so AR1's channels follow the
full load alone. Run AR4 is AR1 at 135 MHz with its 125 MHz channel, which
fails, and AR5 the arrangements at the widths that they now need.

.. code-block:: text

   $ make grade135-check-faults-arrangement SLICE_BUILD=pea_slice_dual
   arrangement: FAIL  channels  width against full-load rails and bused tracks: band south 230.16 of 114.77 um,
       channel 1 230.16 of 242.67 um, channel 2 230.16 of 242.67 um, channel 3 230.16 of 242.67 um, band north 230.16 of 142.90 um
   faults: pass  arrangement fails on channel_125 with channels

The channel widths of each grade are given below (the widest rail, and the
width needed against the width given, rounded up to 10 um and set on the
Metal3 grid).

.. table:: Channel widths at each grade

   =====  ============  =====  ==========  ==========  ==========  ==========
   Run    Arrangement   Grade  Full load   Rail a net  Needed      Channel
                               (mW)        (um)        (um)        (um)
   =====  ============  =====  ==========  ==========  ==========  ==========
   AR1    AR1           125    30.89       105.1       225.12      230.16
   AR4    AR1           135    33.47       113.8       242.67      230.16, FAIL
   AR5    AR1           135    33.47       113.8       242.67      250.32
   AR5    AR2           135    33.47       129.4       270.81      280.14
   AR5    AR3           135    33.47       453.4       921.76      930.30
   =====  ============  =====  ==========  ==========  ==========  ==========

A chip that runs the slices at 135 MHz needs AR1's channels 20.16 um
wider. With the two outer bands kept at the channel width, the chip grows
by 100.80 um in height, to 13,699.84 x 6,666.64 um with its pad ring,
which still fits the 26 x 33 mm field as placed. D4 at 125 MHz needs 225.60 um
of AR1's 230.16 (30.96 mW), and release 1.5 225.12 um, as before. The
largest pin of AR1 at 135 MHz carries 0.306 mA at full load, 0.68% of a
3 um TopMetal1 stub, and the rail ends 0.245 mA/um, as at 125 MHz.

6. Other checks on the two-grade slice
======================================

The scan shift, spare cell, equivalence and four-state reset checks do not
depend on the period. The scan check shifts at 40 ns and the four-state
check runs the RTL without delays, and equivalence and the spare check
read no clock. They were run on D4 once, with the results below.

.. table:: Checks on layout D4

   ===============================  ==============================================================
   Check                            Result
   ===============================  ==============================================================
   Scan shift (W4)                  pass, 41 slice chains and 8 tile chains, longest 682 flops,
                                    5,207 of 5,207 own flops on chains, 66 spare flops set apart
   Spare cells                      pass, 1,059 free spares of 1,407 over 17,767 logic cells,
                                    every kind within reach, the sequencer band 1.35 times denser
   Equivalence                      pass, 4,667 points, final netlist ``cc658359`` against the
                                    release 1.3 RTL
   Four-state reset                 pass, 669 ``clk`` cycles with every control output known,
                                    84 state and register checks
   ===============================  ==============================================================

The four-state check reads the RTL and the bench alone, so its run on D4
is the same run as that of release 1.5. The base-layer check compares a
slice with release 1.2 below Metal1 and does not apply to D4, whose timing
repair adds and resizes cells. It keeps running on release 1.5.

7. Open points
==============

* The power simulation script multiplied the steady part's cycles by the
  period in shell integer arithmetic, which stops at 7.4 ns. The runs at
  135 MHz used a copy of the script that computes the window with awk and
  rounds it to whole ns (at 8 ns it gives the same window as before). The
  script itself still has to take that change.
* Sign-off's IR step takes each tile's power from a sign-off run of the
  tile found under ``build/signoff``, and does not follow the grade. C4 to
  C6 all gave each tile 2.722 mW, the tile's figure at 135 MHz, while its
  whole 125 MHz run gave 2.524 mW. C5 therefore overstates the load by
  0.79 mW (4%). Its own cells and SRAMs draw 9.56 mW, close to the
  9.52 mW that release 1.4's 19.61 mW leaves after four tiles at
  2.524 mW. A first run of C4, made before any run of the tile, gave the
  tiles 0 mW and was discarded. Naming the tile run of each grade in the
  slice's configurations (the macro's ``report``) would settle it.
* The workload window is 905 cycles long, so the ``pclk`` period reads up
  to 0.05% off in it.
* The fold check models each fold route as AR1's row pitch with 230 um
  channels, 1,333.92 um. With the 250.32 um channels of 135 MHz the pitch
  is 1,354.08 um, 20.16 um longer, and the fold check at 7.4 ns does not
  take that yet.
* The arrangement's pin currents of 135 MHz come from D4. Those of 125 MHz
  are still release 1.4's, which D4 leaves to within 0.3% of its full
  load.
