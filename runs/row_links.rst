.. ===========================================================================
.. row_links.rst
.. Link timing of three abutted slices, runs L1 and L2
.. ===========================================================================

==============================================
Link timing of abutted slices, runs L1 and L2
==============================================

1. Runs
=======

The link check (Conchoid-PEA layout checks, section 3.8) was run at commit
``ea7a365`` on a row of three slices. Run L1 is ``make check-links`` on the
committed slice views of release 1.4 (sha1 ``6eb35fa2`` slow, ``929fee77``
typical, ``f28e675c`` fast) at the three corners, with the default skew of
0.15 ns. Run L2 is ``make check-links-flat`` at the slow and fast corners, on
the hand-off files of release 1.4 in ``build/handoff``: the slice netlist
(sha1 ``a7842fb7``), its SPEF of each corner (``8470b25f`` slow,
``10963466`` fast) and the tile netlist (``3dd9ba1a``) with its SPEF of the
corner (``1d97c9a9`` slow, ``3d86e122`` fast). Both runs pass. L1 took
under a second of wall time and L2 15 s, with 1.4 GB of memory for each
flat session. The same runs at commit ``43cc6f5`` on the views of release
1.3 gave the same figures to the picosecond.

2. Link slacks
==============

The worst slack of each link group at zero skew, over both pairs of
neighbours, is given below for run L1. Both pairs give the same figures,
since the three slices share one view.

.. table:: Worst link slack at zero skew, run L1 (ns)

   ===============  =========  ======  ======  ======  ======  ======  ======
   Group            Direction  Setup                   Hold
   ---------------  ---------  ----------------------  ----------------------
   \                \          slow    typ     fast    slow    typ     fast
   ===============  =========  ======  ======  ======  ======  ======  ======
   ``mesh_east``    east       4.082   5.601   6.443   1.935   1.117   0.663
   ``mesh_west``    west       3.925   5.483   6.340   1.785   1.060   0.652
   ``stream_east``  east       3.269   5.045   6.050   1.273   0.771   0.494
   ``tready_west``  west       4.334   5.684   6.441   1.408   0.831   0.510
   ===============  =========  ======  ======  ======  ======  ======  ======

Every group meets the 0.15 ns skew at every corner. The worst link with the
skew applied is ``s_axis_tdata[17]`` on hold at +0.15 ns at the fast corner,
with 0.344 ns, and ``m_axis_tready`` on hold at -0.15 ns, with 0.360 ns.

3. Skew window
==============

The window of each corner and the common one are given below. The timer
confirmed each edge with a worst link slack of 0.000 ns.

.. table:: Window of neighbour skew k, run L1 (ns)

   ======  =======  =======  =====================================================
   Corner  Early    Late     Limiting links
   ======  =======  =======  =====================================================
   slow    -1.408   +1.273   ``m_axis_tready`` hold, ``s_axis_tdata[17]`` hold
   typ     -0.831   +0.771   the same
   fast    -0.510   +0.494   the same
   all     -0.510   +0.494   fast corner
   ======  =======  =======  =====================================================

Hold at the fast corner bounds the window on both sides, and setup leaves
more than 3 ns at every corner. The late edge is the hold of the stream
data, launched by ``u_ctout.m_axis_tdata[17]`` of the west slice and
captured by ``u_ctin.in_data[17]`` of the east slice. The flat path of L2 at
the fast corner gives its share, as quoted below.

::

   1.197 ^ u_slice0/u_ctout.m_axis_tdata[17]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   1.336 ^ u_slice0/u_ctout.m_axis_tdata[17]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   1.583 ^ u_slice0/output203/X (sg13g2_dlygate4sd3_1)
   1.701 ^ u_slice1/input90/X (sg13g2_dlygate4sd2_1)
   1.257 ^ u_slice1/u_ctin.in_data[17]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.494   slack (MET)

The margin comes from the delay cells at the output of one slice
(``output203``) and the input of the next (``input90``), since the clock
arrives at both flops within 0.06 ns. The early
edge is the hold of ``s_axis_tready`` of the east slice into the clock gate
``u_ctout.u_gate_emit`` of the west slice, 0.509 ns flat, through one delay
cell.

