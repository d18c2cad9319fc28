.. ===========================================================================
.. release_1_3_eco.rst
.. Metal-only change of release 1.3 on the slice
.. ===========================================================================

====================================
Release 1.3 metal-only change
====================================

1. Change
=========

Release 1.3 stops the sequencer on an instruction whose ``op`` is 11 to 15
(Conchoid-PEA slice datasheet, sections 4.2 and 4.4). The word is not
issued, ERROR and STATUS.ILLEGAL (bit 5) are set with cause 0, and ``start``
clears them. The change was made in metal on the release 1.2 slice with its
spare cells, by the procedure of the integration notes, section 8.3. The
tile does not change.

The plan, in the form that was reviewed before the RTL patch was written,
was the following. The sequencer's three rule checks take a fourth,
``illegal = op >= 11``, so that ``issue`` falls and ``fault`` rises for an
illegal word, and every effect of the word, which release 1.2 already
qualifies with ``issue``, is dropped. The fault cause is 0 for an illegal
word. A new register in the STATUS group is set by an attempted illegal
word, cleared by the start of a run and read as STATUS bit 5. In the
netlist, the net that carries the OR of the three checks takes the decode
of ``op`` through a spare OR, the two CAUSE inputs are gated with NOT
illegal, and a spare flop on the STATUS registers' gated clock holds
ILLEGAL. The review's findings and their fixes are in the design review
record, section 5.

2. Start database
=================

The stage starts from the release 1.2 slice as make rebuilds it
(``build/pea_slice/eco/pea_slice.odb``). In the build of commit ``fe5175a``
its GDS has the sha256 sum
``5c8a6f43a967719f6fea92e152dc482d23706d8dfc0b33f6abc6aba1d182b046``, the
sum of ``pea_slice/pea_slice.gds`` in the release 1.2 notes, so the change
sits on the masks of release 1.2.

3. Stage
========

``eco/metal.tcl`` finds every net of the change by walking from registers,
which keep their RTL names, and checks the kind of each cell on the way.

.. table:: Nets of the release 1.2 netlist that the change joins

   ==========================  ===========================================================
   Net (build of ``fe5175a``)  Found as
   ==========================  ===========================================================
   ``_02260_``                 the input of the NAND into NOT fault that is not attempt,
                               from ERROR's hold term (the OR of the three rule checks)
   ``_02261_``                 attempt, the input of that NAND driven from ``ir_valid``
   ``_04074_``, ``_02259_``    the fault-cause inputs of CAUSE bits 0 and 1, paired with
                               fault in each bit's AOI22
   ``net5981``                 ERROR's clear term (reset or start of a run)
   ``_04042_``, ``_02288_``    the inputs of the STATUS read select, from FRAME_ERR's
                               read-back AND
   ``clknet_leaf_2__01944_``   ERROR's clock, a leaf of the STATUS gate's clock tree
   ``u_store.ir[60..63]``      ``op``
   ==========================  ===========================================================

Each function took the free spare of its kind nearest the cells that it
joins. The stage's report lists 13 spares in five modules, all in the
sequencer's band. The reach is the greatest distance, centre to centre, from
the spare to a cell on one of its nets, which includes the far loads of the
instruction register bits.

.. table:: Spares used (``spares_used.rpt`` of the stage)

   ====================  =========  ==================  ===========  ============================================
   Spare                 Kind       Place (um)          Reach (um)   Function
   ====================  =========  ==================  ===========  ============================================
   spare24_a21oi_1_0     a21oi_1    3109.68, 897.75     355.1        NOT (op2 OR op1 AND op0)
   spare62_inv_1_1       inv_1      2982.00, 841.05     346.3        NOT op3
   spare24_nor2_1_0      nor2_1     3103.68, 901.53     182.2        illegal operation
   spare23_or2_1_0       or2_1      2837.04, 897.75     270.4        rule checks OR illegal
   spare62_inv_1_0       inv_1      2982.96, 837.27     206.4        NOT illegal
   spare23_and2_1_0      and2_1     2834.64, 897.75     208.8        fault cause 0 AND NOT illegal
   spare65_and2_1_0      and2_1     2709.84, 950.67     416.6        fault cause 1 AND NOT illegal
   spare23_a21oi_1_0     a21oi_1    2839.44, 897.75     268.0        NOT (attempt AND illegal OR ILLEGAL)
   spare65_nor2_1_0      nor2_1     2708.64, 954.45     187.5        ILLEGAL next state
   spare65_sdfrbpq_1_0   sdfrbpq_1  2714.16, 943.11     170.6        STATUS.ILLEGAL register
   spare65_inv_1_0       inv_1      2722.80, 950.67     19.9         high level for the register's RESET_B
   spare65_nor2_1_1      nor2_1     2710.56, 954.45     181.6        STATUS read select, a copy for bit 5
   spare22_and2_1_0      and2_1     2564.88, 962.01     338.8        STATUS read select AND ILLEGAL
   ====================  =========  ==================  ===========  ============================================

