.. ===========================================================================
.. fold_links.rst
.. Link timing of two slices at a fold, runs FL1 and FL2
.. ===========================================================================

===================================
Fold link timing, runs FL1 and FL2
===================================

1. Runs
=======

The fold check (Conchoid-PEA layout checks, section 3.8) was run at commit
``dca2ff0``. Run FL1 is ``make check-folds`` on the committed slice views
of release 1.4 (sha1 ``6eb35fa2`` slow, ``929fee77`` typical, ``f28e675c``
fast) with the PDK's standard cell libraries (``d3afba08``, ``8088a63e``,
``c22b8d8f``), technology LEF (``3786438c``) and OpenRCX rules
(``23b89f8f``), at the three corners and with the default skew of 0.15 ns.
Every item passes. The three corner sessions and the window session took
1.6 s of wall time together, and the same target in a fresh clone of the
repository took 2.5 s with ``check-faults-folds``.

2. Modelled route
=================

The route of run FL1 is given below. It is the fold of the recommended
arrangement, where the route leaves the east edge of one slice and enters
the east edge of the mirrored slice of the next row at the same offset.

.. table:: Route of run FL1

   ===========================  ===============================================================
   Quantity                     Value
   ===========================  ===============================================================
   Length                       1323.76 um run (the row pitch with a 220 um channel) and two
                                stubs of 40 um, 1403.76 um pin to pin
   Layers                       Metal4 for the run, Metal3 for the stubs, minimum width 0.20 um
   Buffer                       ``sg13g2_buf_8``, one at the end of the driver's stub and one
                                every 340.94 um after it (spacing at most 450 um)
   Stages                       4 buffers a link, 268 in the fold
   Resistance                   0.515 ohm/um on both layers (RPERSQ 0.103 ohm over 0.20 um,
                                technology LEF), 20 ohm a via cut (technology LEF)
   Ground capacitance           0.0918 fF/um Metal4, 0.0920 fF/um Metal3 (CPERSQDIST and
                                EDGECAPACITANCE, technology LEF)
   Coupling to one neighbour    0.1171 fF/um Metal4, 0.1181 fF/um Metal3 (``Metal 4 OVER 0``
                                and ``Metal 3 OVER 0`` at 0.21 um, OpenRCX rules)
   Metal4 capacitance used      setup 0.6272, 0.5600, 0.4928 fF/um and hold 0.1028, 0.0918,
                                0.0808 fF/um at slow, typical and fast
   ===========================  ===============================================================

The setup side counts two neighbours with a coupling factor of 2 and the
hold side none, as section 3.8 of the checks document derives. The route
delay of each corner is given below, as the least and largest over the 67
links and both edges.

.. table:: Route delay, run FL1 (ns)

   ======  ===============  ===============  ===========
   Corner  Hold analysis    Setup analysis   Worst slew
   ======  ===============  ===============  ===========
   slow    0.528 to 0.608   1.344 to 1.416   0.406
   typ     0.326 to 0.372   0.810 to 0.849   0.241
   fast    0.217 to 0.242   0.510 to 0.533   0.142
   ======  ===============  ===============  ===========

Each stage adds about 0.34 ns at slow in the setup analysis, almost all of
it buffer delay, since the last wire of a link takes 0.039 ns. The slew
within the route is 0.19 to 0.21 ns at slow. The worst slew, 0.406 ns, is
at the first buffer of ``mesh_e_out[15]``, which the slice output drives. The buffer's tables reach
2.5 ns.

3. Windows of route delay
=========================

The window of each group at each corner is given below, the tightest over
its links, both edges and both skews. Every least lies below zero, so no
link needs a least route delay at any corner.

.. table:: Window of route delay, run FL1 (ns)

   ===============  =========  ================  ================  ================
   Group            Direction  slow              typ               fast
   ===============  =========  ================  ================  ================
   ``mesh_east``    east       -1.687 to 3.788   -0.921 to 5.363   -0.494 to 6.236
   ``mesh_west``    west       -1.584 to 3.710   -0.885 to 5.283   -0.491 to 6.153
   ``stream_east``  east       -1.152 to 3.100   -0.642 to 4.878   -0.359 to 5.885
   ``tready_west``  west       -1.161 to 4.126   -0.628 to 5.496   -0.334 to 6.264
   ===============  =========  ================  ================  ================

The timer confirmed all 24 edges with a worst group slack of 0.0000 ns. The
worst slack of each group with the modelled route, over both skews, is
given below.

.. table:: Worst link slack with the modelled route, run FL1 (ns)

   ===============  ======  ======  ======  ======  ======  ======
   Group            Setup                   Hold
   ---------------  ----------------------  ----------------------
   \                slow    typ     fast    slow    typ     fast
   ===============  ======  ======  ======  ======  ======  ======
   ``mesh_east``    2.432   4.546   5.722   2.284   1.293   0.734
   ``mesh_west``    2.341   4.465   5.638   2.133   1.230   0.719
   ``stream_east``  1.713   4.044   5.361   1.688   0.973   0.577
   ``tready_west``  2.760   4.672   5.747   1.712   0.969   0.559
   ===============  ======  ======  ======  ======  ======  ======

