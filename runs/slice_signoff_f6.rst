.. ===========================================================================
.. slice_signoff_f6.rst
.. Run F6: first whole sign-off run of the slice
.. ===========================================================================

==============================================
Run F6: first whole sign-off run of the slice
==============================================

The first whole sign-off run of the slice (commit ff05166, layout of run
S4) passed 25 checks, among them bench, gatesim, coverage, mutants, slack,
clocks, electrical, routing, antenna, grid, power, ir and lvs. It failed six:

.. code-block:: text

   FAIL  structure   fail drivers: 1 nets with drivers that can fight ...: scan_out[32]
   FAIL  equiv       fail macros: 1 of 4100 macro inputs differ ...: u_store.u_sram.u_macro/A_BIST_DIN[63]
   FAIL  rtl         fail macros: 1 of 4100 macro inputs differ from the RTL: u_store.u_sram.u_macro/A_BIST_DIN[63]
   FAIL  drc         fail rule/NBL.c: 36 of '5.3.NBL.c : Min. PWell width between nBuLay regions ...'
                     fail rule/NBL.d: 36 ..., fail rule/NW.b1: 50 ...
   FAIL  levels      fail pea_tile: build/signoff/full_tile/report.json says FAIL, but changed since: ...
   ERROR record      runs/signoff.csv has no row for pea_slice

Structure, equiv and rtl had one cause. Synthesis tied ``scan_out[32]`` and
the store's unused ``A_BIST_DIN[63]`` to one constant net that carried the
port's name. The scan stitch moved the port to the chain's output buffer,
but the tie net kept the name ``scan_out[32]``, so the written netlist drove
the port from the chain and from the tie. The flow now renames every net
that carries a port's name without its port before it saves a stage.

The DRC markers lay between the two SRAMs of each staging pair, which stood
0.4 um apart, and beside the pairs' outer edges, where the cell rows came
within 2 um. The staging macros need 3.2 um of P-well between their buried
n-layers and 1.8 um between their n-well and the cells'. The pairs now stand
4 um apart and every macro has a 4 um halo (run S5). The die area did not
change, because the rows round up to the same count.

Levels failed because the tile's own run (F4) had failed and the RTL had
changed since. The tile is run again and recorded before the slice, in
runs F7 and F8.

.. table:: Slice layout before and after

   ===  ===========  ==========  ==============  ===============
   Run  Staging gap  Macro halo  Setup WNS (ns)  Hold, fast (ns)
   ===  ===========  ==========  ==============  ===============
   S4   0.4 um       2 um        +0.436          +0.068
   S5   4.0 um       4 um        +0.348          +0.082
   ===  ===========  ==========  ==============  ===============

The next whole run (F8, layout S5) passed every check but two. DRC still
found 28 NBL.c, 28 NBL.d and 14 NW.b1 markers, now in the seven 0.4 um gaps
of the PE SRAM row, which the run F6 had listed among its "33 more". The PE
SRAMs now also stand 4 um apart (layout S6, die 6.87 mm2). Coverage failed
only because a case file was being rewritten while the run read it; the
same commit passed coverage and bench in run F9.
