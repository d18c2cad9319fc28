.. ===========================================================================
.. release_1_4_supply.rst
.. Supply pins of release 1.4, stage runs E3 and E4
.. ===========================================================================

==========================================
Release 1.4 supply pins, runs E3 and E4
==========================================

1. Change
=========

Up to release 1.3 the slice's supply pins were its 18 ``VDD`` and 18
``VSS`` TopMetal2 straps, which run west to east and end 4.80 um inside the
west and east edges, under an abstract that blocks every layer over the
whole die. TopMetal2 is the top layer, and no chip wire may cross a slice,
so in a row of abutted slices the chip's grid could reach no strap. The IR
check fed each strap along its whole length, a feed that no chip can give.

Release 1.4 takes the slice's own TopMetal1 straps, which run north to
south over the whole die, on to the north and south die edges, and makes
their ends the supply pins. Nothing else changes: the cells, every wire and
via up to Metal5, the signal pins, the TopVia1 and TopVia2 cuts and the
TopMetal2 wires stay as in release 1.3. The chip's side of the feed is in
the integration notes, section 3.2.

2. Stage
========

``eco/supply.tcl`` reads the release 1.3 slice as make rebuilds it
(``build/pea_slice_eco/metal/pea_slice.odb``) and writes
``build/pea_slice_row/supply/``. For each net it takes every TopMetal1 strap
that covers at least 90% of the die height (104 a net, which leaves out the
short pieces between the tiles), adds a piece of the strap's width from
each die edge to at least 10 um inside the die, over the strap's end, and
makes a pin of 3.00 by 3.00 um at each edge. The TopMetal2 straps lose
their pin shapes. The stage checks both grids with ``check_power_grid``,
extracts the slice again and writes ``supply_pins.rpt``, one row a pin.
It takes about 6 s. ``make supply-slice`` runs it and ``make gds-row``
merges the GDS.

The straps ended 7.72 um (``VSS``) and 17.80 um (``VDD``) above the south
edge, and 3.15 to 17.62 um below the north edge, where the last rail via
of each strap stood, so the stage adds 3.15 to 17.80 um of TopMetal1 to
each end.

.. table:: Stage runs of release 1.4

   ===  =======================================================  =======
   Run  Extension                                                Commit
   ===  =======================================================  =======
   E3   from the strap's end to the edge                         1633c3b
   E4   from the edge to 10 um inside the die or the strap's     9c68f91
        end, whichever is farther
   ===  =======================================================  =======

E3 gave the right layout, but the current density check (Conchoid-PEA
layout checks, section 3.9) found that 64 north ``VSS`` pins carried no
current in sign-off's IR step. Those pins sat on extensions of 3.15 um, and
the solver's last node on each of their straps was at 1099.98 um, below the
pin, so nothing was fed through them. Extensions of 5.54 um and more had a
node inside the pin. E4 makes every extension at least 10 um long, over the
strap's end. Its shapes cover the same area as E3's, so the GDS union, the
parasitics and the views are the same, and in the IR step every one of the
208 pins of each net now carries current (0.049 to 0.180 mA). The ``VSS``
drop of that step fell from 0.047% to 0.038%, since E3 had fed ``VSS``
through 144 pins.

3. Layers and frozen check
==========================

The layer report of ``make layer-changes-row`` against the release 1.3
GDS is quoted below. The TopMetal1 drawing layer gains the extensions,
its pin layer the 416 pins, and the TopMetal2 pin layer loses its 36
shapes. No via cell changes count.

::

   layer       old shapes  new shapes  changed area (um2)
  126/0             214        1046           12588.630
  126/2               0         416            3744.000
  134/0              72          36               0.000
  134/2              36           0          680814.720
   layers changed  3
   cells with other instance counts  0

The frozen check of ``signoff/pea_slice_row.toml`` starts from the release
1.3 DEF and keeps the base layers, the pins, the pin order, the outline,
and Metal1 to Metal5 with Via1 to Via4. Every item passed with 0 changes.
Its pin and pin order items compare the signal pins only (they passed
although the supply pins moved), and ``nets_rerouted`` counts the two
supply nets, whose TopMetal1 wiring grew, so that figure's goal is at most
2 and the kept layers hold every signal wire. The base-layer check against
release 1.2 found 0 differences in 431 cells.

4. Supply drop and current
==========================

Sign-off's ``ir`` check feeds each net at its pins on their highest layer,
now the 208 TopMetal1 pins of each net. The own IR check feeds the slice
at the same pins, one source a pin, and the tile at its Metal5 pins where
the slice's TopMetal1 straps cross them. The figures below were measured on
E4 in the build of runs F31 and F32 at commit ``9c68f91`` and E2 in the
build of runs F27 and F28.

.. table:: Static IR drop, release 1.3 against release 1.4 (limit 1.5%)

   ==================================  ===================  ===================
   Check and feed                      1.3 (E2)             1.4 (E4)
   ==================================  ===================  ===================
   Sign-off ``ir``, ``VDD``            0.028%, whole        0.038%, edge pins
                                       TopMetal2 straps
   Sign-off ``ir``, ``VSS``            0.032%               0.038%
   Own check, slice ``VDD``            0.18%                0.19%
   Own check, slice ``VSS``            0.22%                0.23%
   Own check, tile ``VDD``, ``VSS``    0.15%, 0.18%         0.15%, 0.18%
   ==================================  ===================  ===================

The own check is the larger, since it puts each tile's power of the flat
analysis at full load (30.89 mW for the slice) on the grid, where sign-off
takes the workload's 19.61 mW. The current density check, on sign-off's IR
step of run F32 (run C3), found every supply layer within its limit, the
highest being Metal1 of ``VSS`` at 6.0%, and fed 16.35 mA into each net,
0.049 to 0.180 mA a pin (run record of the current density check).

5. Hand-off
===========

The abstract has the 416 pins on TopMetal1, and its TopMetal1 obstruction
is opened around each pin by the pin and 1.64 um on its sides and inner
end. The pin order lists the supply pins by edge and offset. The new
TopMetal1 beside the north pins adds up to 0.71 fF to 107 of the 22,672
signal nets, so the SPEF and the Liberty views were written again. The
link check gives the same slacks to the picosecond on the views of
releases 1.3 and 1.4, and the flow's slack is unchanged (+0.481 ns setup,
+0.065 ns hold).

6. Not done
===========

The TopMetal2 straps were not taken to the west and east edges. A row fed
only through joined straps from its two ends would drop about 29% at its
middle, as the integration notes, section 3.2, estimate. The estimate was
not analysed. A feed through only some of the pins was not analysed
either.

7. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at
commit ``9c68f91`` signed off the tile (run F31) and the release 1.4 slice
(run F32), and the release runs F33 and F34 repeated both with the release
bars at commit ``7d71dbd`` on the same build. The lines below are from the
step summary of the first and the log of F34.

::

   steps:    8 signoff-pea_slice_row  pass       47m20s  SIGNOFF PASS pea_slice_row: 32 passed; not applicable: faults, record
   steps:   15 check-model-slice      FAIL        0m22s  listed in signoff/pending as slice_views_vs_flat
   steps: signoff: pass with 1 listed failure(s), see signoff/pending

   PASS  frozen       13 of 13 items passed, 234 s
   PASS  ir           2 of 2 items passed, 583 s
           note: static, with ideal supplies: VDD over its 208 pin shapes on TopMetal1; VSS over its 208 pin shapes on TopMetal1
   PASS  drc          3 of 3 items passed, 766 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pea_slice_row: 33 passed; not applicable: faults
