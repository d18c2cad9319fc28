.. ===========================================================================
.. current_density.rst
.. Supply current density of releases 1.3 and 1.4
.. ===========================================================================

==================================================
Supply current density of releases 1.3 and 1.4
==================================================

1. Runs
=======

The current density check (layout checks document, section 3.9) was run
with ``make check-current`` at commit ``670570e`` on the current tables of
two sign-off IR steps, as given below. Both steps solved the same load of
19.6 mW at 1.2 V (16.333 mA a net).

.. table:: Runs

   =====  ==========================================  =============================================
   Run    IR step                                     Supply feed
   =====  ==========================================  =============================================
   C1     release 1.3 sign-off, slice after the       18 TopMetal2 straps a net, each fed along
          metal-only change (``VDD.current.csv``      its whole length (4.80 um to 6308.64 um)
          sha1 ``fac8115b``)
   C2     release 1.4 slice, ``--only ir`` run in     208 TopMetal1 pin boxes a net, 3 x 3 um,
          ``build/signoff/r14_ir`` (sha1              104 at the north edge and 104 at the south
          ``a1a95f2e``)                               edge
   =====  ==========================================  =============================================

Run C2 is a run of the IR step alone on the release 1.4 layout. The folder
``build/signoff/pea_slice_row/ir``, which ``make check-current`` reads by
default, held the same four tables (same sha1) when this record was
written, and the check gave the same result on it.

2. Limits
=========

The limits are those of the SG13G2 Process Specification (Rev. 1.2,
section 2.15, "Maximum Current Densities"). Attachment A.v states that they
give less than 0.01% failures in 11 years at 105 C. The document gives no
figure at 125 C (it names 20 years at 125 C for another process only), none
for AC, RMS or peak current, and no limit that depends on temperature. The
technology LEF of the flow's platform carries the same numbers as
``DCCURRENTDENSITY AVERAGE``, with no narrow-wire limit and none for Cont.

.. table:: Limits used

   ==============  ==========================================  ==================
   Layer           Process specification, section 2.15         Technology LEF
   ==============  ==========================================  ==================
   Metal1          0.36 mA (IMAXM1) for 0.16 to 0.36 um,       1 mA/um
                   1 mA/um (JMAXM1) above
   Metal2 to 5     0.6 mA (IMAXM2 to 5) for 0.2 to 0.3 um,     2 mA/um
                   2 mA/um (JMAXM2 to 5) above
   TopMetal1       15 mA/um (JMAXM6)                           15 mA/um
   TopMetal2       16 mA/um (JMAXM7)                           16 mA/um
   Cont            0.3 mA per contact (JMAXCNT)                none
   Via1 to Via4    0.4 mA per via (JMAXVIA1 to 4)              0.4
   TopVia1         1.4 mA per via (JMAXTVIA1)                  1.4
   TopVia2         10 mA per via (JMAXTVIA2)                   10
   ==============  ==========================================  ==================

LEF defines the cut-layer value per um\ :sup:`2` of cut, so the LEF figure
read to the letter would be 0.014 mA for a 0.19 um Via1 cut. The check uses
the per-cut figures. The text of the specification was read from its PDF by
a short script outside the repository that inflates the page streams and
maps the glyphs through the fonts' ToUnicode tables.

3. Peak densities
=================

Every layer keeps its limit by a factor of 15 or more in both runs. The
peaks are given below, with the share of the limit in parentheses. A via's
density is its current over its cuts.

.. table:: Peak density per layer

   ==========  =======  ==========================  ==========================  ==========================  ==========================
   Layer       Unit     C1 VDD                      C1 VSS                      C2 VDD                      C2 VSS
   ==========  =======  ==========================  ==========================  ==========================  ==========================
   Metal1      mA/um    0.0560 (5.6%)               0.0818 (5.9%, 0.26 um)      0.0545 (5.5%)               0.0874 (6.3%, 0.26 um)
   Via1 to 4   mA/cut   0.00321 (0.80%)             0.00357 (0.89%)             0.00323 (0.81%)             0.00354 (0.88%)
   Metal4      mA/um    0.00326 (0.16%)             0.00294 (0.15%)             0.00903 (0.45%)             0.00864 (0.43%)
   Metal5      mA/um    0.0609 (3.0%)               0.0474 (2.4%)               0.0780 (3.9%)               0.0713 (3.6%)
   TopVia1     mA/cut   0.0156 (1.1%)               0.0121 (0.86%)              0.0202 (1.4%)               0.0185 (1.3%)
   TopMetal1   mA/um    0.0458 (0.31%)              0.0379 (0.25%)              0.0726 (0.48%)              0.0851 (0.57%)
   TopVia2     mA/cut   0.0712 (0.71%)              0.0631 (0.63%)              0.0525 (0.52%)              0.0490 (0.49%)
   TopMetal2   mA/um    0 (fed along its length)    0 (fed along its length)    0.0168 (0.10%)              0.0502 (0.31%)
   ==========  =======  ==========================  ==========================  ==========================  ==========================

