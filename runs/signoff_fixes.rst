.. ===========================================================================
.. signoff_fixes.rst
.. Sign-off fixes of the layout
.. ===========================================================================

============================
Sign-off fixes of the layout
============================

Sign-off's electrical group first failed on the tile, because 352 ports met
logic with no buffer between (``bc_ctl[0]`` and others). Every switching
port now gets a buffer of its own after the scan stitch. The slice then
failed on one pin over the capacitance limit, ``u_store.ir[37]`` at 311 fF
against 300 fF, which the flow's own extraction had passed. Repair now keeps
10% of slew and capacitance in hand, and both levels pass.

The router's antenna check found nothing on the routed slice, but sign-off
found five nets over the rule, all from a broadcast register on Metal3 into
a tile's ``bc_ctl`` pin (ratios of 512 to 629 against 200). The tile's
abstract gives each pin a gate area, and a long slice wire on a lower layer
into it is judged against that area alone. A diode now goes beside each tile
input and beside each gate that a tile output drives, 2,180 in all, ahead of
the global route, and the antenna check passes.

.. table:: Sign-off failures and fixes

   ============  ==================================  =====================  =====
   Check         Before                              Fix                    After
   ============  ==================================  =====================  =====
   port buffers  352 tile ports without a buffer     buffer on every port   pass
   capacitance   slice, 1 pin at 311 fF of 300       10% repair margin      pass
   antenna       slice, 5 nets at ratios 512 to 629  2,180 tile pin diodes  pass
   ============  ==================================  =====================  =====

The first whole sign-off run of the tile (run F4) failed bench, coverage,
mutants, gatesim, power and ir at once, each with the same line:

.. code-block:: text

   error run: the bench does not build: %Error-MODMISSING: rtl/lib/pea_sram256x32.sv:17:3:
   Cannot find file containing module: 'RM_IHPSG13_1P_256x32_c2_bm_bist'

The tile is tested in place in the slice, so its bench needs the slice's SRAM
models, which the tile's configuration did not list. Both SRAM macros were
added to it, and run F5 passed bench, gatesim, power and ir. Every physical
check of F4 passed (placement, routing, antenna, grid, slack at both corners
and modes, electrical, DRC and LVS). The record check still fails until the
figures are recorded, and coverage and mutants were not run again on the
tile.
