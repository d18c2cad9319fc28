.. ===========================================================================
.. spares_used.rst
.. Spare check runs with used and half-connected spares
.. ===========================================================================

======================================================
Spare check runs with used and half-connected spares
======================================================

1. Cause and change
===================

The metal-only change of release 1.3 takes spare cells of the slice into
the sequencer's logic. The spare check of release 1.2 held every spare to
its tied state, so each used spare would have failed ``inputs``,
``outputs`` or ``scan``, and a used spare still counted towards the share,
the reach and the sequencer band. The check now sorts the spares into free
and used ones, lists the used ones, holds only the free ones to the tied
state and to the count, reach and band rules, and fails a used spare that
is not cleanly connected (the ``connected`` item). The rules are given in
the layout checks document, section 3.6.

2. Release 1.2
==============

The check was run with ``make check-spares`` on the final databases of
release 1.2 (``build/pea_tile/final``, ``build/pea_slice/final``), before
and after the change. Neither level has a used spare, and every figure is
unchanged, as given below.

.. table:: Release 1.2, before and after the change

   =====================  ==================  ==================
   Figure                 Before              After
   =====================  ==================  ==================
   Tile spares (free)     288                 288, 0 used
   Slice spares (free)    1,072               1,072, 0 used
   Tile share             1.23%               1.23%
   Slice share            6.04%               6.04%
   Slice worst reach      274.92 um           274.92 um
                          (``sdfrbpq_1``)     (``sdfrbpq_1``)
   Sequencer band         1.41 times          1.41 times
   ``connected``          no such item        pass, 0 breaches
   Result                 pass at both        pass at both
   =====================  ==================  ==================

The reports differ only in the wording of the kinds, share, pin and band
items, the free and used columns of the count table, the line of used
spares and the new ``connected`` item.

3. Half-connected spares
========================

``make check-faults-spares-used`` with ``LAYOUT_FAULTS`` in a scratch
folder connected ``spare00_nand2_1_0`` of the release 1.2 slice half-way
in two copies. Both fail on ``connected`` alone with status 1, and the
target passes.

.. code-block:: text

   spares: used  spare00_nand2_1_0        nand2_1    00   ...      0   A
   spares: FAIL  connected                every used spare driving a load from driven inputs,
       CLK and RESET_B off the ties, 1 breaches
   spares:       connected spare00_nand2_1_0 drives no load, with A moved off the tie nets
   faults: pass  spares_half_input fails on connected

   spares: used  spare00_nand2_1_0        nand2_1    00   ...      1   none
   spares:       connected spare00_nand2_1_0/B is open
   faults: pass  spares_half_output fails on connected

The module-removal fault run (``make check-faults-spares``) still fails on
``reach_sdfrbpq_1`` at 355.14 um and passes. ``fault=bogus`` and a spare
name that is not in the database end the fault script with status 2, and
``check-spares-eco`` without a changed database ends with status 2.

4. Cleanly used spares
======================

A scratch script outside the repository reconnected spares of module 00 of
the release 1.2 slice as the change would. An inverter stayed on its tie net
and drove a NAND input (a high level). The NAND took its second input from
a logic net, an OR gate took two logic inputs, and the flop took ``CLK``,
``RESET_B`` and ``D`` from a logic flop's nets with ``SCD`` and ``SCE``
tied. Every output drove one load. The check listed the four as used and
passed ``connected``. In a second copy, module 01's flop also took ``D``
and drove a buffer while its ``CLK`` and ``RESET_B`` stayed on the tie net,
and ``connected`` failed on exactly these two pins.

.. code-block:: text

   spares: 4 used spares, 1068 free
   spares: used  spare00_inv_1_0          inv_1      00         247.92     221.13      1   none
   spares: used  spare00_sdfrbpq_1_0      sdfrbpq_1  00         239.28     213.57      1   CLK, RESET_B, D
   spares: pass  connected                every used spare driving a load from driven inputs, ...
   spares:       connected spare01_sdfrbpq_1_0/CLK stays on tie net spare01_tie0
   spares:       connected spare01_sdfrbpq_1_0/RESET_B stays on tie net spare01_tie0

The same copies failed ``reach_or2_1`` (339.18 um) and ``reach_sdfrbpq_1``
(330.18 um), at hold cells of the south-west corner. Module 00 holds the
only OR gate and flop within reach there, so a change must not take the
last free spare of a kind near an edge of the slice. The earlier single-pin
faults on the tile were repeated in the same way. A clock gate on ``clk``
and a flop's ``SCD`` on another module's tie now fail ``connected``
instead of ``clocks`` and ``scan``. An opened input, an opened ``CLK``, an
output on a net and a missing dont_touch of a free spare still fail
``inputs``, ``clocks``, ``outputs`` and ``dont_touch``.

5. Changed slice
================

``make check-spares-eco`` was first run on ``build/pea_slice_eco/final`` as
it stood. That database was a stand-in of the metal stage, whose own report
read ``stub: no spares used``, and its netlist and DEF equal those of
release 1.2. The check found 0 used and 1,072 free spares and passed.

The metal stage of commit ``cb93f4c`` (``eco/metal.tcl``) was then run by
hand into a scratch folder, from ``build/pea_slice/eco/pea_slice.odb``
with the resynthesized netlist, and the check was run on its
``metal/pea_slice.odb`` (``SPARE_ECO_DB``). The stage took 8 s. The check lists
the same 12 spares as the stage's own ``spares_used.rpt`` and passes every
item, as given below.

.. code-block:: text

   spares: 12 used spares, 1060 free
   spares: used  spare23_or2_1_0          or2_1      23        2837.04     897.75      3   B, A
   spares: used  spare65_inv_1_0          inv_1      65        2722.80     950.67      1   none
   spares: used  spare65_sdfrbpq_1_0      sdfrbpq_1  65        2714.16     943.11      3   CLK, RESET_B, SCD, D, SCE
   spares: pass  connected                every used spare driving a load from driven inputs, ...
   spares: pass  sequencer                289 free spares over 3847 logic cells inside, 0.0751,
       against 771 over 13893 outside, 0.0555 (1.35 times)
   spares: pass, report .../spares_pea_slice_eco.rpt

The build of the change then reached ``build/pea_slice_eco/final``.
Its ``pea_slice.odb`` (sha1 ``3f445eb8``) is equal byte for byte to the
scratch run's, and ``make check-spares-eco`` on it gave the same lines and
passed with status 0.

The inverter ``spare65_inv_1_0`` stays on its tie net and holds the new
flop's ``RESET_B`` high, and the flop is stitched into its chain
(``SCD`` and ``SCE`` moved). The figures against release 1.2 are given
below.

.. table:: Slice spares, release 1.2 and the change of ``cb93f4c``

   ===================  ============  ============
   Figure               Release 1.2   Change
   ===================  ============  ============
   Used spares          0             12
   Free spare cells     1,072         1,060
   Share                6.04%         5.98%
   Worst reach          274.92 um     274.92 um
   Sequencer band       1.41 times    1.35 times
   Result               pass          pass
   ===================  ============  ============

Every reach figure is unchanged, because the farthest cell of each kind
lies far from the modules that the change used (22 to 24, 62 and 65, all
in the sequencer band). The used kinds are
``inv_1`` (3), ``and2_1`` (3), ``nor2_1`` (2), ``a21oi_1`` (2), ``or2_1``
and ``sdfrbpq_1``.

6. Open points
==============

* ``connected`` reads connections only. A loop of used spares that reaches
  no logic passes, and the function of a used spare is left to the
  equivalence check.
* A used spare that is not named after the mix fails ``names`` but is not
  listed among the used spares.