The Metal1 peaks of VSS lie in a 0.26 um pin shape of a cell at
(3028.555, 888.300), which may carry 0.36 mA (1.385 mA/um at that width).
The other Metal1 peaks lie on 0.44 um rails. The via stacks under the
Metal5 straps carry one current through Via1 to Via4, so their peaks are
equal. In C2 the peaks of TopMetal1 move to the strap ends near the south
edge (VDD from 234.360 to 274.050 um at x 5251.440, VSS from 230.580 to
255.150 um at x 2439.120), and TopMetal2 carries current between straps.
Every via step matched exactly one via of the database in both runs.

4. Pin currents
===============

The feeds are given below. Their sums match the load to 0.08% in every
case.

.. table:: Feed currents in mA

   =====  ===  =====  ======  ======  =======
   Run    Net  Pins   Min     Max     Total
   =====  ===  =====  ======  ======  =======
   C1     VDD  18     0.3808  1.3029  16.3451
   C1     VSS  18     0.3614  1.2763  16.3451
   C2     VDD  208    0.0517  0.1574  16.3454
   C2     VSS  208    0.0000  0.2107  16.3450
   =====  ===  =====  ======  ======  =======

In C2 the north pins give VDD 9.301 mA (largest 0.1574 mA) and VSS
6.437 mA, and the south pins VDD 7.044 mA and VSS 9.908 mA. 64 of the 104
north VSS pins feed nothing, those from x 865.140 to 2740.020 um and from
3586.740 to 5461.620 um. At x 866.640 the strap's last node of the solver
lies at 1099.980 um, and no segment reaches into the pin box (1100.760 to
1103.760 um), although the database holds the strap to 1100.610 um and a
further TopMetal1 piece from 1100.610 to 1103.760 um under the pin. Where
the pins do feed, that piece starts lower (at 1096.220 um for x 2802.000)
and the solver has a node at 1102.260 um. The 64 pins are therefore
connected in the layout but left out by the solver, so the IR step of
release 1.4 feeds VSS through 144 pins and its VSS drop is pessimistic. The
cause within the solver was not looked into further.

The 64 pins were fed once the supply stage made every extension at least
10 um long (stage run E4, record of the release 1.4 supply pins). Run C3 is
the check in ``make signoff`` on the IR step of sign-off run F32 (stage
run E4, commit ``9c68f91``). Every pin of both nets now feeds, as given
below, and the worst layer is Metal1 of VSS at 6.02% of its limit, in a
0.26 um cell pin. TopMetal1 peaks at 0.48% (VDD) and 0.44% (VSS).

.. table:: Feed currents of run C3 in mA

   =====  ===  =====  ======  ======  =======
   Run    Net  Pins   Min     Max     Total
   =====  ===  =====  ======  ======  =======
   C3     VDD  208    0.0517  0.1574  16.3454
   C3     VSS  208    0.0487  0.1798  16.3450
   =====  ===  =====  ======  ======  =======

5. Fault runs
=============

``make check-faults-current`` was run on both IR steps. Each time the
over-limit case ended with status 1 and the line below, and the unparsed
case with status 2. The lines of C1 are given below.

::

   current_density: FAIL  VDD TopMetal1 peak 20 mA/um of 15 (133.33%) at 5251.440,540.000 to 5251.440,550.000, width 3.000 um
   current_density: FAIL  input  build/checks/current_faults/unparsed/VDD.current.csv line 237889 is not understood: Metal1,5.0400,657.7200,Metal1,7.6100,657.72OO,4.027e-14

Three more wrong inputs were tried by hand on C1. A VSS table without its
TopVia2 rows ended with status 2 and ``VSS has shapes on TopVia2 but no
current there``, and a folder without ``VSS.log`` with status 2 and
``VSS.log cannot be read``. The first version of the check matched a via
step only to a via whose box held one of its nodes. It stopped with status
2 on 275 VDD steps of C1 (first at 231.600, 226.800 on TopVia2), because
the solver puts the nodes of a step up to a few um off the via. The nearest
via within 10 um is now taken.

6. Open points
==============

* The limits are those at 105 C. No figure at 125 C was found in the kit,
  so the margin at the slow corner's temperature is not known. With every
  peak under 7% of its limit, a derating to a tenth (``limit_scale=0.1``)
  would leave the largest, Metal1 of VSS, at 63% of its limit.
* The load is the vectorless power of the IR step. No current from a
  switching peak or from the other slices of a row is included.
* A segment across a strap is divided by the strap's width, not by the
  length of the strap that carries it, which overstates its density.
* A later sign-off of release 1.4 that changes the layout must be checked
  again.
