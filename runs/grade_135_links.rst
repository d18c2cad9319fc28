.. ===========================================================================
.. grade_135_links.rst
.. Own timing checks at 125 and 135 MHz, runs G1 to G4
.. ===========================================================================

======================================================
Own timing checks at 125 and 135 MHz, runs G1 to G4
======================================================

1. Runs
=======

The own timing checks of the layout checks document (sections 3.3, 3.4 and
3.8) take the speed grade as a make setting since commit ``048accd``. With
``GRADE=135`` the flat timing and the view comparisons read
``pea_slice_func_135.sdc``, the link and fold checks clock every slice at
7.4 ns, and the reports go to ``build/checks_<build>_135``. The views carry
no period, so both grades compare the same tile and slice views. The runs
are given below, each with the settings of ``make signoff``
(``SLICE_SRC=build/eco/src``).

.. table:: Runs of the own timing checks

   ===  ==============================  =====  ==========================================
   Run  Layout                          Grade  Targets
   ===  ==============================  =====  ==========================================
   G1   release 1.5 (tile T5, slice     8.0    ``check-model``, ``check-model-slice``,
        E4), ``pea_slice_row``                 ``check-links``, ``check-links-flat``,
                                               ``check-folds`` and both fault runs
   G2   the same                        7.4    the same, with ``GRADE=135``
   G3   two-grade slice (layout D4),    8.0    the same, with ``SLICE_BUILD=pea_slice_dual``
        ``pea_slice_dual``
   G4   the same                        7.4    the same, with ``GRADE=135``
   ===  ==============================  =====  ==========================================

Runs G1 and G2 read the release 1.5 build at commit ``048accd``: the slice
netlist ``a7842fb7`` with its SPEF ``a24ee106``, the tile netlist
``3dd9ba1a`` with its SPEF ``3039f3a8``, the tile views ``71d94a59``,
``5b8703a5`` and ``39c975c5`` (slow, typical, fast) and the committed slice
views ``6eb35fa2``, ``929fee77`` and ``f28e675c``, which equal those of the
rebuilt hand-off. The 135 MHz constraints are ``5a905fef``. Every figure of
G1 equals that of release 1.5 (runs L1, L2, FL2 and the views of the
checks document, section 5), so the grade setting leaves the 125 MHz runs as
they were.

Runs G3 and G4 read the two-grade slice at commit ``f78db25``: its final
netlist ``cc658359`` with its SPEF ``2a8ce587``, the same tile files, the
hand-off in ``build/handoff_dual`` (slice SPEF ``bcc66150`` slow and
``8b47cbba`` fast, tile SPEF ``1d97c9a9`` slow) and the committed views in
``views/pea_slice_dual`` (``e96abd46``, ``d38c8ac2`` and ``1873c6f7``),
which equal the hand-off's. The sha1 of every input was the same before
and after the runs. The arrangement check that ``check-folds`` runs first
was left out with ``make -o``, because its 135 MHz channels were not yet
set.

2. Flat timing and tile views
=============================

The flat check and the comparison of the tile views with flat timing are
given below for both grades.

.. table:: Flat timing and tile views of release 1.5 (ns)

   ===============================  =========  =========  =========  =========  =========  =========
   Item                             G1 slow    G1 typ     G1 fast    G2 slow    G2 typ     G2 fast
   ===============================  =========  =========  =========  =========  =========  =========
   Flat setup WNS                   +0.481     +2.186     +2.837     -0.119     +1.586     +2.237
   Flat setup TNS                   0          0          0          -6.057     0          0
   Flat hold WNS                    +0.201     +0.136     +0.066     +0.201     +0.136     +0.066
   Tile-port setup                  +2.053     +3.652     +4.135     +1.453     +3.052     +3.535
   Tile-port hold                   +0.457     +0.265     +0.151     +0.457     +0.265     +0.151
   Tile view less flat, worst       -0.010     -0.007     -0.005     -0.010     -0.007     -0.005
   Paths over 0.100 ns              0 of 4424  0 of 4424  0 of 4424  0 of 4424  0 of 4424  0 of 4424
   ===============================  =========  =========  =========  =========  =========  =========