4. Flat row against the views
=============================

Run L2 timed every link of the flat row and compared it with the table of
L1 at the same corner. The differences, view slack less flat slack, are
given below.

.. table:: View less flat slack, run L2 (ns)

   ===============  ================  ================  ================  ================
   Group            Setup, slow       Hold, slow        Setup, fast       Hold, fast
   ===============  ================  ================  ================  ================
   ``mesh_east``    -0.009 to -0.002  -0.004 to +0.003  -0.004 to -0.001  -0.001 to +0.002
   ``mesh_west``    -0.008 to -0.002  -0.004 to +0.003  -0.005 to -0.002  -0.001 to +0.002
   ``stream_east``  -0.007 to -0.001  -0.001 to +0.000  -0.004 to -0.002  -0.000 to +0.001
   ``tready_west``  -0.004            -0.001            -0.003            +0.001
   ===============  ================  ================  ================  ================

Every one of the 268 slacks of a corner lies within 9 ps, and the flat
window is -1.410 to +1.272 ns at slow and -0.509 to +0.494 ns at fast. With
the tiles as their Liberty views instead of netlists, the largest
difference was 7 ps at slow and 5 ps at fast.

The first flat run differed by +0.20 to +0.23 ns on every stream link,
in setup and hold alike. The full paths showed why. The view's
clock-to-output arc of ``m_axis_tvalid`` was 4.532 ns early and 4.536 ns
late, where the flat row had 4.302 ns early. Its setup and hold
arcs matched the flat row. The views' clock-to-output arcs therefore carry
no derate, and the check now derates every cell delay of the row by 5%, as
the slice constraints do. With ``cell_derate=0`` the views stay optimistic
against the flat row by 0.201 to 0.235 ns at slow and 0.078 to 0.094 ns at
fast, and ``slack_difference`` fails at slow on all 268 slacks. The
underated window at fast was -0.591 to +0.577 ns.

5. Failures seen
================

``make check-faults-links`` ran the check at the fast corner with a skew of
0.55 ns, and it failed as expected.

::

   row_links: FAIL  skew_late                skew +0.550 ns applied, worst link slack -0.056 ns, 14 of 134 links miss
   faults: pass  links_skew fails on skew_late

``skew_early`` failed in the same run, with -0.040 ns on the two
``m_axis_tready`` links. The input faults below were run by hand, each into
a scratch report folder, and each ended with status 2 and the line given.

.. table:: Input faults

   ================================================  ============================================================
   Fault                                             Line
   ================================================  ============================================================
   ``view_lib`` naming a missing file                ``row_links: FAIL  input  ... pea_slice_none.lib cannot be
                                                     read``
   ``slice_rtl`` naming a missing file               ``row_links: FAIL  input  rtl/none.sv cannot be read``
   a link table line with a slack of ``0.4x``        ``row_links: FAIL  input  ... has an unreadable line``
   ``slice_spef`` naming a missing file (flat)       ``row_links: FAIL  input  ... none.spef cannot be read``
   ``cell_derate=five``                              ``row_links: FAIL  settings  five is not a number``
   ================================================  ============================================================

6. Left open
============

The slice ``clk`` pins were driven with no transition. The transition that
a chip tree gives them moves the views' arcs on both sides of a link, and
that was not timed. The integration notes, section 2.2, state that the
chip should not derate the slice's arcs again, which holds for the setup
and hold arcs but not for the clock-to-output arcs. A chip timed on the
views as the notes say sees every link 0.08 to 0.24 ns too optimistic.

7. The 135 MHz grade
====================

At 7.4 ns the window stays -0.510 to +0.494 ns on the views of release 1.5
and of the two-grade slice, because hold at the fast corner bounds it, and
the worst setup slack of a link at slow falls from 3.269 to 2.669 ns. The
runs (G1 to G4) and their figures are in the run record "Own timing checks
at 125 and 135 MHz, runs G1 to G4", section 3.