The ILLEGAL register takes ERROR's clock net, RESET_B from the inverter on
its own module's tie net, and SCE from ERROR's ``scan_en`` net, and sits in
ERROR's scan chain just ahead of it (chain 35, 640 to 641 flops). The stage
took 11 to 15 s, the detailed route of the touched nets 1.4 s of it.

4. Nets and layers changed
==========================

The DEF of the changed slice has the same components, pins, special nets
and header as the start's. Against the start, 13 nets are new (all named
``eco_*``), 24 nets changed their connections (the nets above, the instruction
register bits, ``net345`` and ``net5325``, ``u_seq.stop_pc[3]`` and nine spare
tie nets), and 12 other nets were routed again by the detailed router, 49 in
all, the figure ``nets_rerouted`` of sign-off's frozen check. No cell was
added, removed, moved or resized.

The report of ``checks/layer_changes.py`` on the two GDS files lists the top
cell's shapes and via instances that differ. Metal2 to Metal5 and the via
cells of Via1 to Via4 (which carry the Metal1 pads of the Via1 cells)
changed. Metal1's own shapes, TopMetal1, TopMetal2 and the boundary did not.

::

    layer       old shapes  new shapes  changed area (um2)
      10/0          113625      113671             105.372
      30/0           66194       66320             495.043
      50/0           14005       14092             237.045
      67/0           20381       20462             327.466
    instances of                                  old      new
    VIA_Via1_XY                                 38408    38411
    VIA_Via1_YY                                 34044    34054
    VIA_Via2_YX                                 69039    69094
    VIA_Via3_XY                                 13553    13632
    VIA_Via4_YX                                 10569    10610

The base-layer check (``make check-base-layers-eco``) passed: 431 cells in
both files, 8 base layers compared, 0 differences.

5. Timing
=========

The flow's timing of the final stage, with the scaled extraction at slow and
fast, gives the worst paths through the nets of the change below. The
figures before are those of the same nets in the release 1.2 database. The
new OR on the rule checks costs 0.87 ns on the paths from the instruction
register through the checks into the shift-plane control's clock gate, which
keep 0.597 ns. Every new net meets hold at fast by 0.19 ns or more.

.. table:: Paths through the change (flow timing, ns)

   ================================================  =======  =======  ========  ========  =============
   Path                                              Setup    Setup    Hold      Hold      Wire (um)
                                                     before   after    before    after     after
   ================================================  =======  =======  ========  ========  =============
   rule checks OR illegal into issue and the stop    +1.469   +0.597   +0.472    +0.631    141
   (``_02260_``, then ``eco_rules``; worst from
   ``u_store.ir[34]`` to ``u_spctl.u_gate_pipe``)
   illegal decode from ``op`` bit 63 (worst into     +1.847   +1.130   +0.379    +0.364    637
   ``u_spctl.stage4``)
   attempt (``_02261_``)                             +0.967   +0.771   +0.448    +0.460    352
   fault cause 0 into CAUSE (``eco_cause0``)         +4.274   +2.855   +0.330    +0.558    191
   ILLEGAL next state (``eco_illegal_d``)            --       +4.659   --        +0.530    12
   STATUS select and ILLEGAL into the read register  --       +4.650   --        +0.331    71
   (``eco_reply_illegal``)
   ILLEGAL out (``eco_illegal_flag``)                --       +5.685   --        +0.308    375
   ================================================  =======  =======  ========  ========  =============

