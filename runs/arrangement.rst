.. ===========================================================================
.. arrangement.rst
.. Arrangement of eight slices, runs AR1 to AR3
.. ===========================================================================

=============================================
Arrangement of eight slices, runs AR1 to AR3
=============================================

1. Runs
=======

The arrangement check was run at commit ``d6ea56e`` on the slice abstract
with ``SYMMETRY X Y`` (commit ``809a39f``) and the kit's technology LEF. The
per-pin currents are those of the current density report of the release 1.4
sign-off record build (run F32), given to make as ``ARRANGE_CURRENTS``. Each
run took 0.2 s. The runs are given below.

.. table:: Runs

   =====  ================================  ============  ============  ==========
   Run    Arrangement                       Orientations  Channel (um)  Result
   =====  ================================  ============  ============  ==========
   AR1    four rows of two, recommended     N FN N FN     230.16        pass
   AR1a   AR1 with the 220 um start value   N FN N FN     220.08        FAIL
   AR2    four rows of two, turned rows     N S N S       260.40        pass
   AR3    two rows of four                  N FN          860.16        pass
   =====  ================================  ============  ============  ==========

The commands were ``make -f Makefile -f checks/arrangement.mk
check-arrangements ARRANGE_CURRENTS=<report>`` and, for AR1a, ``make ...
check-arrangement ARRANGE_ARGS=channel_um=220``. Every channel width is
rounded up to the Metal3 pitch, which puts every row on the track grid.

2. Arrangements
===============

Every slice keeps its chain order, and each row runs west to east in its
own frame. The folds take the link pins of the end slices round the row
end in a fold space of 36.48 um (34 vertical tracks a layer on Metal2 and
Metal4 at 0.48 um, and 10 um clear on each side). The sizes are given
below, with a pad ring of 500 um a side.

.. table:: Sizes

   =====  ===================  =====================  =====================  =========================
   Run    Slices               Core (um)              Chip (um)              26 x 33 mm field
   =====  ===================  =====================  =====================  =========================
   AR1    2 x 4                12,699.84 x 5,565.84   13,699.84 x 6,565.84   fits as placed
   AR2    2 x 4                12,699.84 x 5,717.04   13,699.84 x 6,717.04   fits as placed
   AR3    4 x 2                25,290.24 x 4,788.00   26,290.24 x 5,788.00   fits turned 90 degrees
   =====  ===================  =====================  =====================  =========================

The fold pin distances are given below. A mirrored row (FN) keeps the y
offsets, so every pair of a fold lies one row pitch apart. A turned row (S)
mirrors them, so the pairs spread from 744 to 1,984 um. The route length
adds twice the distance out to the pair's track.

.. table:: Folds

   =====  ======  =====  ================  ======================  ======================
   Run    Fold    End    Pairs             Manhattan (um)          Route (um)
   =====  ======  =====  ================  ======================  ======================
   AR1    1-2     east   67                1,333.92                1,354.40 to 1,386.08
   AR1    3-4     west   67                1,333.92                1,354.40 to 1,386.08
   AR1    5-6     east   67                1,333.92                1,354.40 to 1,386.08
   AR2    1-2     east   67                845.04 to 1,984.08      865.52 to 2,036.24
   AR2    3-4     west   67                744.24 to 1,883.28      764.72 to 1,935.44
   AR2    5-6     east   67                845.04 to 1,984.08      865.52 to 2,036.24
   AR3    3-4     east   67                1,963.92                1,984.40 to 2,016.08
   =====  ======  =====  ================  ======================  ======================

In every run all 67 link pin pairs of each abutted boundary touch (268 in
AR1 and AR2, 402 in AR3), all 2,448 signal pin centres lie on the Metal2
or Metal3 grid, and the facing supply pins of other nets stay 10.92 um
apart (13.92 um between centres, against the TopMetal1 spacing of 1.64 um).
A mirrored or turned row shifts the pins by 13.92 um against an upright
row, because 6,313.44 um is not a multiple of the 30.24 um pin pitch.

3. Channels
===========

The rails are TopMetal2 at 0.0145 ohm a square, as long as the core, fed at
both ends, with the drop I R / 8 held within 1.0% of 1.20 V (12 mV). The
full-load current is 30.89 mW at 1.20 V, 25.74 mA a net a slice, which is
1.5749 times the workload's 16.345 mA of feeds. Every rail is made 6%
wider for the slits that rule Slt.i of the kit's DRC deck asks of any
plate over 35 um. The stack is both rails and three wide-metal spacings of
5.00 um. The channel contents of each run are given below (pins per net,
currents of VDD, VSS within 0.5 mA of it).

.. table:: Channel contents and rails

   =====  ============  ===========  =====  =========  =========  =========  ============
   Run    Channel       Edges        Pins   Work (mA)  Full (mA)  Rail (um)  Stack (um)
   =====  ============  ===========  =====  =========  =========  =========  ============
   AR1    1 to 3        N + S        416    32.69      51.48      105.1      225.12
   AR1    band north    N            208    18.60      29.30      59.8       133.15
   AR1    band south    S            208    14.09      22.19      45.3       106.97
   AR2    1 and 3       N + N        416    37.20      58.59      119.6      251.29
   AR2    2             S + S        416    28.18      44.38      90.6       198.95
   AR2    bands         S            208    14.09      22.19      45.3       106.97
   AR3    1             N + S        832    65.38      102.97     418.4      851.86
   AR3    band north    N            416    37.20      58.59      238.1      485.55
   =====  ============  ===========  =====  =========  =========  =========  ============