The most of every corner is set by the setup of ``m_axis_tvalid`` into
``s_axis_tvalid`` at a skew of -0.15 ns. The path at slow is quoted below.

::

   4.799    4.799 ^ u_slice0/m_axis_tvalid (pea_slice)
   0.339    5.138 ^ fold_m_axis_tvalid_b1/X (sg13g2_buf_8)
   0.341    6.147 ^ fold_m_axis_tvalid_b4/X (sg13g2_buf_8)
   0.039    6.186 ^ u_slice1/s_axis_tvalid (pea_slice)
  -0.150    7.850   clock source latency
  -0.230    7.620   inter-clock uncertainty
   0.279    7.899   library setup time
            1.713   slack (MET)

The bound is therefore the view's clock-to-output arc of the stream valid,
4.799 ns at slow, which leaves 3.100 ns of the 8.0 ns period to the route.
The least of every corner is set by hold. At fast it is the hold of
``s_axis_tready`` into ``m_axis_tready`` at -0.15 ns (launch 1.374 ns
against a required 1.040 ns) and of ``m_axis_tdata[17]`` at +0.15 ns.

Every fold window is 0.015 to 0.144 ns narrower than the abutted slack of
the link check (run L1) shifted by the skew. The stream setup at slow gives
3.100 ns against 3.119 ns and the mesh east setup 3.788 ns against
3.932 ns. The route loads the slice output arc with its stub and first
buffer, and it drives the slice input with another slew than an abutted
output does, and both arcs of the views move with these.

4. Buffer and spacing
=====================

The buffer and the spacing were chosen from the runs below, all at the
slow corner on the route of run FL1. Stage delay is dominated by the
buffer, so longer stages give less route delay, while the slew grows with
the stage load.

.. table:: Route at slow with other buffers, spacings and coupling factors

   =================  =======  ======  ======  ==============  ===========  ==========  =========
   Buffer             Spacing  Factor  Stages  Route delay,    Worst setup  Worst slew  Cell area
                      (um)                     setup (ns)      slack (ns)   (ns)        (um2)
   =================  =======  ======  ======  ==============  ===========  ==========  =========
   ``sg13g2_buf_2``   450      2       4       3.212 to 3.332  -0.316       0.792       9.07
   ``sg13g2_buf_4``   450      2       4       2.188 to 2.284  0.812        0.412       14.52
   ``sg13g2_buf_8``   450      2       4       1.344 to 1.416  1.713        0.406       23.59
   ``sg13g2_buf_16``  450      2       4       1.012 to 1.074  2.046        0.460       45.36
   ``sg13g2_buf_8``   300      2       5       1.476 to 1.550  1.593        0.406       23.59
   ``sg13g2_buf_8``   700      2       2       1.039 to 1.111  1.948        0.429       23.59
   ``sg13g2_buf_8``   450      1       4       0.985 to 1.066  2.145        0.341       23.59
   ``sg13g2_buf_8``   450      0       4       0.600 to 0.679  2.620        0.275       23.59
   =================  =======  ======  ======  ==============  ===========  ==========  =========

The factor is ``coupling_late``, the factor on the coupling to each
neighbour in the setup analysis. The run of FL1 is the third line.

``sg13g2_buf_4`` meets the window but spends 2.28 ns of the 3.10 ns at
slow, because its stage delay at the 0.22 pF of a 341 um stage is 0.56 ns.
``sg13g2_buf_8`` takes 0.34 ns a stage for 9 um2 more a cell, and
``sg13g2_buf_16`` gains another 0.33 ns for twice the area and twice the
input capacitance on the slice output. The spacing of 450 um keeps each
stage load near 0.22 pF at slow and the slew within the route near 0.2 ns.
Stages of 700 um would be faster by 0.3 ns, with a longer wire for each
neighbour to couple into.

With ``sg13g2_buf_8`` every 450 um, a run of 3250 um passes at slow with a
worst setup slack of 0.022 ns and 3300 um fails with -0.010 ns, so a fold
route can be about 3.2 mm long. With the 230 um channel that the
arrangement check asks for (run record of the arrangement check, runs AR1
to AR3), the run is 1333.92 um, which is the default since commit
``c194271``. Run FL2 of section 7 times it.

5. Failures seen
================

``make check-faults-folds`` ran the check at the slow corner with 1.65 ns
added to every route before the derate, and it failed as expected.

::

   fold_links: info  +1.650 ns added to every route before the derate
   fold_links: FAIL  setup                    worst setup slack -0.020 ns at u_slice0/m_axis_tvalid -> u_slice1/s_axis_tvalid over skew -0.150 and +0.150 ns, 1 of 67 links miss
   faults: pass  folds_extra fails on setup