At 7.4 ns the released layout fails ``setup`` of the flat check at the slow
corner, as its sign-off does. The worst path is the PE SRAM read of
``u_pemem1.u_macro`` into ``u_memport0.east_rdata[24]``, with the SRAM clock
pin at 3.247 ns and ``A_CLK`` to ``A_DOUT`` at 6.821 ns.

.. code-block:: text

   flat_timing: FAIL  setup                    WNS -0.119 ns, TNS -6.057 ns, limit 0.000
   flat_timing: pass  tile_port_setup          worst 1.453 ns at u_tile3/rst_n, 2212 pins timed

Every tile-port path keeps more than 1.4 ns at 7.4 ns, and the worst of
them is the tile's ``rst_n``, whose bound moves with the period. The views
agree with flat timing within 10 ps at both grades. The comparison at the
slow corner of G2 was run past the failing flat check with ``make -i``,
because ``check-model-slow`` waits for ``check-flat-slow``.

The slice views (``check-model-slice``) give the same differences at both
grades: 596 of 598 port paths within 12 ps at slow, and ``rst_n`` and
``presetn`` at -1.284 and -1.202 ns, the row ``slice_views_vs_flat`` of
the pending list.

The two-grade slice meets 7.4 ns in the flat check, with the same worst
slack as the flow gave layout D4. Its figures are given below. The tile-port paths and the hold slacks are those of release 1.5,
since the layout changed only the slice top.

.. table:: Flat timing and tile views of the two-grade slice (ns)

   ===============================  =========  =========  =========  =========  =========  =========
   Item                             G3 slow    G3 typ     G3 fast    G4 slow    G4 typ     G4 fast
   ===============================  =========  =========  =========  =========  =========  =========
   Flat setup WNS                   +0.673     +2.186     +2.837     +0.073     +1.586     +2.237
   Flat hold WNS                    +0.214     +0.136     +0.066     +0.214     +0.136     +0.066
   Tile-port setup                  +2.053     +3.652     +4.135     +1.453     +3.052     +3.535
   Tile-port hold                   +0.457     +0.266     +0.151     +0.457     +0.266     +0.151
   Tile view less flat, worst       -0.010     -0.007     -0.005     -0.010     -0.007     -0.005
   Paths over 0.100 ns              0 of 4424  0 of 4424  0 of 4424  0 of 4424  0 of 4424  0 of 4424
   ===============================  =========  =========  =========  =========  =========  =========

The worst path at slow in G4 is again a PE SRAM read, ``u_pemem5.u_macro``
into ``u_memport2.east_rdata[63]``, with +0.073 ns. The slice views of the
two-grade slice give 596 of 598 port paths within 12 ps at slow, 5 ps at
typical and 4 ps at fast at both grades, and ``rst_n`` and ``presetn`` at
-1.283 and -1.202 ns at slow, as in release 1.5.

3. Links of abutted slices
==========================

Hold at the fast corner bounds the skew window of the links on both sides,
so the window does not move with the period. Setup gives up the 0.6 ns of
period on every link. The windows and the worst link slack with a neighbour
skew of -0.15 and +0.15 ns are given below.

.. table:: Skew window and worst link slack at 0.15 ns, release 1.5 (ns)

   ======  ================  ================  ===============  ===============
   Corner  Window, G1        Window, G2        Slack, G1        Slack, G2
   ======  ================  ================  ===============  ===============
   slow    -1.408 to +1.273  -1.408 to +1.273  1.258 / 1.123    1.258 / 1.123
   typ     -0.831 to +0.771  -0.831 to +0.771  0.681 / 0.621    0.681 / 0.621
   fast    -0.510 to +0.494  -0.510 to +0.494  0.360 / 0.344    0.360 / 0.344
   ======  ================  ================  ===============  ===============

The slack is given at -0.15 ns and then at +0.15 ns. The worst setup slack
of a link at zero skew is 2.669 ns at slow in G2 (``s_axis_tvalid``),
against 3.269 ns in G1. The flat row of ``check-links-flat`` agrees with
the views within 9 ps at slow and 5 ps at fast at both grades, and its
window is -1.410 to +1.272 ns at slow and -0.509 to +0.494 ns at fast.

Runs G3 and G4 give the same windows, the same slacks at 0.15 ns and the
same flat windows and differences to the picosecond. Only the ``mesh_east`` links moved,
because the repair of the two-grade slice buffered some ``mesh_e_out``
pins. Their worst hold slack at zero skew is 2.014 ns at slow and 0.696 ns
at fast, against 1.935 and 0.663 ns, and single links moved by up to
0.113 ns (the setup of ``mesh_e_out[10]`` at slow), none of them at a
window edge.