Each rail end carries 0.245 mA/um in AR1 and AR2 and 0.123 mA/um in AR3,
against 16 mA/um. The largest pin carries 0.283 mA at full load, 0.63% of a
3 um TopMetal1 stub, and needs one TopVia2 cut of the 50 to 213 that fit
where its stub crosses its rail.

The signal tracks run under the rails on Metal3 and Metal5 at 0.42 um.
Metal1 is left out for the cells that the chip will place in the channel.
The worst case gives each north signal pin a track along the whole
channel. The bused case shares the APB address, write data, enable and
write, ``scan_en``, ``test_mode``, both clocks, both resets and ``start``
(54 nets), and keeps APB select, read data, ready and error, the scan data
and ``done`` (118 pins) for each slice. The tracks are given below.

.. table:: Signal tracks

   =====  ==============  ===========  ===========  ============  =============
   Run    Channel         Signal pins  Bused        Worst (um)    Bused (um)
   =====  ==============  ===========  ===========  ============  =============
   AR1    1 to 3, band N  344          290          72.66         61.32
   AR2    1 and 3         688          526          144.90        110.88
   AR3    1, band N       688          526          144.90        110.88
   =====  ==============  ===========  ===========  ============  =============

The rails set every width, so the 220 um start value is 5.04 um too narrow
for AR1 (run AR1a fails ``channels`` with 220.08 of 225.12 um). A channel
of 230 um is proposed for the recommended arrangement, and the check passes
with it. The outer bands need 107 and 133 um but are kept at the channel
width in the outline. AR2 needs 260 um for its two north channels and AR3
860 um for its one channel.

4. Fault runs
=============

``make check-faults-arrangement`` runs AR1 on four wrong inputs and passes
only if each ends with status 1 and a failure of the named item. All four
failed as expected, as given below.

.. table:: Fault runs

   ================  ==============================  ========  ==============================================
   Case              Wrong input                     Item      Line printed
   ================  ==============================  ========  ==============================================
   no_symmetry       abstract without its SYMMETRY   symmetry  SYMMETRY none in the abstract, orientations
                     line, as in release 1.4                   used N FN, lacking FN needs Y
   returning_row_n   ``orients=N,N,N,N``             abutment  134 of 268 link pin pairs touch, largest gap
                                                               12625.440 um (folds fail too, 201 pins)
   off_grid          ``snap=0`` (channel 220.00)     tracks    0 of 2448 signal pin centres on the grid
   narrow_channel    ``channel_um=150``              channels  channel 1 150.36 of 225.12 um
   ================  ==============================  ========  ==============================================

A missing current report ended with status 2 (``input ... cannot be
read``), and so did an unknown setting.

5. The 135 MHz grade
====================

At 135 MHz a slice draws 33.47 mW at full load (two-grade slice, layout
D4, power run W4), 8.4% more than the 30.89 mW above, and every channel
needs wider rails. The check takes the full load and the pin currents of
the layout and grade (``GRADE=135``, pin currents in
``tests/cases/arrangement/pin_currents_135.rpt`` from the current density
run C6), and reads the abstract of ``views/pea_slice_dual``, whose outline
and pins are those of release 1.5. The runs are given below (record of the
135 MHz power runs).

.. table:: Runs at 135 MHz

   =====  =================================  ============  ============  ==========
   Run    Arrangement                        Orientations  Channel (um)  Result
   =====  =================================  ============  ============  ==========
   AR4    AR1 with its 125 MHz channel       N FN N FN     230.16        FAIL
   AR5    AR1 at 135 MHz                     N FN N FN     250.32        pass
   AR5    AR2 at 135 MHz                     N S N S       280.14        pass
   AR5    AR3 at 135 MHz                     N FN          930.30        pass
   =====  =================================  ============  ============  ==========

AR1's channels need 242.67 um, of which the two rails take 113.8 um each,
so 230 um fails and 250 um is the least width on the 10 um steps. AR2
needs 270.81 um in its north-north channels and AR3 921.76 um. With the
bands kept at the channel width, AR1's chip is 13,699.84 x 6,666.64 um,
AR2's 13,699.84 x 6,815.74 um and AR3's 26,290.24 x 5,998.42 um, and they
fit the field as at 125 MHz. The two-grade slice at 125 MHz (30.96 mW)
needs 225.60 um of AR1's 230.16. ``make grade135-check-faults-arrangement``
adds the run at 230 um to the fault runs of section 4, and passes only if
it fails ``channels``.

6. Open items and weaknesses
============================

* The runs read the current density report of the release 1.4 sign-off
  record (run F32). Its feed tables are now committed as
  ``tests/cases/arrangement/pin_currents.rpt`` (``make
  arrangement-currents``), which the check reads by default, so CI judges
  the channels too. The report of run C2 in an older build, before the
  supply stage fix, left 64 north VSS pins at zero. It gives the same
  channel totals, but bands of 124 and 116 um instead of 107 and 133 um.
* The drop budget of 1.0% for the channel rails is a setting. The core
  ring, the pads and the feed from the ring into the rail ends are not
  estimated.
* The estimate assumes a uniform load along the rail, while the pin
  currents vary by a factor of about three along a slice.
* The tracks hold 12.7 mm wires (25.3 mm in AR3), which need repeaters.
  Cells in the channel need supply vias from the rails, which cut the
  Metal3 and Metal5 tracks under them. Neither is counted.
* One channel width serves every channel, so the south-south channel of AR2
  and the bands are wider than needed.
* The arrangement check finds only that each pair faces the same row end
  and how far apart the pair lies. The folds are timed by the fold check
  (Conchoid-PEA layout checks, section 3.8) on a modelled route of one
  length, and no fold is routed.
* The TopMetal2 density rules (TM2.c and TM2.d of the kit's DRC deck) are
  global and were not estimated.