Sign-off's slack of the changed slice equals release 1.2's (+0.504 ns setup
at slow, +0.064 ns hold at fast), since its worst paths lie elsewhere.

6. What failed on the way
=========================

* The first run stopped in its spare choice, because the centroid of a
  function's nets left out spare cells and the decode's second gate joins
  only spares. The centroid now counts every cell on the nets.
* The second stopped with ODB-0370 on RESET_B of the spare flop, which the
  script had set dont_touch again after its first use. Every pin move now
  lifts and restores the cell's dont_touch.
* Run E1 (12 spares) passed the frozen, equivalence and slack checks but
  failed sign-off's electrical check: the STATUS read select drove nine
  pins against the fanout limit of 8 after the new AND joined it. Run E2
  gives bit 5 a copy of the select's NOR in a thirteenth spare.
* The equivalence proof pairs registers by name, and the spare flop's name
  is not the RTL's. The prover paired the one register left on each side
  and proved it. The same proof against the release 1.2 RTL fails
  ("unmatched-registers names do not pair all registers, and a trace
  differs").
* The scan and gating checks counted every spare flop as set apart, which
  would have failed the used flop as a spare on a chain. They now count a
  spare that drives a load as the level's own, and a used spare flop left
  off its chain fails the trace ("1 of 5207 flops on no chain").

7. Sign-off and own checks
==========================

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder in a
fresh clone of commit ``fe5175a`` in 58 min 37 s and ended with exit status
0. It rebuilt release 1.2 (slice GDS ``5c8a6f43``, the released sum),
applied the change (run E2, slice GDS ``0246e862``, equal to the
development build's) and signed off both levels.

::

    steps:    5 signoff-pea_tile       pass       10m24s  SIGNOFF PASS pea_tile: 29 passed
    steps:    6 signoff-pea_slice_eco  pass       40m56s  SIGNOFF PASS pea_slice_eco: 32 passed
    steps:   13 check-model-slice      FAIL        0m21s  listed in signoff/pending as slice_views_vs_flat
    steps:   14 check-base-layers-eco  pass        0m13s
    steps: signoff: 13 passed, 1 failed and listed, 0 failed and not listed, 0 not run

The own checks on the changed slice gave the lines below. The slice views
row fails as in release 1.2, with the same 2 of 598 port paths.

::

    clock_tree: pass  slice_insertion          3.618 ns from the clk port to the last sink, limit 5.1
    clock_tree: pass  skew                     0.500 ns over 26949 register and memory clock pins, limit 0.8
    spares: pass  share                    1059 free spare cells over 17740 standard cells, 5.97% (limit 1.0%)
    spares: pass  sequencer                288 free spares over 3847 logic cells inside, 0.0749, ... (1.35 times)
    check-scan: pea_slice 41 chains, longest 682 (limit 800), 5207 of 5207 own flops on chains, ...
    check-gating: pea_slice whole 26973 of 27023 flops gated, 99.81% (limit 95.0%), pass
    check-power: pea_slice top's own cells idle 1.581 mW of 12.009 mW, 13.17% (limit 13.5%), pass
    check-ir: pea_slice VSS worst drop 2.59 mV, 0.216% of 1.20 V (limit 1.50%), pass
    model_vs_flat: FAIL  slack_difference  596 of 598 slice port paths within 0.100 ns, worst -1.284 ns at rst_n max

The illegal case gained an illegal H reload and release after these runs
(commit ``e95e73a``). The same build, brought to commit ``2dcf9e9``, where
the stage ran again on the new patch stamp and gave the same GDS and
netlist, then passed ``signoff run --release`` at both levels with the
recorded figures compared:

::

    SIGNOFF PASS pea_tile: 30 passed; not applicable: frozen, macros, levels, faults          (F29)
    SIGNOFF PASS pea_slice_eco: 33 passed; not applicable: faults                              (F30)

In F30 the bench passed 16 of 16 items and the mutant check passed with the
two survivors of release 1.2. CI (``.ci/run`` in a fresh clone with an empty
HOME) passed at ``fe5175a`` in 17 min 29 s and at ``2dcf9e9`` in 18 min
25 s.
