.. ===========================================================================
.. views_flat_reference.rst
.. Tile views against flat timing: one port reference
.. ===========================================================================

====================================================
Tile views against flat timing: one port reference
====================================================

The view check timed the slice once flat and once on the tile views, and on
layout S6 failed the slow corner: 16 of 4,424 tile-port paths differed by
more than 100 ps. Every miss was a path between a tile pin and a slice port,
and paths between registers agreed within 9 ps.

.. code-block:: text

   model_vs_flat: port delays from u_bcast2.bc_port[4]$_DFF_P_/CLK, late arrival 3.148 ns
   model_vs_flat: FAIL  slack_difference         4408 of 4424 tile-port paths within 0.100 ns, worst -0.184 ns at u_tile2/scan_out[0] max
   model_vs_flat: info  setup to or from a slice register, view minus flat -0.009 to +0.004 ns over 2084 paths

     pin                      kind      flat      view     slack   arrival  required
     u_tile2/scan_out[0]      max      4.955     4.771    -0.184    +0.003    -0.181
     u_tile2/scan_out[0]      min      1.448     1.274    -0.174    +0.003    +0.177

The slice constraints count every port delay from the register nearest the
mean clock arrival. The flat session takes the 21,816 tile flops into that
mean and picked a flop of tile 2
(``u_tile2/g_pair[0].g_column[1].g_row[14].u_pe.sr_q[17]``), while the view
session, which has no tile flops, picked a broadcast register of the north
band. The two references arrive within 2 ps of each other, but the flat one
shares the clock path of tile 2, so every tile 2 path to a scan port got
about 0.18 ns of common-path credit in the flat session alone. The whole
difference lay on the required time, and the views were not at fault.

Both sessions of the comparison now read the constraints with every port
delay counted from the ideal clock edge plus the early or late arrival of
the flat check's reference register, so that they apply the same numbers.
The comparison takes its flat table from a flat session of its own with
those offsets, and the flat check keeps the constraints as sign-off reads
them. The comparison also runs at the typical corner now, and can compare
the slice's own views against the slice's flat timing (``level=slice``).

During the work the flow began to write the tile views from the nominal
extraction with its capacitance scaled by 1.12 at the slow corner and 0.88
at the fast one. While the checks still read the nominal SPEF, the slow
comparison failed on 1,068 paths, worst -0.196 ns at ``u_tile3/mem_wmask[96]``,
and the fast one moved to +0.072 ns. The checks now read every SPEF with the
same corner scale, and the figures below are taken that way, on the layouts
rebuilt with it.

.. table:: View less flat on the tile-port paths

   ======  ===========================  ===========================
   Corner  Before                       After
   ======  ===========================  ===========================
   slow    -0.184 ns, 16 over 0.100 ns  -0.009 ns, 0 over
   typ     not run                      -0.007 ns, 0 over
   fast    -0.052 ns, 0 over            -0.005 ns, 0 over
   ======  ===========================  ===========================

.. code-block:: text

   model_vs_flat: port delays from fixed offsets of build/checks/flat_timing_slow.offsets: clk from
       u_tile2/g_pair[2].g_column[0].g_row[10].u_pe.sr_q[7]$_DFF_P_/CLK, early 3.062 ns, late 3.385 ns;
       pclk from u_apb.u_sync_ack.stage$_DFF_P_/CLK, early 0.959 ns, late 1.060 ns
   model_vs_flat: pass  slack_difference         4424 of 4424 tile port paths within 0.100 ns, worst -0.009 ns at u_tile3/mem_wdata[109] max, 0 over
   model_vs_flat: pass  slack_difference         4424 of 4424 tile port paths within 0.100 ns, worst -0.007 ns at u_tile3/mem_wdata[112] max, 0 over
   model_vs_flat: pass  slack_difference         4424 of 4424 tile port paths within 0.100 ns, worst -0.005 ns at u_tile0/mem_wdata[10] max, 0 over

No path differs by more than 100 ps at any corner, so the tile views need no
change.

Fault runs
==========

``make check-faults`` ran each check of the exit criteria once on a wrong
input at the slow corner, and each failed on its limit. The tile view with
the setup arc of ``mem_rdata[17]`` made 0.150 ns larger failed at the four
instances' pins. The delay cell in front of ``u_tile1/clk`` also failed the
tile pin spread and the SRAM advance, and the moved pin also failed the
links between tiles.

.. code-block:: text

   faults: pass  changed_arc              setup_rising of mem_rdata[17] 0.150 ns later in 2 tables, 162 values, build/checks/faults/pea_tile_slow_arc.lib
   model_vs_flat: FAIL  slack_difference         4420 of 4424 tile port paths within 0.100 ns, worst -0.146 ns at u_tile1/mem_rdata[17] max, 4 over
   clock_tree: FAIL  tile_pin_spread          0.836 ns between the four tile clock pins, limit 0.15
   clock_tree: FAIL  skew                     1.131 ns over 26948 register and memory clock pins, limit 0.8
   clock_tree: FAIL  sram_advance             13 SRAM clock pins 3.253 to 3.566 ns, spread 0.313, advance on the tiles' mean up to 0.358 at u_ctin.g_sram[1].u_stage.u_macro/A_CLK, limit 0.30
   pin_offsets: FAIL  tile                     47 of 48 pairs on one offset, worst 0.420 um, limit 0.005 um
   pin_offsets: FAIL  tile_links               141 of 144 links between 4 tiles on one offset
   faults: pass, every check failed on its wrong input

Not checked
===========

The offsets take the common-path credit off every port path on both sides,
so an error of a view that shows only with that credit is not seen. The
corners differ in capacitance only.

The slice-level comparison fails on slice views written from the same final
layouts. Of 598 port paths, 596 agree within 10 ps, but the setup paths of
``rst_n`` and ``presetn`` are 2.301 and 1.348 ns worse in the view at the
slow corner (1.460 and 0.809 at typ, 0.955 and 0.509 at fast). Both inputs
are bounded by ``set_max_delay -ignore_clock_latency``, which a Liberty view
cannot carry, so the view's setup checks on them include the slice's clock
insertion. This failure stays open.

.. code-block:: text

   model_vs_flat: FAIL  slack_difference         596 of 598 slice port paths within 0.100 ns, worst -2.301 ns at rst_n max, 2 over
     rst_n                    max      7.600     5.299    -2.301    -0.161    -2.462  rst_n -> u_rstsync_core.stage[0]$_DFF_PN0_/RESET_B
     presetn                  max     18.307    16.959    -1.348    -1.464    -2.812  presetn -> u_apb.u_rstsync_apb.stage[1]$_DFF_PN0_/RESET_B