4. Fold links
=============

The route of arrangement AR1 (1333.92 um, four ``sg13g2_buf_8`` a link) has
the same delay at both grades, 1.350 to 1.422 ns at slow in the setup
analysis. The most of every window shrinks by exactly 0.6 ns and the least
stays, because hold bounds it. The windows of route delay are given below.

.. table:: Window of route delay, release 1.5 (ns)

   ===============  ================  ================  ================  ================
   Group            slow, G1          slow, G2          fast, G1          fast, G2
   ===============  ================  ================  ================  ================
   ``mesh_east``    -1.687 to 3.787   -1.687 to 3.187   -0.494 to 6.236   -0.494 to 5.636
   ``mesh_west``    -1.584 to 3.709   -1.584 to 3.109   -0.491 to 6.154   -0.491 to 5.554
   ``stream_east``  -1.152 to 3.099   -1.152 to 2.499   -0.359 to 5.885   -0.359 to 5.285
   ``tready_west``  -1.161 to 4.125   -1.161 to 3.525   -0.335 to 6.264   -0.335 to 5.664
   ===============  ================  ================  ================  ================

The typical windows lie between them (most 4.878 ns in G1 and 4.278 ns in
G2 for ``stream_east``). The worst slack with the modelled route is given
below, over both skews.

.. table:: Worst link slack with the modelled route, release 1.5 (ns)

   ======  =========  =========  =========  =========
   Corner  Setup, G1  Setup, G2  Hold, G1   Hold, G2
   ======  =========  =========  =========  =========
   slow    1.706      1.106      1.689      1.689
   typ     4.040      3.440      0.970      0.970
   fast    5.358      4.758      0.559      0.559
   ======  =========  =========  =========  =========

Setup is set by ``m_axis_tvalid`` into ``s_axis_tvalid`` at every corner.
Runs G3 and G4 give the same slacks and windows, except for ``mesh_east``,
whose window is -1.760 to 3.780 ns at slow and -0.519 to 6.218 ns at fast
in G3, and -1.760 to 3.180 ns and -0.519 to 5.618 ns in G4. Its worst hold
slack with the route is 2.323 ns at slow and 0.752 ns at fast.
The longest route that the fold check passes at slow was found by hand with
``route_um`` on the G2 settings, into a scratch folder. A run of 2650 um
(six stages) passes with +0.035 ns and 2700 um (seven stages) fails with
-0.112 ns, so a fold route can be about 2.6 mm long at 7.4 ns, against
about 3.2 mm at 8.0 ns (run FL1).

5. Fault runs
=============

The link fault is a skew of 0.55 ns at the fast corner, beyond the hold
window, and it fails ``skew_late`` with -0.056 ns at both grades. The fold
fault adds a delay to every route just beyond the tightest window of the
grade, so it needs its own value at 7.4 ns. With the 1.65 ns of 8.0 ns it
failed by -0.626 ns in G2, far beyond the window, and it now adds 1.08 ns
at 135 MHz (1.134 ns after the derate).

.. code-block:: text

   fold_links: FAIL  setup                    worst setup slack -0.028 ns at u_slice0/m_axis_tvalid -> u_slice1/s_axis_tvalid over skew -0.150 and +0.150 ns, 1 of 67 links miss
   faults: pass  folds_extra fails on setup

The fold fault of G1 failed with -0.026 ns, as in run FL2. The two-grade
slice has the same tightest window, so its faults fail alike: -0.056 ns
for the links at both grades, -0.026 ns for the fold in G3 and -0.028 ns
in G4.

6. Left open
============

Both grades use the same slice views and uncertainty, and the chip's clock
at each fold and abutment is not checked, as for release 1.5. The fold
fault value is tied to the tightest window, which both layouts share. A
layout whose views move it by more than about 0.02 ns needs its own value.
Every fold run uses the route of AR1 at 125 MHz (1333.92 um). If the
135 MHz grade needs wider channels, the route at that grade grows by the
extra width, and the setup slack at slow falls by 0.06 to 0.09 ns for
each 100 um (section 4).