Its windows and edge confirmations were unchanged, since a window does not
depend on the route delay. The first version of the fault run added the
delay after the derate, on both sides alike. Its early value before the
derate was then larger than its late value, and the timer raised the late
delay to the early one. ``most_edge`` of ``stream_east`` failed with
-0.195 ns, since the edge was then set on a late delay that had been
overwritten. The check now adds the extra delay before the derate. The
first confirmations of the least edges failed by 0.20 to 0.25 ns, because
the timer derates a negative early delay by the late factor, which keeps
the early delay the smaller. The check now takes the other factor for a
negative delay.

The input faults below were run by hand, each into a scratch report
folder, and each ended with status 2 and the line given.

.. table:: Input faults

   ==============================================  ============================================================
   Fault                                           Line
   ==============================================  ============================================================
   ``view_lib`` naming a missing file              ``fold_links: FAIL  input  ... pea_slice_none.lib cannot be
                                                   read``
   ``kit_lef`` naming a missing file               ``fold_links: FAIL  input  none.lef cannot be read``
   a rules table with a coupling of ``0.000117x``  ``fold_links: FAIL  input  unreadable line in Metal 4 OVER 0``
   ``buffer=sg13g2_buf_5``                         ``fold_links: FAIL  input  no cell sg13g2_buf_5 in ...``
   ``run_layer=Metal9``                            ``fold_links: FAIL  input  no layer Metal9 in ...``
   a link table line with a delay of ``0.x8``      ``fold_links: FAIL  input  ... has an unreadable line``
   a missing link table in the window session      ``fold_links: FAIL  input  ... fold_links_fast.links cannot be
                                                   read``
   ``spacing_um=wide``, ``corner=worst``,          ``fold_links: FAIL  settings  ...``
   ``route_um=0``
   ==============================================  ============================================================

``make check-links``, ``check-links-flat`` and ``check-faults-links`` were
run again after the link check's shared part moved to its own file. Their
reports matched those written in ``build/checks`` before the change, line
for line apart from the report folder.

6. Left open
============

The route is a model. Its figures hold for a bundle of 67 wires at minimum
pitch with nothing above or below, and the coupling at 0.21 um stands for
the 0.28 um spacing of the Metal4 pitch. The hold side uses the ground
capacitance of the technology LEF, which is more than the rules give a
wire between two neighbours. Because every least lies below zero, hold is
met with no route delay, so this does not weaken the hold verdict. The
arrangement with returning rows turned (orientation S) gives each link its
own length and was not timed. The slice ``clk`` pins are driven with no
transition, as in the abutted check. The chip must hold the clocks of two
fold neighbours within 0.15 ns across a row pitch, where the abutted
neighbours sit side by side. Whether the chip's tree can do so is not
checked here. The fault run's 1.65 ns is 0.020 ns past the tightest window
of the release 1.4 views. If new views widen that window by more than
0.02 ns, the fault target fails and its figure must be raised.

7. Run FL2, the row pitch of the recommended arrangement
========================================================

Run FL2 is ``make check-folds`` with the route of 1333.92 um, the row
pitch of arrangement AR1 (slice height 1103.76 um and a channel of
230.16 um), with the other settings of FL1. It ran at commit ``c194271``
and again in the sign-off record build at the same commit, with the same
figures, and every item passed. The windows moved by at most 0.001 ns
against FL1, since a window hardly depends on the route. The route and the
slacks are given below.

.. table:: Modelled route of run FL2 (ns)

   ======  ===============  ===============  ============================  ============================
   Corner  Hold analysis    Setup analysis   Worst setup slack             Worst hold slack
   ======  ===============  ===============  ============================  ============================
   slow    0.529 to 0.609   1.350 to 1.422   1.706, ``m_axis_tvalid``      1.689, ``m_axis_tdata[17]``
   typ     0.327 to 0.373   0.814 to 0.852   4.040, ``m_axis_tvalid``      0.970, ``s_axis_tready``
   fast    0.217 to 0.242   0.512 to 0.536   5.358, ``m_axis_tvalid``      0.559, ``s_axis_tready``
   ======  ===============  ===============  ============================  ============================

The route has four stages of 343.48 um. The windows of FL2 are those of
the integration notes, section 4.3. The fault run of ``make
check-faults-folds`` on this route failed ``setup`` with -0.026 ns.

8. The 135 MHz grade
====================

At 7.4 ns the most of every window is 0.6 ns smaller and the least is
unchanged. The tightest window is -1.152 to +2.499 ns for ``stream_east``
at slow, and the worst setup slack with the route of AR1 is 1.106 ns, on
the views of release 1.5 and of the two-grade slice alike. A fold route
can then be about 2.6 mm long. The fault run adds 1.08 ns at this grade.
The runs (G1 to G4) and their figures are in the run record "Own timing
checks at 125 and 135 MHz, runs G1 to G4", sections 4 and 5.
