.. ===========================================================================
.. release.rst
.. Releases of the slice and tile
.. ===========================================================================

=======================
Conchoid-PEA releases
=======================

The newest release comes first. Each release names the runs behind it and
the commit they were made at.

1. Release 2.1
==============

1.1 What changed
----------------

Release 2.1 times the paths from ``rst_n`` through the asynchronous clear
of the flops of ``s_axis_tready``, ``m_axis_tvalid`` and ``done`` to those
ports, meets them on a new slice layout N17, and carries them in the slice's
Liberty views. The RTL, the testbench, the tile (layout T5 and its hand-off
files) and the slice's abstract and pin order are those of release 2.0.

These ports fall a delay after ``rst_n`` falls, without a clock edge,
because their flops are cleared from the reset synchronizer's output. The
constraints of release 2.0 said that ``rst_n`` reaches only the
synchronizer, the timer did not follow clear arcs, and the views had only
clk arcs at these pins: no timing run saw the paths. On layout N16 the clear
reached ``s_axis_tready`` 6.47 ns after ``rst_n`` at slow (record of the
release 2.1 runs).

* The slice constraints of both modes enable the timer's clear arcs. The
  bound from ``rst_n`` then holds the three paths to 4.2, 4.2 and 4.5 ns at
  125 MHz (3.6, 3.6 and 3.9 ns at 135 MHz). A fall of the synchronizer's
  output launched by clk, which never happens, is a false path, with its
  proof in the constraints document, section 5.
* The slice's placement puts the eleven clear pins behind the synchronizer
  on three nets of their own, and an SRAM clock branch may take four delay
  buffers (Conchoid-PEA physical flow, sections 2 and 6).
* The views carry a falling arc from ``rst_n`` to each of the three ports
  at every corner. The interface document (section 6.1) and the integration
  notes (section 5) give the arcs and what a chip that resets one slice
  alone must time.
* The view check names ``rst_n`` and ``presetn`` as its only exceptions,
  each with a bound, times every input-to-output pair, and has a fault run
  with a data arc moved and one without the ``rst_n`` arcs (Conchoid-PEA
  layout checks, section 3.4). The pending row ``slice_views_vs_flat`` is
  gone, and ``make signoff`` and ``make ci`` fail on any failed step: no
  list excuses a step.
* The arrangement check reads N17's pin currents and full loads, and AR3's
  channel at 135 MHz is 940 um (integration notes, section 3).

1.2 Runs
--------

The release's record is ``make signoff SIGNOFF_FLAGS=--record`` from an
empty build folder in a fresh clone of ``9fa7c3c`` (layout N17), which ran
in 78 min 24 s. It signed off the tile at both grades (runs F79 and F80)
and the slice at both grades (runs F81 and F82), each slice configuration
reading the tile report of its own grade, and ran every own check at both
grades. It ended with ``steps: signoff: pass``, with no step failed. The
release bars passed at every configuration on the same build (runs F83 to
F86), the tiles' runs beside the slices' sign-off and the slices' once F81
and F82 had written their rows. Its layout equals that of the working
build on which the figures of section 1.3 were first read (equal DEF and
netlist of both levels).

A record started at ``61a5cb7`` was stopped during the tiles' sign-off,
when the view check's fixed bounds were found below N17's latest clock
arrival at a register, and gave no result (record of the release 2.1
runs). Before the record, the tile was signed off at both grades in the
working build (SIGNOFF PASS), and the slice's timing groups at 135 MHz
(runs TC1 and TC2) and its power and IR groups at both grades ran there.

.. table:: Sign-off runs of release 2.1

   ===  =====  =====  ===================  ========================================  =======
   Run  Level  Grade  Kind                 Result                                    Commit
   ===  =====  =====  ===================  ========================================  =======
   TC1  slice  135    timing groups        fail: parasitics (layout CL2)             --
   TC2  slice  135    timing groups        pass, setup +0.076 ns, hold +0.068 ns     d479a1c
   F79  tile   125    sign-off, recorded   SIGNOFF PASS, 29 checks                   9fa7c3c
   F80  tile   135    sign-off, recorded   SIGNOFF PASS, 29 checks                   9fa7c3c
   F81  slice  125    sign-off, recorded   SIGNOFF PASS, 31 checks                   9fa7c3c
   F82  slice  135    sign-off, recorded   SIGNOFF PASS, 31 checks                   9fa7c3c
   F83  tile   125    release              SIGNOFF PASS, 30 checks                   9fa7c3c
   F84  tile   135    release              SIGNOFF PASS, 30 checks                   9fa7c3c
   F85  slice  125    release              SIGNOFF PASS, 32 checks                   9fa7c3c
   F86  slice  135    release              SIGNOFF PASS, 32 checks                   9fa7c3c
   ===  =====  =====  ===================  ========================================  =======

CI passed at ``9fa7c3c`` in 20 min 54 s (26 steps), beside the record's
sign-off runs. A CI run at ``61a5cb7`` was stopped with the record there.

1.3 Figures before and after
----------------------------

The figures of the 2.1 slice (layout N17) are given below against release
2.0 (layout N16). The slice's own checks are those of the 2.1 record. The
tile's figures are unchanged.

.. table:: Release 2.0 against release 2.1

   ===============================================  ======================  ======================  ==================
   Figure                                           2.0 (125 / 135 MHz)     2.1 (125 / 135 MHz)     Run or check
   ===============================================  ======================  ======================  ==================
   Setup at slow, slice (sign-off)                  +0.697 / +0.097 ns      +0.676 / +0.076 ns      F81, F82
   Hold at fast, slice (sign-off)                   +0.078 ns               +0.068 ns               F81, F82
   Setup at slow, slice (flat, own check)           +0.725 / +0.125 ns      +0.660 / +0.060 ns      flat timing check
   ``rst_n`` to ``s_axis_tready``, slow             6.47 ns, untimed        2.94 ns                 view check
   ``rst_n`` to ``m_axis_tvalid``, ``done``, slow   6.42, 5.11 ns, untimed  2.71, 2.14 ns           view check
   Slice insertion, slow and fast                   3.398, 1.423 ns         3.726, 1.483 ns         clock tree check
   Skew, slow and fast                              0.500, 0.213 ns         0.455, 0.204 ns         clock tree check
   SRAM clock advance, slow and fast                0.246 to 0.283,         0.211 to 0.272,         clock tree check
                                                    0.149 ns                0.157 ns
   Top registers against the tiles' mean, slow      0.217 ns                0.183 ns                clock tree check
   Tile clock pin spread, slow                      0.055 ns                0.025 ns                clock tree check
   Hold delay cells of the slice top                1,835 (1,793 on SRAM    1,271 (1,263 on SRAM    hold cell check
                                                    inputs), 1,221 other    inputs), 1,511 other
   Full-load power, standard cells                  31.251 / 33.777 mW      31.428 / 33.969 mW      power check
   Idle power, slice with tiles                     4.87% / 4.85%           5.21% / 5.19%           power check
   Idle power, top's own cells                      12.08% / 12.05%         12.83% / 12.80%         power check
   Static IR drop, slice from its pins (VDD, VSS)   0.306%, 0.475% /        0.212%, 0.196% /        IR check
                                                    0.331%, 0.513%          0.229%, 0.212%
   Supply current density, highest                  9.72% / 10.50%          6.51% / 7.03%           current check
   AR1 channel needed of release 1.6's              227.56 of 230.16 um,    228.80 of 230.16 um,    arrangement check
                                                    244.78 of 250.32 um     246.07 of 250.32 um
   AR3 channel needed                               861.59 um, 930.15 um    866.50 um, 935.31 um    arrangement check
   Link window of abutted slices                    -0.583 to +0.531 ns     -0.541 to +0.419 ns     link check
   Fold, worst setup slack                          +2.209 / +1.596 ns      +2.298 / +1.685 ns      fold check
   Free spare cells of the slice top                1,072 (5.88%)           1,072 (5.98%)           spare check
   Abstract and pin order against release 1.6       equal, 308 pins         equal, 308 pins         abstract check
   ===============================================  ======================  ======================  ==================

The clear nets took the three reset paths from 6.47, 6.42 and 5.11 ns to
2.94, 2.71 and 2.14 ns. The new placement and tree moved the other figures:
setup at 7.4 ns fell by 0.021 ns at sign-off and 0.065 ns in the flat
check, hold by 0.010 ns, the top registers came
0.034 ns closer to the tiles' mean but stay over their 0.10 ns share, and
the repair put in 564 fewer delay cells (530 fewer at the SRAM inputs)
and 290 more other hold buffers. The link window of abutted slices
narrowed to -0.541 to +0.419 ns, so the links keep 0.269 ns at the chip's
0.15 ns neighbour skew against 0.381 ns before, bounded by the hold of the
stream data at fast. Idle power rose by 0.34 points (whole slice)
and 0.75 points (top's own cells), within their limits. The IR drop and the
current density fell against N16. Their causes were not analysed further,
as for N16's rise.

1.4 Hand-off files
------------------

``make handoff`` writes the 22 files of each level as in release 2.0. The
tile's 22 files keep their sums. The slice's files are given below
(``build/handoff/SHA256SUMS`` of the 2.1 record at ``9fa7c3c``). The
abstract and the pin order equal release 1.6's in everything the abstract
check compares, but the abstract's antenna figures differ from release
2.0's.

.. table:: Hand-off files of the 2.1 slice

   ====================================================  ================================================================
   File                                                  sha256
   ====================================================  ================================================================
   ``pea_slice/pea_slice.gds``                           4ba827cdea8b5d8c7c6f7a223442dc11b06154b6497651dc16cf866b7cf6519c
   ``pea_slice/pea_slice.v``                             8200b4eada886d65d71be91bb9dc1bfd9e4e02f60ad8f0c01c135b2eb65d0aaf
   ``pea_slice/pea_slice_slow.spef``                     959c142a912459b2c3e097db58e1ab3f77a9883cf365eb16a7dc2c40b23b8784
   ``pea_slice/pea_slice_typ.spef``                      a2260c6c5f8fa49bb18a0a6e0d119e201f7b1c1c2fa2746c6424fedda6c97c12
   ``pea_slice/pea_slice_fast.spef``                     b4a98280cce1c001d178ee8a452f91b8950ccf5f24be817dfe1eb0661af5fa7b
   ``pea_slice/pea_slice_func.sdc``                      42ae90c721b428b89943be2db295806bf74b1c1eb720e69fd1ce809d0ac65928
   ``pea_slice/pea_slice_func_135.sdc``                  921f202c094b9f3e8f02e5a0758503dc380d19f7d3fd3a6d670737f11b65647c
   ``pea_slice/pea_slice_scan_shift.sdc``                0aacfaf0cee2fd73f9ad7a691287227e77ebbd65791895321256496e12ae959d
   ``pea_slice/pea_slice_func_resolved_slow.sdc``        1ce1f76d44dc3b1c01244e902c7eea43c3c99281fdc2f6c838f646b5b6874025
   ``pea_slice/pea_slice_func_135_resolved_slow.sdc``    fb650d6cf13d3d50655e36a899d764ea73d4d0a4def34c600afbf613aad86de6
   ``pea_slice/pea_slice_scan_shift_resolved_slow.sdc``  84222a779eebdfc1853018428fb8926ac3385cd3976a474574c849c9a4aa3693
   ``pea_slice/pea_slice_func_resolved_typ.sdc``         62090afe8b9325913062d0f0f7de3f7750d498a610d2e846efe3b27c730311a3
   ``pea_slice/pea_slice_func_135_resolved_typ.sdc``     2f5b4326d786a5b72f1ce691eb4d1d57102903b7ee5c09f99907957956a47bb9
   ``pea_slice/pea_slice_scan_shift_resolved_typ.sdc``   174cd8f62ffe31cfde4257a47ae8cc4d3734b3c3e65e3cc7fd27beb1c9e4bf5c
   ``pea_slice/pea_slice_func_resolved_fast.sdc``        3c5dd27e3ce0b657bac422c98e2d2906106c6de3278d9aa6774f62e484665046
   ``pea_slice/pea_slice_func_135_resolved_fast.sdc``    88048ae0d73187ce1583e9abcc72cbb9aa915c64020fab4264b15de01ba40fec
   ``pea_slice/pea_slice_scan_shift_resolved_fast.sdc``  436680e80bd515afeb0451d34143d642d1394f78e62cda49d75bad4e352b2858
   ``pea_slice/pea_slice.lef``                           636817bf4c71bc3ee3183867a361afd4a049f2ae5079cc0a3e504dad5b2ff5d7
   ``pea_slice/pea_slice_slow.lib``                      321c1454842c1eed411ece70c7886b58f75257449ac09c5fe33cd967297e5806
   ``pea_slice/pea_slice_typ.lib``                       35748ed4c945748422395be4050283638e3b47557e63bb134ba58b6d6db68039
   ``pea_slice/pea_slice_fast.lib``                      a213f47a704c9f4b2628e33998c8c003c64d1f73c612e8e470396995c53c821e
   ``pea_slice/pea_slice_pins.txt``                      100a5195a820ed60e764d3f00d4a5b239e016037ba19f5072cb81db4fd322773
   ====================================================  ================================================================

1.5 Open items and weaknesses
-----------------------------

The open items of release 2.1 are listed below, each written down in the
document named. No check of ``make signoff`` fails.

.. table:: Open items and weaknesses of release 2.1

   ===================================  ===============================================================
   Item                                 Reason
   ===================================  ===============================================================
   Top registers' skew share            0.183 ns against the datasheet's 0.10 ns (release 2.0: 0.217
                                        ns), not attempted again in this release
   Views against flat timing for the    the worst paths from ``rst_n`` and ``presetn`` to a register
   asynchronous inputs                  differ from flat timing by up to 1.97 and 0.76 ns at slow,
                                        because their bound ignores clock latency, which a view can't
                                        carry; the view check holds them to the latest clk and
                                        pclk arrival at a register, 3.726 and 0.989 ns at slow
   Read capture delays                  on the ECO stage's extraction the read data registers of four
                                        read gates lie 0.100 to 0.175 ns after the tiles' mean, over
                                        their 0.08 ns aim, with the largest delay buffer (record of the
                                        release 2.1 runs, section 5)
   Hold buffers and hold cell power     the repair put in 1,511 hold buffers besides the 1,271 delay
                                        cells (release 2.0: 1,221 and 1,835)
   AR3 channels                         866.50 um needed at 125 MHz (channel 870.24 um) and 935.31 um
                                        at 135 MHz, over release 2.0's 930.30 um channel, which is now
                                        940 um; a chip built for an earlier release in AR3 at 135 MHz
                                        widens its channel
   Clock trim rounds                    the extracted trim of the SRAM branches does not always
                                        settle; on layout CL3 ``u_pemem4`` stayed 0.318 ns ahead with
                                        three delays, and a fourth delay brought N17 into the window
   Clear nets after repair              timing repair rebuffers the three clear nets, so their
                                        drivers' numbers no longer name the thirds of the die that
                                        their loads lie in
   Slice port budgets at 135 MHz        kept in ns as specified; two stream budgets exceed 7.4 ns,
                                        so links between slices are closed on their own paths
   Testbench at 7.4 ns                  the APB start sweeps and the edge-select check keep the
                                        8 ns phase pattern and pass at ten ``pclk`` phases
   Clock gate comparison                sets of gates only, not enables or polarity
   Synchronizer MTBF                    not given; the kit's views carry no resolution constant
   View clock-to-output arcs            carry no on-chip variation derate, so a chip derates the
                                        slice's cell delays by 5% (integration notes)
   Link check                           the chip's clock edge is ideal at the slices' pins, and its
                                        0.15 ns neighbour skew is asked of the chip, not measured
   Current density at 125 C             the process gives its limits at 105 C only
   Supply feeds                         the drop was found with every edge pin fed; partial feeds
                                        and rows fed from their ends were not analysed
   Mirrored and turned slices           no DRC, LVS or antenna check was run on them; the reasons
                                        that each orientation is valid stand in
   Channels and folds                   estimated with an even load, without the chip's ring, pads
                                        and channel cells, and one modelled fold route
   Metal-only procedure                 last run with a real change for release 1.3; on 2.1 only
                                        the empty change and a fault case
   Mutant survivors                     three survive sign-off's draws, each recorded with its
                                        reasoning in the verification document
   Four-state reset check               the order ``presetn`` first is a listed miss, and reset
                                        edges are simulated at one clock phase
   Extraction corners                   one nominal rule set, capacitance scaled by 1.12 and 0.88,
                                        resistance not scaled
   ===================================  ===============================================================

1.6 Release 2.0 kept
--------------------

Release 2.0 stays buildable from its commit ``75acafe``. From a fresh
clone with an empty build folder, ``make handoff`` rebuilt it in 8 min
57 s (run RB2), and the slice's 22 files equal the sums of section 2.4;
the tile's 22 files equal those of release 2.1. A chip built for release
2.0 places the 2.1 slice's abstract unchanged and runs its timing again
with the new views and constraints.

2. Release 2.0
==============

2.1 What changed
----------------

Release 2.0 lays the slice out again from RTL in one flow. Releases 1.3 to
1.6 were stages on release 1.2's routed slice (sections 3 to 6); release
2.0 builds their results in: the illegal-operation logic of release 1.3 is
in the RTL, the supply pins of release 1.4 are made by the power grid, the
abstract of release 1.5 is written as before, and the SRAM clocking and
both grades of release 1.6 are set at the clock tree. The tile keeps layout
T5, and its 13 hand-off files of release 1.6 are rebuilt to equal sums.

The sources were switched first. ``rtl/`` and ``tb/`` hold the locked
merged copies (release 1.2's RTL with the change of release 1.3, release
1.0's bench with the changes of releases 1.3 and 1.6), with ``tb/pending``
as the one list of open items, and ``model/`` and ``tests/cases/`` hold the
release 1.3 model and cases. The stages of releases 1.3 to 1.6, their
configurations and views left the build (record of runs SW1, SW2 and RB1).

The slice's flow (Conchoid-PEA physical flow, sections 4.4 and 6):

* The outline, macros and every signal pin are those of release 1.5. The
  power grid carries each TopMetal1 strap to the north and south edges and
  makes its ends the supply pins, 208 on each net, equal to release 1.4's
  pin report.
* The tree is built with a skew bound of 0.15 ns. A delay buffer ahead of
  each tile's strong leaf moves the tiles' mean flop arrival to the middle
  of the top registers, every tile pin aiming at one arrival.
* The registers that take the PE SRAMs' read data, and those that launch
  only into SRAM inputs, are clocked later by a delay buffer at their
  clock gate, within the top registers' share of the tiles' mean: the
  reads gain setup slack, and the SRAM inputs need fewer hold delay cells.
* Every PE SRAM and the store get a branch with a driver of their own,
  tapped for the most read slack within 0.21 to 0.29 ns of advance on the
  tiles' mean, on the SRAM's own chain or on its capture register's clock
  path, behind the SRAM's own clock gates, within 800 um of its clock pin.
* Hold is repaired after the branches are set, and setup against the
  135 MHz constraints, since one layout serves both grades. No multicycle
  or false path is set on an SRAM read.
* The ECO stage trims the tile delays, the read capture delays and the
  SRAM branches on extracted wires before its timing repair, with up to
  two more sizing rounds while an SRAM lies outside its window.
* Spare cells, scan, routing, fill, extraction, GDS and the abstract with
  ``SYMMETRY X Y`` are as in release 1.2's flow.

The metal-only procedure of release 1.3 is a flow file of its own with
``make metal-slice``, the base-layer check and a fault run, and was last
run with a real change for release 1.3. Four checks are new: the abstract
check against release 1.6's abstract and pin order, the grade views check,
the resolved hand-off constraints and their port slack check, and the
bench's reset sweep fault cases at 7.4 ns in CI. The floorplan check's
supply pin edge item has a fault run in CI (a supply pin moved off its
edge). The link and fold fault
runs take their settings from the layout's own windows.


2.2 Runs
--------

The release's record is ``make signoff SIGNOFF_FLAGS=--record`` from an
empty build folder in a fresh clone of ``75acafe`` (layout N16), which ran
in 108 min 25 s, beside its own release runs and a CI run. It signed off the tile at both grades (runs F71 and F72) and the
slice at both grades (runs F73 and F74), each slice configuration reading
the tile report of its own grade, and ran every own check at both grades.
It ended with ``steps: signoff: pass with 2 listed failure(s)``: the slice views against flat timing at both
grades, the one row of ``tb/pending``. The release bars passed at every
configuration on the same build (runs F75 to F78), started once the tiles'
runs had written their reports; the slices' release runs compared with the
rows that the record at ``a47682e`` had written, which F73 and F74 wrote
again unchanged. Its layout, figures and hand-off equal those of the
record at ``a47682e`` below, but for the nine resolved constraint copies of
each level, which now name the reference that the project's constraints
choose (section 2.4).

An earlier ``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build
folder in a fresh clone of ``a47682e`` (layout N16) in 83 min 17 s. It rebuilt both levels and
the hand-off, signed off the tile at both grades (runs F63 and F64) and the
slice at both grades (runs F65 and F66), each slice configuration reading
the tile report of its own grade, and ran every own check at both grades.
It ended with ``steps: signoff: pass with 3 listed failure(s)``: the
slice views against flat timing at both grades and the resolved hand-off
constraints check (0.150 ns at typical), the two rows that ``tb/pending``
then held. The release bars then passed at every configuration on the same build (runs
F67 to F70, SIGNOFF PASS); the slices' release runs started once F65 and
F66 had written their rows, since a release run compares its figures with
them.

.. table:: Sign-off runs of release 2.0

   ===  =====  =====  ==================  ========================================  =======
   Run  Level  Grade  Kind                Result                                    Commit
   ===  =====  =====  ==================  ========================================  =======
   F53  tile   125    sign-off, recorded  SIGNOFF PASS, 29 checks                   3ccecb2
   F54  tile   135    sign-off, recorded  SIGNOFF PASS, 29 checks                   3ccecb2
   F55  slice  125    sign-off, recorded  30 passed, failed: rebuilt (stale views)  3ccecb2
   F56  slice  135    sign-off, recorded  30 passed, failed: rebuilt (stale views)  3ccecb2
   F57  slice  125    sign-off, recorded  SIGNOFF PASS, 31 checks                   ae04a6f
   F58  slice  135    sign-off, recorded  SIGNOFF PASS, 31 checks                   ae04a6f
   F59  tile   125    release             SIGNOFF PASS, 30 checks                   ae04a6f
   F60  tile   135    release             SIGNOFF PASS, 30 checks                   ae04a6f
   F61  slice  125    release             SIGNOFF PASS, 32 checks                   ae04a6f
   F62  slice  135    release             SIGNOFF PASS, 32 checks                   ae04a6f
   F63  tile   125    sign-off, recorded  SIGNOFF PASS, 29 checks                   a47682e
   F64  tile   135    sign-off, recorded  SIGNOFF PASS, 29 checks                   a47682e
   F65  slice  125    sign-off, recorded  SIGNOFF PASS, 31 checks                   a47682e
   F66  slice  135    sign-off, recorded  SIGNOFF PASS, 31 checks                   a47682e
   F67  tile   125    release             SIGNOFF PASS, 30 checks                   a47682e
   F68  tile   135    release             SIGNOFF PASS, 30 checks                   a47682e
   F69  slice  125    release             SIGNOFF PASS, 32 checks                   a47682e
   F70  slice  135    release             SIGNOFF PASS, 32 checks                   a47682e
   F71  tile   125    sign-off, recorded  SIGNOFF PASS, 29 checks                   75acafe
   F72  tile   135    sign-off, recorded  SIGNOFF PASS, 29 checks                   75acafe
   F73  slice  125    sign-off, recorded  SIGNOFF PASS, 31 checks                   75acafe
   F74  slice  135    sign-off, recorded  SIGNOFF PASS, 31 checks                   75acafe
   F75  tile   125    release             SIGNOFF PASS, 30 checks                   75acafe
   F76  tile   135    release             SIGNOFF PASS, 30 checks                   75acafe
   F77  slice  125    release             SIGNOFF PASS, 32 checks                   75acafe
   F78  slice  135    release             SIGNOFF PASS, 32 checks                   75acafe
   ===  =====  =====  ==================  ========================================  =======

F53 to F62 are the runs of layout N14, which N16 replaced. Their record
at ``3ccecb2`` failed seven steps: the slices' ``rebuilt`` item (the
committed views were N13's), the grade views check (one entry 0.00001 ns
apart), the abstract fault run (a shell fault), the resolved constraints
check (listed since) and the flat link checks at both grades (stale
views). Each was mended and passed again on that build at ``ae04a6f``
(runs F57 to F62). N15 and N16 then gained setup slack at 7.4 ns and hold
delay cells at the SRAM inputs (record of the 2.0 slice layout runs,
section 7), and the record above was run on N16 with its views, supply
pin feeds and full loads committed. Before it, both slice configurations
ran on N16 in the working build with SIGNOFF PASS, and every own check
passed there but the listed ones.

CI passed at ``8f29ff0`` in 20 min 45 s, at ``42a08f8`` in 14 min 42 s and
at ``a94a202`` in 13 min 7 s on layout N14, at ``7a19d80`` in 16 min
50 s on layout N16 (26 steps, with the floorplan check's new fault run),
and at ``75acafe`` in 26 min 18 s, beside the record's sign-off runs.
The first CI run of the layout, at ``3ccecb2``, failed the floorplan
check, which still expected release 1.2's TopMetal2 supply pins, and the
abstract fault run; both were mended in ``8f29ff0``.

2.3 Figures before and after
----------------------------

The figures of the 2.0 slice (layout N16) are given below against the
two-grade slice of release 1.6, from the runs named. The tile's layout T5
and its figures are unchanged (runs F63 and F64 against F39 and F40).

.. table:: Release 1.6 against release 2.0

   ===============================================  ======================  ======================  ==================
   Figure                                           1.6 (125 / 135 MHz)     2.0 (125 / 135 MHz)     Run or check
   ===============================================  ======================  ======================  ==================
   Setup at slow, slice (sign-off)                  +0.650 / +0.049 ns      +0.697 / +0.097 ns      F65, F66
   Hold at fast, slice (sign-off)                   +0.064 ns               +0.078 ns               F65, F66
   Setup at slow, slice (flat, own check)           +0.673 / +0.073 ns      +0.725 / +0.125 ns      flat timing check
   Slice insertion, slow and fast                   3.666, 1.437 ns         3.398, 1.423 ns         clock tree check
   Skew, slow and fast                              0.630, 0.220 ns         0.500, 0.213 ns         clock tree check
   SRAM clock advance, slow and fast                0.270, 0.130 ns         0.283, 0.149 ns         clock tree check
   Top registers against the tiles' mean, slow      0.361 ns                0.217 ns                clock tree check
   Tile clock pin spread, slow                      --                      0.055 ns                clock tree check
   Hold delay cells of the slice top                1,947 (1,914 on SRAM    1,835 (1,793 on SRAM    hold cell check
                                                    inputs), 1,097 other    inputs), 1,221 other
   Hold delay cells, area and full-load power       30,692 um2, 0.193 mW    29,088 um2, 0.228 mW    power breakdown
   Full-load power, standard cells                  30.962 / 33.465 mW      31.251 / 33.777 mW      power check
   Idle power, slice with tiles                     5.23% / 5.21%           4.87% / 4.85%           power check
   Idle power, top's own cells                      13.17% / 13.13%         12.08% / 12.05%         power check
   Static IR drop, slice from its pins (VSS)        0.234% / 0.253%         0.475% / 0.513%         IR check
   Supply current density, highest                  6.01% / 6.50%           9.72% / 10.50%          current check
   AR1 channel needed of release 1.6's              225.12 of 230.16 um     227.56 of 230.16 um,    arrangement check
                                                                            244.78 of 250.32 um
   AR3 channel needed at 125 MHz                    860.16 um channel       861.59 um, channel now  arrangement check
                                                                            870.24 um
   Link window of abutted slices                    -0.510 to +0.494 ns     -0.583 to +0.531 ns     link check
   Fold, worst setup slack                          +1.706 / +1.093 ns      +2.209 / +1.596 ns      fold check
   Free spare cells of the slice top                1,059                   1,072 (5.88%)           spare check
   Abstract and pin order against release 1.6       --                      equal, 308 pins         abstract check
   ===============================================  ======================  ======================  ==================

The slice's own checks are those of the 2.0 record (``make signoff`` at
``a47682e``); the record at ``75acafe`` gave the same figures, in runs F71
to F74 as in F63 to F66, and in its own checks. Setup at 7.4 ns rose above release 1.6's because the
registers that take the PE SRAMs' read data are clocked later, within the
top registers' share, which the reads gain in full; the worst read keeps
+0.097 ns. The hold delay cells fell under release 1.6's because the
registers that launch into SRAM inputs are clocked later too, which the
SRAMs' hold at the fast corner gains; the repair put in more
``sg13g2_buf_1`` hold buffers (1,221 against 1,097). The delay cells draw
0.228 mW at full load, more than release 1.6's 0.193 mW for fewer cells,
and the hold buffers 0.048 mW (power breakdown at 125 MHz). The
full load rose by 0.29 mW at 125 MHz (0.9%), and AR3's one channel at
125 MHz, which carries four slices' rails, now needs 1.43 um more than
release 1.6's; AR1 keeps release 1.6's channels. The top registers lie
0.217 ns from the tiles' mean, against 0.361 ns in release 1.6 and the
datasheet's 0.10 ns: the latest, memory port 2's address registers on
tile 2's gated branch, were 0.154 ns from it on layout N14 and move with
the layout (record of the 2.0 slice layout runs, sections 3 and 7). The IR
drop equals layout N14's and the current density is within 0.02 points of
it; both rose against release 1.6's and stay far within their limits. The
own IR check puts the worst drops at clock buffers far from the edge pins:
``VSS`` at a leaf buffer of tile 0's gated branch (``clkbuf_leaf_1__01970_``
at 370.5, 517.6 um, mid-way between the north and south pins) and ``VDD``
at an SRAM branch driver (``sram_clkdrv_2``, a ``sg13g2_buf_16``, at
1,896.7, 831.1 um). Their cause against release 1.6 was not analysed
further.

2.4 Hand-off files
------------------

``make handoff`` writes 22 files for each level into ``build/handoff``:
the GDS, netlist, SPEF at three corners, the constraints of both modes with
the functional mode at both grades, a copy of each with its port reference
resolved for each corner, the abstract, the Liberty views at three corners
and the pin order. The tile's 13 files of release 1.6 keep their sums; its
9 resolved copies are new. The slice's files are given below
(``build/handoff/SHA256SUMS`` of the record at ``75acafe``; the record at
``a47682e`` gave the same sums but for the nine resolved copies, which
named their own choice of reference).

.. table:: Hand-off files of the 2.0 slice

   ====================================================  ================================================================
   File                                                  sha256
   ====================================================  ================================================================
   ``pea_slice/pea_slice.gds``                           77cfbc4fc733539a3ba008a85e10d57ff097f9e4c5e0720336deab6a5fa98f2d
   ``pea_slice/pea_slice.v``                             727e10c034243e7cfbefa1eeaa01f9ba59411a580d6072cc4bf726030ca2de4a
   ``pea_slice/pea_slice_slow.spef``                     0c7e5c7a686ebcd69fb53a29579237f731438d5a48ba552634b7def2c499a6fa
   ``pea_slice/pea_slice_typ.spef``                      e3871725801a3979558895fa65160bb9e7bcc1b7f4d8c0fefa766f426ae53df2
   ``pea_slice/pea_slice_fast.spef``                     429ce3b157c63583da45b86fc4d294b41b5f1fe4077218ee6ba9d88fba6cc742
   ``pea_slice/pea_slice_func.sdc``                      cc866911de167d930b61c1501161676d2074a583f9c66f85a4c34927ed4216e7
   ``pea_slice/pea_slice_func_135.sdc``                  bc35571583dbb55f18079a509561b16af80d4a449451b5222500bd6c6e4fcd36
   ``pea_slice/pea_slice_scan_shift.sdc``                cfdfff5ecf8f1130bc586f8a471072d8b9dcc7a6ca3fb3b3397a477d58ea6426
   ``pea_slice/pea_slice_func_resolved_slow.sdc``        1dcdfb783461ab510c18275d8f4401682c4feea03d45051e354c840d2b0c1bbc
   ``pea_slice/pea_slice_func_135_resolved_slow.sdc``    09eab311f8f62aab576d730f05fea9873ae10c0b3ac9836798b8f31fc1ee256d
   ``pea_slice/pea_slice_scan_shift_resolved_slow.sdc``  52bbc1a26280227a3243aeda63d31224c178873cda88190ff302cb2c2b47f8bd
   ``pea_slice/pea_slice_func_resolved_typ.sdc``         e1cd5316c0e20214c1853b2959f2d797b4173bc846ad72fe544954bf9102dfe3
   ``pea_slice/pea_slice_func_135_resolved_typ.sdc``     184d32386a8bcceff8436d78a77effea9e0931cf33b0395250f5c7290bbe0464
   ``pea_slice/pea_slice_scan_shift_resolved_typ.sdc``   42b5ec4459080a9a83f1966413b97086cefb9759dcc30cb025fc404dc8fe7e10
   ``pea_slice/pea_slice_func_resolved_fast.sdc``        834f41aa1ce636cb6cbb283d5d5f82409e5e6d07bb1e1081e83d369efb6b2bc3
   ``pea_slice/pea_slice_func_135_resolved_fast.sdc``    ae358b1c9d3e471cc6a70a9b38865f983ca4cd523358bb908e9fd777dd96bab8
   ``pea_slice/pea_slice_scan_shift_resolved_fast.sdc``  75a6d529b2d33f414059bc053f2a274d8c087d1bebe22d8465838764769a44f4
   ``pea_slice/pea_slice.lef``                           583df8792fd494ea929216f1b46cc69bef5666c0bcebac550cbd29fd7b815b10
   ``pea_slice/pea_slice_slow.lib``                      a0030433bdcb55d059f6275a8cee6fb7c85c1e5c4502bf14ff4cf58f9d59d0dd
   ``pea_slice/pea_slice_typ.lib``                       d654b2ef2df182a850fe8d25db22390d85f40700a849409f631ccf0820c67b0f
   ``pea_slice/pea_slice_fast.lib``                      c2cb7fd199952c77ce69be1601e64f91be8f77f26eabaa809cdd6299e138655e
   ``pea_slice/pea_slice_pins.txt``                      100a5195a820ed60e764d3f00d4a5b239e016037ba19f5072cb81db4fd322773
   ====================================================  ================================================================

The slice's pin order equals release 1.6's (its sum is unchanged), and its
abstract differs from release 1.6's only in obstructions and antenna
figures (abstract check).

2.5 Open items and weaknesses
-----------------------------

The open items of release 2.0 are listed below. Each is written down in the
document named, and those that a check fails are rows of ``tb/pending``.

.. table:: Open items and weaknesses of release 2.0

   ===================================  ===============================================================
   Item                                 Reason
   ===================================  ===============================================================
   Slice views against flat timing      ``rst_n`` and ``presetn`` are slower in the Liberty views than
                                        flat, because their bound ignores clock latency, which a view
                                        can't carry; listed since release 1.1 (``slice_views_vs_flat``).
                                        ``rst_n`` is 2.39 ns slower at slow on N16 against 1.93 ns on
                                        N14; why it grew was not analysed
   Top registers' skew share            0.217 ns against the datasheet's 0.10 ns (release 1.6: 0.361
                                        ns) after three attempts; the latest are memory port 2's
                                        address registers on tile 2's gated branch, and the top
                                        registers span 0.38 ns in the flow (record of the 2.0 slice
                                        layout runs, sections 3 and 7)
   Hold buffers and hold cell power     the delay cells fell to 1,835 (release 1.6: 1,947), but the
                                        repair put in 1,221 other hold buffers (1,097), and the
                                        delay cells draw 0.228 mW at full load (0.193 mW)
   AR3 at 125 MHz                       its one channel needs 861.59 um on the 2.0 slice, 1.43 um
                                        more than release 1.6's 860.16 um, and is 870.24 um now; a chip
                                        built for release 1.6 in AR3 at 125 MHz widens it or takes the
                                        135 MHz channels (930.30 um)
   Clock trim rounds                    the extracted trim of the SRAM branches does not always
                                        settle; in N16 ``u_pemem0`` stayed 1 ps over the flow's window
                                        through the extra rounds (0.290 ns; 0.283 ns of 0.30 ns in the
                                        clock check)
   Slice port budgets at 135 MHz        kept in ns as specified; two stream budgets exceed 7.4 ns,
                                        so links between slices are closed on their own paths
   Testbench at 7.4 ns                  the APB start sweeps and the edge-select check keep the
                                        8 ns phase pattern and pass at ten ``pclk`` phases
   Clock gate comparison                sets of gates only, not enables or polarity
   Synchronizer MTBF                    not given; the kit's views carry no resolution constant
   View clock-to-output arcs            carry no on-chip variation derate, so a chip derates the
                                        slice's cell delays by 5% (integration notes)
   Link check                           the chip's clock edge is ideal at the slices' pins, and its
                                        0.15 ns neighbour skew is asked of the chip, not measured
   Current density at 125 C             the process gives its limits at 105 C only
   Supply feeds                         the drop was found with every edge pin fed; partial feeds
                                        and rows fed from their ends were not analysed
   Mirrored and turned slices           no DRC, LVS or antenna check was run on them; the reasons
                                        that each orientation is valid stand in
   Channels and folds                   estimated with an even load, without the chip's ring, pads
                                        and channel cells, and one modelled fold route
   Metal-only procedure                 last run with a real change for release 1.3; on 2.0 only
                                        the empty change and a fault case
   Mutant survivors                     three survive sign-off's draws, each recorded with its
                                        reasoning in the verification document
   Four-state reset check               the order ``presetn`` first is a listed miss, and reset
                                        edges are simulated at one clock phase
   Extraction corners                   one nominal rule set, capacitance scaled by 1.12 and 0.88,
                                        resistance not scaled
   ===================================  ===============================================================

2.6 Release 1.6 kept
--------------------

Release 1.6 stays buildable from its commit ``7fddd42``. From a fresh clone
with an empty build folder, ``make handoff`` and then ``make handoff-dual``
rebuild it; run RB1 did so in 5 min 34 s, and the 24 files of release 1.5
and the 14 files of the two-grade slice that section 3.4 publishes equal
their sums (record of runs SW1, SW2 and RB1). Its sign-off was not run
again, because its lock check fails against the release 2.0 sources.


3. Release 1.6
==============

3.1 What changed
----------------

.. figure:: images/pea_slice_dual.png
   :width: 100%

   The two-grade slice of release 1.6: SRAM row at the south, four tiles,
   north band with the microcode store and the staging SRAMs (``make
   layer-changes-dual`` at ``7fddd42``).

.. figure:: images/pea_slice_dual_change.png
   :width: 100%

   Release 1.6: the wires that the two-grade stage added or moved, the
   clock branches of the SRAMs along the south and north bands and the
   repaired paths (``make layer-changes-dual`` at ``7fddd42``).

Release 1.6 adds a 135 MHz grade (7.4 ns at the slow corner) on one slice
layout that also signs off at 125 MHz, so that a chip chooses its clock
and places the same GDS either way. The grade's limits equal those of
125 MHz but for the ``clk`` period, and its constraints are generated from
the 125 MHz files with the period and the two bounds of one period at
7.4 ns (constraints document, section 2). The 125 MHz files stay as they
are.

Timed at 7.4 ns, the tile passes as it stands (run GT1) and keeps layout
T5. The release 1.5 slice misses by 0.096 ns on 108 endpoints, all of them
reads of the PE SRAMs and of the store (runs GT2 and GP1). The two-grade
slice (layout D4) is a stage on the routed release 1.5 slice: each PE
SRAM's and the store's clock pin skips one buffer of its own branch, below
the point where its capture register's clock leaves it. The PE SRAM pins
land 0.18 to 0.27 ns ahead of the tiles' mean flop arrival, within the
0.30 ns that the skew budget gives them, and the store's, which was 0.12 ns
behind it, 0.08 ns ahead. Timing repair at 7.4 ns then takes the rest. The
stage keeps the outline, every signal and supply pin, the pin order, the
abstract's ``SYMMETRY``, the function and everything on TopVia1 to
TopMetal2, and changes Metal2 to Metal5 and Via1 to Via4 where it added,
resized or moved cells (record of runs D1 to D4). No multicycle or false
path was set on an SRAM read.

Release 1.5 stays as released. Its flow, stages, build folders,
configurations, committed views and hand-off are unchanged, ``make
signoff`` rebuilds it to its 24 published sums (``check-handoff-1.5``) and
signs it off again. The two-grade slice has its own build folder, stage
(``eco/dual.mk``), configurations at each grade
(``signoff/pea_slice_dual.toml`` and ``signoff/pea_slice_135.toml``),
hand-off folder (``build/handoff_dual``) and committed views
(``views/pea_slice_dual``). One set of Liberty views serves both grades,
since a view carries no period.

The testbench's reset sweeps assumed that ``clk`` and ``pclk`` repeat every
40 ns and failed at 7.4 ns because of the bench alone. The 135 MHz
configurations run a patched copy of the bench that takes an undisturbed
reference at each launch's own phase (record of runs R1 to R8). The clock
tree check now compares every sink's set of clock gates with the
synthesized netlist (runs CG1 to CG5). The own checks take the grade as a
setting, and each runs on the two-grade slice at both grades.

3.2 Runs
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder in a
fresh clone of commit ``e3797ca`` in 116 min 30 s. It rebuilt release 1.5 (the
release 1.2 slice, the change of release 1.3 and the supply pins of release
1.4), the two-grade slice on it and both hand-offs, signed off the tile at
each grade (runs F39 and F40, side by side), then the release 1.5 slice and
the two-grade slice at each grade (runs F41 to F43, side by side), with
SIGNOFF PASS at every configuration, and ran every own check on release 1.5
and on the two-grade slice at each grade. The target passed with the three listed failures of the slice views row
(release 1.5 and the two-grade slice at each grade) and exit status 0, and
its hand-off of release 1.5 equalled the 24 published sums
(``check-handoff-1.5``). The two tiles' sign-offs took 11 min 22 s and
11 min 53 s side by side, and the three slices' 66 min 54 s to 68 min 10 s,
most of it in the kit's extra DRC rules. The release runs F44 to
F48 then ran ``signoff run --release`` at every configuration on the same
build, with their own output folders, at commit ``e3797ca`` with the
record's rows in the clone's ``runs/signoff.csv``, which were committed
unchanged as ``2762b64``. F44, F45, F47 and F48 gave SIGNOFF PASS at the
first run. The first release run of the release 1.5 slice failed its
record item on ``power_mw`` (20.406 mW against the recorded 19.614 mW, the
difference of four tiles at 135 MHz), because it took its tile's power
from the tile's 135 MHz release run, which stood in the same folder as its
own output. With that run moved to a folder of its own, F46 gave SIGNOFF PASS, 33 checks, with the record compared.
The 135 MHz slice names its tile's run in its configuration, and ``make
signoff`` keeps the tile's 135 MHz run in ``build/signoff_135``, so that
neither is affected. CI (``.ci/run`` in a fresh clone with an empty HOME)
passed at ``56e729e`` in 26 min 11 s, beside the sign-off runs, and at
``92a54a4`` in 25 min 40 s.

.. table:: Sign-off runs of release 1.6

   ===  ====================  ======  =====================  ============================================  =======
   Run  Level                 Grade   Bars                   Verdict                                       Commit
   ===  ====================  ======  =====================  ============================================  =======
   F39  tile                  125     sign-off, recorded     SIGNOFF PASS, 29 checks, figures recorded     e3797ca
   F40  tile                  135     sign-off, recorded     SIGNOFF PASS, 29 checks, figures recorded     e3797ca
   F41  slice, release 1.5    125     sign-off, recorded     SIGNOFF PASS, 32 checks, figures as released  e3797ca
   F42  slice, two-grade      125     sign-off, recorded     SIGNOFF PASS, 32 checks, figures recorded     e3797ca
   F43  slice, two-grade      135     sign-off, recorded     SIGNOFF PASS, 32 checks, figures recorded     e3797ca
   F44  tile                  125     release                SIGNOFF PASS, 30 checks, record compared      e3797ca
   F45  tile                  135     release                SIGNOFF PASS, 30 checks, record compared      e3797ca
   F46  slice, release 1.5    125     release                SIGNOFF PASS, 33 checks, record compared      e3797ca
   F47  slice, two-grade      125     release                SIGNOFF PASS, 33 checks, record compared      e3797ca
   F48  slice, two-grade      135     release                SIGNOFF PASS, 33 checks, record compared      e3797ca
   ===  ====================  ======  =====================  ============================================  =======

3.3 Figures before and after
----------------------------

The figures that moved are given below, release 1.5 against the two-grade
slice at each grade, from the runs named. The tile's layout and figures
are those of release 1.5 at 125 MHz, and it meets 7.4 ns by 1.117 ns
(run F40).

.. table:: Release 1.5 against the two-grade slice of release 1.6

   ===============================================  ======================  ======================  ======================  ==================
   Figure                                           1.5 at 125 MHz          1.6 at 125 MHz          1.6 at 135 MHz          Run or check
   ===============================================  ======================  ======================  ======================  ==================
   Setup at slow, slice (sign-off)                  +0.504 ns               +0.650 ns               +0.049 ns               F41, F42, F43
   Setup at slow, slice (flat, own check)           +0.481 ns               +0.673 ns               +0.073 ns               G1, G3, G4
   Hold at fast, slice                              +0.064 ns               +0.064 ns               +0.064 ns               F41, F42, F43
   Setup at slow, tile                              +1.717 ns               +1.717 ns               +1.117 ns               F39, F40
   Slice insertion, slow                            3.619 ns                3.666 ns                3.666 ns                clock check
   Skew, slow and fast                              0.500, 0.148 ns         0.630, 0.220 ns         0.630, 0.220 ns         clock check
   SRAM clock advance, slow                         0.126 ns                0.270 ns                0.270 ns                clock check
   Top registers against the tiles' mean, slow      0.313 ns                0.361 ns                0.361 ns                clock check
   Cells of the slice top                           23,763                  23,790                  23,790                  layout D4
   Cells added, resized, moved on release 1.5       --                      27, 16, 10              27, 16, 10              F42, F43 frozen
   Nets routed again on release 1.5                 --                      131                     131                     F42, F43 frozen
   Hold delay cells of the slice top                1,947                   1,947, 27 hold buffers  1,947, 27 hold buffers  hold cell check
                                                                            added                   added
   Full-load power, standard cells                  30.890 mW               30.962 mW               33.465 mW               power check
   Idle power, slice with tiles                     5.21%                   5.23%                   5.21%                   power check
   Idle power, top's own cells                      13.17%                  13.17%                  13.13%                  power check
   Static IR drop, slice from its pins (VSS)        0.234%                  0.234%                  0.253%                  IR check
   Highest current density, of its limit            6.0%                    6.01%                   6.50%                   current check
   Most route delay at a fold, slow                 3.099 ns                3.099 ns                2.498 ns                fold check
   Worst fold setup slack with the modelled route   +1.706 ns               +1.706 ns               +1.093 ns               fold check
   AR1 channel width                                230.16 um               230.16 um               250.32 um               arrangement check
   ===============================================  ======================  ======================  ======================  ==================

3.4 Hand-off files
------------------

Release 1.5's hand-off is rebuilt unchanged, and ``check-handoff-1.5``
holds its 24 files to the sums of section 4.4 (``runs/handoff_1_5.sha256``).
The two-grade slice is handed over from ``build/handoff_dual``, whose sums
are given below. Its tile files are those of release 1.5, and its
constraints of the functional and scan shift modes at 125 MHz equal
release 1.5's.

.. table:: Hand-off files of the two-grade slice

   ======================================  ================================================================  ============
   File                                    sha256                                                            Against 1.5
   ======================================  ================================================================  ============
   ``pea_tile/*`` (12 files)               as in releases 1.2 to 1.5                                         kept
   ``pea_tile/pea_tile_func_135.sdc``      d08edffdecdda04d8e9705ce193fa7e282c0c0522b1e95c06a477b454a844be7  new
   ``pea_slice/pea_slice.gds``             25bccb192c35e7af6cb822419c9e2181ea45cc0fb3116cc443d82e41c775ab43  changed
   ``pea_slice/pea_slice.v``               eb89d804f895b7d8a722e76f7263149171b64cf8a97776fa8a6c30f6659aadef  changed
   ``pea_slice/pea_slice_slow.spef``       ca66663b93c956fb3f87ddfb5f5d5a0d66cfd7a252eab7112b2a68f33407d807  changed
   ``pea_slice/pea_slice_typ.spef``        e39927b4fe4c87dbc12d0102e1ae5eb02bc6d85650a6fc065865921b3d2d34b1  changed
   ``pea_slice/pea_slice_fast.spef``       15e0f0b0e129fe5c8418abd2037d0072b0f65f086b9acf2b9e25ce0318a20692  changed
   ``pea_slice/pea_slice_func.sdc``        cc866911de167d930b61c1501161676d2074a583f9c66f85a4c34927ed4216e7  kept
   ``pea_slice/pea_slice_func_135.sdc``    bc35571583dbb55f18079a509561b16af80d4a449451b5222500bd6c6e4fcd36  new
   ``pea_slice/pea_slice_scan_shift.sdc``  cfdfff5ecf8f1130bc586f8a471072d8b9dcc7a6ca3fb3b3397a477d58ea6426  kept
   ``pea_slice/pea_slice.lef``             d51c524ca5b26ce876688108fae9db26683015452168d5ac6a1034101987ecf6  changed
   ``pea_slice/pea_slice_slow.lib``        8d967fbf08be2f857adf16955731eedccc95bbb465fa1e35e596710e3bd27055  changed
   ``pea_slice/pea_slice_typ.lib``         c1a9bb6ea63e205446f0bd558eb0f561b5ddea9ba7947377499f3a4b4a9868e4  changed
   ``pea_slice/pea_slice_fast.lib``        84c809597614eda124533bc43d8057a1d9437c19ed6a9cfdb06e58a97d18bad4  changed
   ``pea_slice/pea_slice_pins.txt``        100a5195a820ed60e764d3f00d4a5b239e016037ba19f5072cb81db4fd322773  kept
   ======================================  ================================================================  ============

The abstract differs from release 1.5's only in the antenna figures of
the pins whose nets the repair buffered. Its size, pins, obstructions and
``SYMMETRY`` are as before, and the pin order is unchanged.

3.5 Open items and weaknesses
-----------------------------

Those of release 1.5 (section 4.5) stand, with these changes:

.. table:: Open items and weaknesses of release 1.6

   ===================================  ===============================================================
   Item                                 Reason
   ===================================  ===============================================================
   Setup at 7.4 ns                      closed with +0.049 ns, on the reads of ``u_pemem5``, whose
                                        leaf driver it shares with ``u_pemem4``
   Top registers' skew share            0.361 ns against the 0.10 ns share (0.313 ns in release
                                        1.5), reported by the clock check; the total skew holds
   Slice port budgets at 135 MHz        kept in ns as specified; two stream budgets exceed 7.4 ns,
                                        so links between slices are closed on their own paths
   Testbench at 7.4 ns                  reset sweeps patched on a copy; the APB start sweeps keep
                                        the 8 ns pattern and pass unpatched
   Clock gate comparison                sets of gates only, not enables or polarity
   Pin currents at 125 MHz              those of release 1.4, within 0.3% of the two-grade slice
   Base-layer check                     does not apply to the two-grade slice, which adds and
                                        resizes cells; it runs on release 1.5
   Synchronizer MTBF                    not given; at least 5.3 ns to the next flop at 7.4 ns
   ===================================  ===============================================================

4. Release 1.5
==============

4.1 What changed
----------------

Release 1.5 makes the slice placeable in a chip of eight as handed off.
Eight slices in one row, as the integration notes had them up to release
1.4, are 50.5 mm long and fit no exposure field of 26 x 33 mm, so a chip
folds the chain into rows, and each returning row must be mirrored or
turned. The slice abstract now states ``SYMMETRY X Y``, which allows the
orientations N, FS, FN and S, and the integration notes (section 3.3) give
the reason that each is valid. Up to release 1.4 the abstract stated no
symmetry, which allows N only.

The integration notes give three arrangements of eight slices within the
field and recommend four rows of two with the returning rows mirrored
(FN), 13,699.84 x 6,565.84 um with a pad ring of 500 um a side (sections
3.4 to 3.6). They give the pins of a placed slice in each orientation, the
channels between rows with their rails, signal tracks and currents, and
the windows of route delay of the links at a fold with a modelled chip
route (section 4.3). The row of eight is gone from the documents, and the
estimate of a row fed from its ends is worked again for a row of two.

Two checks were added. The arrangement check (Conchoid-PEA layout
checks, section 3.10) places eight instances of the abstract in a stated
arrangement and checks the orientations against the abstract's symmetry,
the link pins of abutted slices in upright and returning rows, the fold
pin distances, the pins on the track grid, the facing supply pins, the
outline in the field and the channel widths against their rails and
tracks. The fold check (section 3.8) times two slices joined at a fold
through a buffered route on the committed views. Both join the link
check's steps in ``make ci`` and ``make signoff``.

No cell or wire of either level changed. The slice abstract is the only
hand-off file with a new sum, and the tile abstract is as it was.

4.2 Runs
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder in a
fresh clone of commit ``c194271`` in 51 min 58 s. It rebuilt release 1.2,
the change of release 1.3 and the supply pins of release 1.4, and signed
off the tile (run F35) and the release 1.4 slice (run F36), compared with
its committed abstract of release 1.5, with SIGNOFF PASS. Every own check
passed but the listed slice views row, and the target ended with exit
status 0. The recorded figures equal those of release 1.4 line for line.
The fold check on the record build (run FL2) gave the figures of the same
run in the working build. CI (``.ci/run`` in a fresh clone with an empty
HOME) passed at ``c194271`` in 17 min 26 s, with the fold check and its
fault run, which took 2 s and 4 s. The release runs F37 and F38 then ran
``signoff run --release`` on the same build, brought to commit
``1c8fdd8``, and gave SIGNOFF PASS with the record compared, in 4 min 49 s
and 9 min 13 s. CI passed again at ``e59e44f`` in 14 min 31 s.

.. table:: Sign-off runs of release 1.5

   ===  ==============  =====================  ============================================  =======
   Run  Level           Bars                   Verdict                                       Commit
   ===  ==============  =====================  ============================================  =======
   F35  tile            sign-off, recorded     SIGNOFF PASS, 29 checks, figures recorded     c194271
   F36  slice           sign-off, recorded     SIGNOFF PASS, 32 checks, figures recorded     c194271
   F37  tile            release                SIGNOFF PASS, 30 checks, record compared      1c8fdd8
   F38  slice           release                SIGNOFF PASS, 33 checks, record compared      1c8fdd8
   ===  ==============  =====================  ============================================  =======

The release 1.4 slice keeps its configuration (``signoff/pea_slice_row.toml``)
and its limits. Its ``[[rebuilt]]`` entries compare the committed abstract,
Liberty views and pin order with those of the fresh hand-off, and passed
with the new abstract. The frozen check passed as in release 1.4, with 0
cells added, removed, moved or resized and 2 nets rerouted (``VDD`` and
``VSS``).

4.3 Figures before and after
----------------------------

Every figure of the slice and the tile is that of release 1.4. The figures
that are new in release 1.5 are given below, from the runs named.

.. table:: Release 1.4 against release 1.5

   =============================================  ====================  ======================  =================
   Figure                                         1.4                   1.5                     Run or check
   =============================================  ====================  ======================  =================
   Orientations of the slice                      N                     N, FS, FN, S            abstract
   Chip of eight                                  one row, 50,507.52    four rows of two,       AR1
                                                  x 1103.76 um, fits    13,699.84 x 6,565.84
                                                  no field              um with the pad ring
   Abutted link pins touching, returning rows     not checked           268 of 268 (FN rows)    AR1
   Fold pair distance                             no fold               1,333.92 um             AR1
   Channel width between rows                     not estimated         230.16 um               AR1
   Channel rail current a net, full load          not estimated         51.48 mA                AR1
   Most route delay at a fold, slow               not timed             3.099 ns, stream valid  FL2
   Modelled fold route, slow                      not timed             1.350 to 1.422 ns       FL2
   Fold slack, setup at slow and hold at fast     not timed             +1.706 ns, +0.559 ns    FL2
   Row fed from its ends through joined straps    29% (row of eight)    1.82% (row of two)      estimate
   Setup and hold at slow and fast, slice         +0.504, +0.064 ns     +0.504, +0.064 ns       F32, F36
   =============================================  ====================  ======================  =================

4.4 Hand-off files
------------------

Every hand-off file keeps its release 1.4 sum but the slice abstract, which
gains its ``SYMMETRY`` statement: every GDS, netlist, SPEF, Liberty view,
SDC and pin order, and the tile abstract. The committed slice abstract
was renewed. The sums of the build of runs F35 and F36 are given below.

.. table:: Hand-off files of release 1.5

   ======================================  ================================================================  ===========
   File                                    sha256                                                            Against 1.4
   ======================================  ================================================================  ===========
   ``pea_tile/*`` (12 files)               as in releases 1.2 to 1.4                                         kept
   ``pea_slice/pea_slice.lef``             cf4f6e491d87958fc768ddf762e80b9c7b9015da6daa852b6530f36296ea1176  changed
   ``pea_slice/*`` (11 other files)        as in release 1.4 (section 5.4)                                   kept
   ======================================  ================================================================  ===========

4.5 Open items and weaknesses
-----------------------------

Those of release 1.4 (section 5.5) stand, with these changes:

.. table:: Open items and weaknesses of release 1.5

   ===================================  ===============================================================
   Item                                 Reason
   ===================================  ===============================================================
   A chip of eight in the field         closed: four rows of two with mirrored returning rows, placed
                                        by the arrangement check
   Placement orientations               closed: the abstract states ``SYMMETRY X Y``
   Checks on a mirrored slice           not run: sign-off's DRC, LVS and antenna checks read the slice
                                        upright, and the reasons of the integration notes, section
                                        3.3, stand in
   Fold links                           timed on a modelled route of one length for the recommended
                                        arrangement; the turned arrangement, whose pairs lie 744 to
                                        1,984 um apart, was not timed
   Fold fault run                       its added delay lies 0.026 ns beyond the tightest window, so
                                        views with a wider window would need a larger figure
   Channels between rows                estimated with an even load, without the core ring, pads,
                                        repeaters and channel cells
   Neighbour skew at a fold             the chip is asked for 0.15 ns between slices one row pitch
                                        apart, as between abutted slices
   Row fed from its ends                estimated only (1.82% for a row of two), not analysed; the
                                        estimate for a row of eight was dropped with the row
   ===================================  ===============================================================

A run of the kit's DRC deck on the kit's standard cells and one of the
slice's SRAMs, placed in each of the four orientations, gave the same
results in each. It was made once outside the project to read the deck,
is not a check of the project and can't be repeated from the repository.

5. Release 1.4
==============

5.1 What changed
----------------

.. figure:: images/pea_slice_supply.png
   :width: 100%

   Release 1.4: supply pins at the north-west corner. TopMetal1 straps
   (blue) with the added TopMetal1 (red) and the 3 x 3 um pins (hatched)
   at the die edge, over the TopMetal2 straps (green), which end 4.80 um
   inside the west edge (``make layer-changes-row`` at that release).

Release 1.4 makes the slice arrayable as handed off. Its supply pins are
now on TopMetal1 at the north and south edges, where the chip's grid can
reach every slice of a row from outside the row: the ends of the
104 ``VDD`` and 104 ``VSS`` TopMetal1 straps, 3.00 by 3.00 um, 60.48 um
apart on each net (integration notes, section 3.2). The TopMetal2 straps
stay as wires and are no longer pins, and the abstract leaves TopMetal1
open around each pin. Up to release 1.3 the pins were the TopMetal2
straps, which no chip wire could reach under the abstract's obstruction.

The change is made on TopMetal1 alone, on the release 1.3 slice, by a stage
of its own (``eco/supply.tcl``, record of the release 1.4 supply pins). The
cells, every wire and via up to Metal5, the signal pins and the TopVia1 and
TopVia2 cuts are those of release 1.3, and the tile, the RTL, the patches
of release 1.3, the testbench and the flow of release 1.2 are unchanged.
Make still builds releases 1.2 and 1.3, which keep their configurations
and targets.

Two checks were added. The link check (Conchoid-PEA layout checks, section
3.8) times a row of three abutted slices on the committed views and gives
the window of neighbour clock skew in which every mesh and stream link
meets setup and hold, and the current density check (section 3.9) holds the
currents of sign-off's IR step to the process specification's limits. The
link check found that the views' clock-to-output arcs carry no derate, so
the integration notes, section 2.2, now ask the chip to derate the slice's
cell delays by 5%. Releases 1.0 to 1.3 said the opposite.

5.2 Runs
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder in a
fresh clone of commit ``9c68f91`` in 68 min 10 s. It rebuilt release 1.2
and the change of release 1.3, whose slice GDS had the release 1.3 sum
(``0246e862``), made the supply pins (stage run E4), and signed off the
tile (run F31) and the release 1.4 slice (run F32) with SIGNOFF PASS. Every
own check on the release 1.4 slice passed but the listed slice views row,
and the target ended with exit status 0. CI (``.ci/run`` in a fresh clone
with an empty HOME) passed at ``9c68f91`` in 21 min 27 s, with the supply
stage, its frozen and base-layer checks, the link check and its fault run
among its steps. The release runs F33 and F34 then ran ``signoff run --release`` on the
same build, brought to commit ``7d71dbd`` (the recorded figures), and gave
SIGNOFF PASS with the record compared. CI passed again at ``f804b17`` in 15
min 57 s.

.. table:: Sign-off runs of release 1.4

   ===  ==============  =====================  ============================================  =======
   Run  Level           Bars                   Verdict                                       Commit
   ===  ==============  =====================  ============================================  =======
   F31  tile            sign-off, recorded     SIGNOFF PASS, 29 checks, figures recorded     9c68f91
   F32  slice           sign-off, recorded     SIGNOFF PASS, 32 checks, figures recorded     9c68f91
   F33  tile            release                SIGNOFF PASS, 30 checks, record compared      7d71dbd
   F34  slice           release                SIGNOFF PASS, 33 checks, record compared      7d71dbd
   ===  ==============  =====================  ============================================  =======

The release 1.4 slice's configuration (``signoff/pea_slice_row.toml``)
includes the locked slice limits and has a [frozen] table that starts from
the release 1.3 DEF and keeps the base layers, pins, pin order, outline and
Metal1 to Metal5 with Via1 to Via4. Its frozen check passed with 0 cells
added, removed, moved or resized and 2 nets rerouted, which are ``VDD``
and ``VSS``. Its pin items compare the signal pins, which did not change.
The base-layer check found no difference under Metal1 against release 1.2.

5.3 Figures before and after
----------------------------

Release 1.3's figures come from runs F27 and F28 and the own checks of
their build, release 1.4's from runs F31 and F32 and the own checks of
theirs.

.. table:: Release 1.3 against release 1.4

   =============================================  ====================  ====================  =================
   Figure (limit)                                 1.3                   1.4                   Run or check
   =============================================  ====================  ====================  =================
   Supply pins                                    18 a net, TopMetal2   208 a net, TopMetal1  pin order
                                                  straps, unreachable   at N and S edges
   Setup at slow, slice (>= 0)                    +0.504 ns             +0.504 ns             F28, F32
   Hold, slice (>= 0)                             +0.064 ns             +0.064 ns             F28, F32
   Setup and hold, tile                           +1.717, +0.101 ns     +1.717, +0.101 ns     F27, F31
   Cells added, removed, moved, resized (0)       --                    0, 0, 0, 0            F32 frozen
   Nets rerouted (the supply nets)                --                    2                     F32 frozen
   Differences under Metal1 (0)                   0                     0                     base-layer check
   Sign-off IR drop, VDD and VSS (1.5%)           0.028%, 0.032%        0.038%, 0.038%        F28, F32
   Own IR drop, slice VDD and VSS (1.5%)          0.18%, 0.22%          0.19%, 0.23%          IR check
   Own IR drop, tile VDD and VSS (1.5%)           0.15%, 0.18%          0.15%, 0.18%          IR check
   Supply current a pin, VDD and VSS              0.36 to 1.30 mA       0.05 to 0.18 mA       current check
   Peak current density against its limit         5.9% (Metal1)         6.0% (Metal1)         current check
   Neighbour skew window, every link              not timed             -0.510 to +0.494 ns   link check
   Worst link slack at 0.15 ns skew               not timed             +0.344 ns (hold,      link check
                                                                        fast)
   Views against the flat row                     not timed             within 9 ps           link check
   Slice insertion (5.1 ns)                       3.618 ns              3.619 ns              clock tree check
   Skew (0.8 ns)                                  0.500 ns              0.500 ns              clock tree check
   Idle, top's own cells (15%; check 13.5%)       1.581 mW, 13.17%      1.581 mW, 13.17%      power check
   Free spare cells, slice top (1%)               1,059, 5.97%          1,059, 5.97%          spare check
   add16, start to done (70 cycles)               66 cycles             66 cycles             F28, F32
   =============================================  ====================  ====================  =================

5.4 Hand-off files
------------------

The tile's files, the slice's netlist and the slice's constraints keep
the sums of release 1.3, and the tile's those of release 1.2. The slice's
layout, parasitics, abstract, pin order and Liberty views change, and the
committed slice views were renewed from the release 1.4 layout. The
parasitics change because the new TopMetal1 beside the north pins adds up
to 0.71 fF to 107 signal nets. The sums of the build of runs F31 and F32
are given below.

.. table:: Hand-off files of release 1.4

   ======================================  ================================================================  ===========
   File                                    sha256                                                            Against 1.3
   ======================================  ================================================================  ===========
   ``pea_tile/*`` (12 files)               as in releases 1.2 and 1.3                                        kept
   ``pea_slice/pea_slice.gds``             a40248b4d4761739b69b3306c3749dd3cc682ba7998e298ef4edaa0fb56ddea7  changed
   ``pea_slice/pea_slice.v``               6d521f45b9e887f95c1429d97852f589a3cf6dd0df745c8051f70e5028a0d464  kept
   ``pea_slice/pea_slice_slow.spef``       28439b5d93cfa860812c707009eb23cb1c78d1f07003ef7ec63a82a896aa1a2b  changed
   ``pea_slice/pea_slice_typ.spef``        3c5cdb8fd5af7205f6246dbb1442bf1f9bb0b13ad0f3b5b90974c4eaf8cf2d94  changed
   ``pea_slice/pea_slice_fast.spef``       1435c49ac6889fe4bb26800d6d155fca158a93e881ead0622b1ece4d4f1b736f  changed
   ``pea_slice/pea_slice_func.sdc``        cc866911de167d930b61c1501161676d2074a583f9c66f85a4c34927ed4216e7  kept
   ``pea_slice/pea_slice_scan_shift.sdc``  cfdfff5ecf8f1130bc586f8a471072d8b9dcc7a6ca3fb3b3397a477d58ea6426  kept
   ``pea_slice/pea_slice.lef``             07f3597978bc6ebe8421d9908c6942e237ec7a8aaf2694bda92ff75b0d78582e  changed
   ``pea_slice/pea_slice_slow.lib``        52901872137568cd4dca0bd05385e01e5646c9aba4a4c95826bcd6e358613228  changed
   ``pea_slice/pea_slice_typ.lib``         66ad21e87fd427c9475ae9cb653561f4cfd10ca725ec5c2cc41482167ba576a1  changed
   ``pea_slice/pea_slice_fast.lib``        3361809562bab1282336af68d6c711a3205be9531a2406abaca392112f987d61  changed
   ``pea_slice/pea_slice_pins.txt``        100a5195a820ed60e764d3f00d4a5b239e016037ba19f5072cb81db4fd322773  changed
   ======================================  ================================================================  ===========

5.5 Open items and weaknesses
-----------------------------

Those of release 1.3 (section 6.5) stand, with these changes:

.. table:: Open items and weaknesses of release 1.4

   ===================================  ===============================================================
   Item                                 Reason
   ===================================  ===============================================================
   Supply pins in a row                 closed: pins at the north and south edges, with the abstract
                                        open around them
   Links between abutted slices         closed: timed by the link check, window -0.510 to +0.494 ns
                                        against the 0.15 ns that the chip's tree is asked to hold
   Derate of the views                  the views' clock-to-output arcs carry no derate, so the chip
                                        must derate the slice's cell delays by 5%; the views were not
                                        changed
   Clock edge at the slice pins         the link check drives ``clk`` with an ideal edge, so the
                                        chip tree's transition is not timed
   Current limits at 125 C              the process specification gives them at 105 C only, and the
                                        check holds the slice to those figures
   Partial feed                         the drop was found with every pin fed; a chip that joins
                                        only some pins was not analysed
   Row fed from its ends                estimated only (29% at the middle), not analysed
   ===================================  ===============================================================


6. Release 1.3
==============

6.1 What changed
----------------

.. figure:: images/pea_slice_change.png
   :width: 100%

   Release 1.3: the wires that the metal-only change added or moved, over
   the cell outlines of the sequencer band.

Release 1.3 stops the sequencer on an illegal operation. An instruction
whose ``op`` is 11 to 15, which release 1.2 ran as NOP, is never issued:
its element part, PE-memory read and write, address-register increments,
stack operation and SR length are dropped, and the sequencer stops as on an
error stop, with STOP_PC at the word. STATUS gains bit 5, ILLEGAL, which is
set with ERROR and cause 0 and cleared by ``start``. An illegal word that
also collides on the port or breaks the H order is reported as illegal
(Conchoid-PEA slice datasheet, sections 4.2 and 4.4, and interface document,
sections 2 and 5). ID still reads 0x5045_4131.

The datasheet (section 5) now gives ``done`` of every error stop: cycle
max(d + 2, L + 11) for a stop decoded in cycle d whose run last issued a
word in cycle L, which is t + 6 for a stop at ENTRY. Release 1.2 behaves the
same for its error stops, which its testbench reached only after an issued
NOP. The model of release 1.3 follows the rule.

The change is made in metal only on the release 1.2 slice, whose base layers
are treated as made (integration notes, section 8.3). The released RTL,
testbench, model, cases and flow scripts are unchanged, and make still
rebuilds release 1.2. The change lives in ``eco/``: patches of the
sequencer, the model, the cases and the testbench, which make applies to a
copy, and a scripted stage (``eco/metal.tcl``) that rewires 13 spare cells
of release 1.2 on its routed database. No cell is added, moved, resized or
removed. The tile does not change. The stage, the spares, the nets and
layers changed and the timing of the new paths are in the record of the
release 1.3 metal-only change.

The testbench of release 1.3 adds the run ``illegal`` (verification
document, section 4.4), and the step of the APB run that ran codes 11 to 15
as NOP now expects each to stop. The scan and gating checks count a spare
that drives a load as the level's own, and the spare check tells used
spares from free ones. The top's idle rise of 0.061 mW from release 1.1 to
1.2 was broken down (runs B3 and B4): it is the free clock trees, whose
``clk`` tree has 39 more buffers on the release 1.2 placement. Spare, tie
and hold cells add under 0.001 mW.

6.2 Runs
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder in a
fresh clone of commit ``fe5175a`` in 58 min 37 s. It rebuilt release 1.2,
whose slice GDS had the release 1.2 sum, applied the change, and signed off
the tile (run F27) and the changed slice (run F28) with SIGNOFF PASS. Every
own check on the changed slice passed but the listed slice views row, and
the target ended with exit status 0. CI (``.ci/run`` in a fresh clone with
an empty HOME) passed at ``fe5175a`` in 17 min 29 s, with the stage, its
base-layer check and the function checks of the change's configuration
among its steps. The release runs F29 and F30 then ran ``signoff run
--release`` on the same build, brought to commit ``2dcf9e9`` (the illegal
case with its H reload and release steps, and the recorded figures), where
the stage gave the same GDS, and CI passed again at ``2dcf9e9`` in 18 min
25 s.

.. table:: Sign-off runs of release 1.3

   ===  ==============  =====================  ============================================  =======
   Run  Level           Bars                   Verdict                                       Commit
   ===  ==============  =====================  ============================================  =======
   F27  tile            sign-off, recorded     SIGNOFF PASS, 29 checks, figures recorded     fe5175a
   F28  changed slice   sign-off, recorded     SIGNOFF PASS, 32 checks, figures recorded     fe5175a
   F29  tile            release                SIGNOFF PASS, 30 checks, record compared      2dcf9e9
   F30  changed slice   release                SIGNOFF PASS, 33 checks, record compared      2dcf9e9
   ===  ==============  =====================  ============================================  =======

The changed slice's configuration (``signoff/pea_slice_eco.toml``) includes
the locked slice limits, runs the bench on the patched copy and the
equivalence and RTL checks against the patched RTL, and has a [frozen]
table that starts from the release 1.2 slice's DEF and keeps the base
layers, pins, pin order, outline and TopMetal1 and TopMetal2. Its frozen
check passed with 0 cells added, removed, moved or resized and 49 nets
rerouted. The base-layer check found no difference under Metal1 against
release 1.2. Metal2 to Metal5 and the Via1 to Via4 cells changed.

6.3 Figures before and after
----------------------------

Release 1.2's figures come from runs F21 and F22 and the own checks of their
build, release 1.3's from runs F27 and F28 and the own checks of theirs.

.. table:: Release 1.2 against release 1.3

   =============================================  ====================  ====================  =================
   Figure (limit)                                 1.2                   1.3                   Run or check
   =============================================  ====================  ====================  =================
   Setup at slow, slice (>= 0)                    +0.504 ns             +0.504 ns             F22, F28
   Hold, slice (>= 0)                             +0.064 ns             +0.064 ns             F22, F28
   Setup and hold, tile                           +1.717, +0.101 ns     +1.717, +0.101 ns     F21, F27
   Worst path through the rule checks, slow       +1.469 ns             +0.597 ns             flow timing
   Cells added, removed, moved, resized (0)       --                    0, 0, 0, 0            F28 frozen
   Nets rerouted                                  --                    49                    F28 frozen
   Differences under Metal1 (0)                   --                    0                     base-layer check
   Slice insertion (5.1 ns)                       3.617 ns              3.618 ns              clock tree check
   Skew (0.8 ns)                                  0.500 ns              0.500 ns              clock tree check
   Top registers from the tiles' mean (0.10 ns)   0.312 ns              0.313 ns              clock tree check
   SRAM clock advance (0.30 ns)                   0.126 ns              0.126 ns              clock tree check
   Free spare cells, slice top (1%)               1,072, 6.04%          1,059, 5.97%          spare check
   Largest distance to a free spare (300 um)      275 um                275 um                spare check
   Sequencer band spare density                   1.41 times            1.35 times            spare check
   Scan chains (800 flops)                        682                   682 (chain 35: 641)   scan shift check
   Flops behind gates, slice whole (95%)          99.81%                99.81%                gating check
   Top's own cells, idle (15%; check 13.5%)       1.581 mW, 13.17%      1.581 mW, 13.17%      power check
   Slice as a whole, idle and full load           1.608, 30.887 mW      1.608, 30.890 mW      power check
   Static IR drop, slice (1.5%)                   0.22%                 0.22%                 IR check
   Tile views against flat timing (100 ps)        worst 10 ps           worst 10 ps           view check
   add16, start to done (70 cycles)               66 cycles             66 cycles             F22, F28
   Streams (1000 a kcycle)                        1000, 1000            1000, 1000            F22, F28, power
   =============================================  ====================  ====================  =================

6.4 Hand-off files
------------------

The tile's files and the slice's constraints, abstract and pin order keep
the sums of release 1.2. The slice's layout, netlist, parasitics and
Liberty views change, and the committed slice views were renewed from the
changed layout (their arcs move by under 4 ps). The sums of the build of
runs F27 and F28 are given below.

.. table:: Hand-off files of release 1.3

   ========================================  ================================================================  ===========
   File                                      sha256                                                            Against 1.2
   ========================================  ================================================================  ===========
   ``pea_tile/*`` (12 files)                 as in release 1.2                                                 kept
   ``pea_slice/pea_slice.gds``               0246e862f5ac5631295da74f00153c26e018094425bd55c05a88403ec376ba2c  changed
   ``pea_slice/pea_slice.v``                 6d521f45b9e887f95c1429d97852f589a3cf6dd0df745c8051f70e5028a0d464  changed
   ``pea_slice/pea_slice_slow.spef``         57f1f840c55a4b7da6f7dc3188cad2e245212e14284ef27b9806dc50f805ccbf  changed
   ``pea_slice/pea_slice_typ.spef``          a49f06e3928a37a7438b03876646af9756e08546015ac4fb6b94ac079c5c66b6  changed
   ``pea_slice/pea_slice_fast.spef``         a47f75680bd4d76787d17b74159d2508891c12ac6e25ab115a8987ae2dc0b8dd  changed
   ``pea_slice/pea_slice_func.sdc``          cc866911de167d930b61c1501161676d2074a583f9c66f85a4c34927ed4216e7  kept
   ``pea_slice/pea_slice_scan_shift.sdc``    cfdfff5ecf8f1130bc586f8a471072d8b9dcc7a6ca3fb3b3397a477d58ea6426  kept
   ``pea_slice/pea_slice.lef``               bcd87e63ee57a1a45191f83cebe3e9cb9f5d07bca63f3e9db148e1ea009057c5  kept
   ``pea_slice/pea_slice_slow.lib``          cd0b19d0e2fbbd33a829d79eea93b1c9400562ddf141ca6b197f8dbbd65b90a1  changed
   ``pea_slice/pea_slice_typ.lib``           f528abab654dd6164eebabc9ba4dc0ba9ed76242de1b34d38da9719e1bfa8016  changed
   ``pea_slice/pea_slice_fast.lib``          73b67e897f48924b0063d77851ce24ce0bccad9aebaf817af72df7c86f93f92d  changed
   ``pea_slice/pea_slice_pins.txt``          fc887dd9e2dab3873b1ce91f01bdfd3e85c06f0633a686216687ef529641a483  kept
   ========================================  ================================================================  ===========

6.5 Open items and weaknesses
-----------------------------

Those of release 1.2 (section 7.5) stand, with these changes:

.. table:: Open items and weaknesses of release 1.3

   ===================================  ===============================================================
   Item                                 Reason
   ===================================  ===============================================================
   Idle power of the top's own cells    the rise over 1.1 is the free clock trees (runs B3 and B4);
                                        the change adds nothing measurable idle (run B5)
   Spares in use                        closed: the spare check lists used spares and holds the free
                                        ones to their tied state, count and reach; the procedure of
                                        section 8 of the integration notes has been carried out once,
                                        on the slice; a tile change has not been tried
   Paths through the rule checks        the OR of the change costs 0.87 ns on the paths from the
                                        instruction register through the rule checks; they keep
                                        +0.597 ns in the flow, and the slice's worst path is elsewhere
   Hand-made mutants of the new logic   13 of 13 caught by the illegal run after it gained an illegal
                                        H reload and release (verification document, section 9); an
                                        illegal reload is tried in RELEASED only, a release in
                                        EXCHANGED only
   Spare distances after a change       the reach rule holds the free spares; a change that takes the
                                        last spare of a kind near an edge can fail it
   ID register                          unchanged, so software can't tell 1.3 from 1.2 by ID
   ===================================  ===============================================================

7. Release 1.2
==============

7.1 What changed
----------------

Release 1.2 makes both levels ready for metal-only changes and brings back
the slice margins that release 1.1 lost. It changes no function: the RTL,
the testbench, its cases and the model are those of release 1.1, and the
testbench is held as released in 1.0.

Each level carries spare cell modules in its base layers, placed and fixed
at the floorplan: 16 cells of one mix (two inverters, a buffer, two NAND2,
two NOR2, AND2, OR2, XOR2, a 2:1 mux, AOI21, OAI21, AOI22, the levels' scan
flop with reset and their clock gate) and five tie cells that hold every
input and both clocks low. Outputs are open, the cells are FIRM and
dont_touch, and the spare flops stay off the scan chains. The tile holds 18
modules on a 6 x 3 lattice and the slice top 67, with 2.5 times the density
of the rest around the sequencer (Conchoid-PEA slice datasheet, section
11.2). A spare report (``make check-spares``) and a base-layer check
(``make check-base-layers``) were added, and the integration notes give the
procedure of a metal-only change (section 8).

The slice's global route overflowed under the store's west corner, where the
store's data run from along its whole width to the sequencer. The slice now
has 22 rows of logic under the store (18 before) and two sites of padding on
the sequencer's and store's cells, which takes the overflow from 100 tracks
to 2. The slice is 15.12 um taller, 6313.44 x 1103.76 um. The channels
between the tiles keep their 4 um rows except under each channel's spare
module (record of the release 1.2 layout runs).

The clock tree of this floorplan puts the store SRAM's clock pin on the same
branch as its instruction register's gate, 0.18 ns ahead of the register at
slow, where release 1.1 clocked it 0.47 ns after the register. The store's
read path has +0.560 ns in the flow (+0.120 ns in release 1.1). The flow
can move an SRAM clock pin up its own branch after the tree when it lags
its capture registers, within the clock check's SRAM advance limit; in the
release layout no pin needed it. The slice's route stage no longer repairs
hold on the global route's estimate, and the ECO stage repairs it on
extracted wires. The top's hold delay cells fell from 2,496 to 1,947, 98%
of them on SRAM inputs, where the SRAM's own hold time of 0.39 ns at the
fast corner needs them (runs H1 and H2).

7.2 Runs
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder in a
fresh clone of commit ``e64c140`` in 64 min 3 s. Runs F21 and F22 gave
SIGNOFF PASS at both levels, and every own check passed but two: the
listed slice views row, and the power check, which counted the spare
cells' open outputs as drivers without parasitics. The power check was
mended (commits ``8b09a35`` and ``ba5299f``) and passed on the same build.
The release runs F23 and F24 then ran ``signoff run --release`` on that
build with the recorded figures committed, and runs F25 and F26 are a plain
``make signoff`` from another empty build folder at commit ``2504355``,
which ended with exit status 0, every own check passing but the listed
row, and hand-off files equal to those below (record of runs F21 to F26). CI (``.ci/run`` in a fresh clone with an
empty HOME) passed at commit ``a286cdc`` in 17 min 45 s, with the spare
check among its steps.

.. table:: Sign-off runs of release 1.2

   ===  =====  =====================  ============================================  =======
   Run  Level  Bars                   Verdict                                       Commit
   ===  =====  =====================  ============================================  =======
   F21  tile   sign-off, recorded     SIGNOFF PASS, 29 checks, figures recorded     e64c140
   F22  slice  sign-off, recorded     SIGNOFF PASS, 31 checks, figures recorded     e64c140
   F23  tile   release                SIGNOFF PASS, 30 checks, record compared      2504355
   F24  slice  release                SIGNOFF PASS, 32 checks, record compared      2504355
   F25  tile   sign-off               SIGNOFF PASS, 30 checks, record compared      2504355
   F26  slice  sign-off               SIGNOFF PASS, 32 checks, record compared      2504355
   ===  =====  =====================  ============================================  =======

7.3 Figures before and after
----------------------------

Release 1.1's figures come from runs F17 and F18 and the own checks of
their build, release 1.2's from runs F21 and F22 and the own checks of
theirs. The store's paths are the flow's timing of the final stage at the
slow corner (setup) and the fast corner (hold).

.. table:: Release 1.1 against release 1.2

   =============================================  ====================  ====================  =================
   Figure (limit)                                 1.1                   1.2                   Run or check
   =============================================  ====================  ====================  =================
   Setup at slow, slice (>= 0; goal +0.240)       +0.095 ns             +0.504 ns             F18, F22
   Hold, slice (>= 0)                             +0.072 ns             +0.064 ns             F18, F22
   Setup and hold, tile                           +1.774, +0.107 ns     +1.717, +0.101 ns     F17, F21
   Store read into the instruction register       +0.120 ns             +0.560 ns             flow timing
   Store write data, mask, address, control       +5.73, +4.20, +5.38,  +6.16, +4.91, +5.46,  flow timing
   setup                                          +3.10 ns              +2.94 ns
   Hold into the store                            +0.170 ns             +0.107 ns             flow timing
   Store clock pin against its register, slow     0.47 ns after         0.18 ns ahead         flow timing
   Global route overflow, slice (6; goal 0)       100                   2                     layout S8, S28
   Hold delay cells of the slice top              2,496                 1,947                 runs H1, H2
   Tile insertion, each instance (2.7 ns)         1.537 to 1.543 ns     1.535 to 1.538 ns     clock tree check
   Tile clock pin spread (0.15 ns)                0.098 ns              0.130 ns              clock tree check
   Slice insertion (5.1 ns)                       4.365 ns              3.617 ns              clock tree check
   Skew (0.8 ns)                                  0.612 ns              0.500 ns              clock tree check
   SRAM clock advance (0.30 ns)                   0.139 ns              0.126 ns              clock tree check
   Top registers from the tiles' mean (0.10 ns)   0.460 ns              0.312 ns              clock tree check
   Spare cells, tile (1%)                         none                  288, 1.23%            spare check
   Spare cells, slice top (1%)                    none                  1,072, 6.04%          spare check
   Largest distance to a spare kind (300 um)      none                  215 um, 275 um        spare check
   Flops behind gates (95%; 99%)                  99.81%                99.81%                gating check
   Scan chains (800 flops)                        682                   682                   scan shift check
   Slice die area (7 mm2)                         6.873 mm2             6.969 mm2             F18, F22
   Tile die area (800,000 um2)                    795,060 um2           795,060 um2           F17, F21
   Tile utilization (about 68%)                   67.7%                 68.4%                 layout T4, T5
   Top's own cells, idle (15%; check 13.5%)       1.520 mW, 12.55%      1.581 mW, 13.17%      power check
   Slice as a whole, idle (below 2.383 mW)        1.547 mW, 4.99%       1.608 mW, 5.21%       power check
   Slice as a whole, full load                    30.983 mW             30.887 mW             power check
   Static IR drop, tile and slice (1.5% each)     0.19%, 0.32%          0.18%, 0.22%          IR check
   Tile views against flat timing (100 ps)        worst 9 ps            worst 10 ps           view check
   add16, start to done (70 cycles)               66 cycles             66 cycles             F18, F22
   Streams (1000 a kcycle)                        1000, 1000            1000, 1000            F18, F22, power
   =============================================  ====================  ====================  =================

Every figure above meets its limit, and the goals of the release (slice
setup of at least +0.240 ns, global route overflow of at most 6 tracks) are
met. The top registers' distance from the tiles' mean is still over its
0.10 ns share, and the tile clock pin spread rose to 0.130 ns of its 0.15
ns. The top's own cells idle 0.061 mW higher than in release 1.1, within the
check's 13.5%.

The clock gating margins at slow, from the final stage's report, are given
below. The input corner-turn's unit gate lost 0.637 ns: its enable comes
from the shift-plane control in the north band and crosses to the west end
zone, and that path is 0.57 ns longer in the release 1.2 placement (4.08
against 3.51 ns), while the gate is still clocked 1.22 ns ahead of the
enable's register (1.26 ns in release 1.1).

.. table:: Clock gating margins at slow (ns)

   =================================  ======  ======
   Gate                               1.1     1.2
   =================================  ======  ======
   ``u_ctin.u_gate_unit``             2.819   2.182
   ``u_ctout.u_gate_unit``            2.653   2.854
   ``u_seq.u_gate_unit``              3.478   4.177
   ``u_ctin.u_gate_accept``           0.221   0.968
   =================================  ======  ======

7.4 Hand-off files
------------------

Every layout, netlist, parasitics, abstract and Liberty file of both levels
changes in this release. The four constraint files and the tile's pin order
keep the sums of release 1.1, since neither the constraints nor the tile's
outline and pins changed. The slice's pin order changes with its height.
The sums of the build of runs F21 to F24 are given below.

.. table:: Hand-off files of release 1.2

   ========================================  ================================================================
   File                                      sha256
   ========================================  ================================================================
   ``pea_tile/pea_tile.gds``                 363a2fb6c1bd0404d0ce3ec2762e80cae56e100be5659163562293f10123ad3e
   ``pea_tile/pea_tile.v``                   1b74e78a29b7ed2df4a4d00234828fa92d3d122b905d7a1fcebf09b8920d3f5b
   ``pea_tile/pea_tile_slow.spef``           c87c9c9c1c9dac9e8b8089cae39f93bf7482f8b28b8e7edf6b2174ccfa5db15d
   ``pea_tile/pea_tile_typ.spef``            65c2aa5d3088c8f0365f53a95d74b5357cda30b94a6446243024ff03999b63cb
   ``pea_tile/pea_tile_fast.spef``           1127cb0084c89764029fa9c924378cfba0dbdbbc0771f3d2d2e5f38998297d84
   ``pea_tile/pea_tile_func.sdc``            a237be1839ebdb8afa2d984c13b4be779cc618970e6ede144521f6d7df9ece55
   ``pea_tile/pea_tile_scan_shift.sdc``      b75b8850d909df854199adf8a92843ab84ca7900f283e9d884ecea37064605bc
   ``pea_tile/pea_tile.lef``                 98ff5ea40254af2d17c536701ccbc29efb0b405c3ab5872a02e35cd24cb1b71f
   ``pea_tile/pea_tile_slow.lib``            a0423611e73923790605b5a47e17353d758a227858d015eb787e330e10d8e6d7
   ``pea_tile/pea_tile_typ.lib``             a51122515cba6ba69b0925cbdefb70b7567f1385b514748aebea765bd0d4d89f
   ``pea_tile/pea_tile_fast.lib``            43f260382c45a3dc0285a390be1c7385c3993a1a227d241137c00d2d40a61e24
   ``pea_tile/pea_tile_pins.txt``            24fe1e362d1ccdbbc520157b2751c94df90652ec3446025f2b3b3e7518326c0b
   ``pea_slice/pea_slice.gds``               5c8a6f43a967719f6fea92e152dc482d23706d8dfc0b33f6abc6aba1d182b046
   ``pea_slice/pea_slice.v``                 b5c4b78788ebc2fa7875795cfac7304280cff4bc5133d901d13700c8e5ae627a
   ``pea_slice/pea_slice_slow.spef``         937d830d66ee1fd21f8ba026c1e0351ef8a3f22c4d7a310fcefa41fce25245bb
   ``pea_slice/pea_slice_typ.spef``          c1549133ddaf58baa466ffcb8fac4cae122800a7b1e3ed767f9d4bf6583c402f
   ``pea_slice/pea_slice_fast.spef``         6919a9670f0727ded370778412f91ab5b6ff167438d0307845ff8faa40469b64
   ``pea_slice/pea_slice_func.sdc``          cc866911de167d930b61c1501161676d2074a583f9c66f85a4c34927ed4216e7
   ``pea_slice/pea_slice_scan_shift.sdc``    cfdfff5ecf8f1130bc586f8a471072d8b9dcc7a6ca3fb3b3397a477d58ea6426
   ``pea_slice/pea_slice.lef``               bcd87e63ee57a1a45191f83cebe3e9cb9f5d07bca63f3e9db148e1ea009057c5
   ``pea_slice/pea_slice_slow.lib``          968333f5d3f41780343dc0a983f399093d71d8af02a28a2ff876c22c142e5b26
   ``pea_slice/pea_slice_typ.lib``           8757842182bf0e5cdad06344ae7185c27d6a5791e27dd3493da8e860e2f38ba4
   ``pea_slice/pea_slice_fast.lib``          0c728e53efce66f03a0a1d1dee1d6c899a8e1a1710dfdda9a7fea7db3d313b30
   ``pea_slice/pea_slice_pins.txt``          fc887dd9e2dab3873b1ce91f01bdfd3e85c06f0633a686216687ef529641a483
   ========================================  ================================================================

7.5 Open items and weaknesses
-----------------------------

Those of release 1.1 (section 8.5) stand, with these changes:

.. table:: Open items and weaknesses of release 1.2

   ===================================  ===============================================================
   Item                                 Reason
   ===================================  ===============================================================
   Slice views against flat timing      listed in ``signoff/pending``: ``rst_n`` and ``presetn`` are
                                        1.28 and 1.20 ns slower in the slice's Liberty views than in
                                        flat timing at slow (3.25 and 1.73 ns in 1.1); 596 of 598 port
                                        paths agree within 12 ps
   Top registers against the tiles      up to 0.312 ns from the tiles' mean clock arrival (0.460 ns in
                                        1.1), over the 0.10 ns share of the skew budget; the total
                                        skew, 0.500 ns, meets 0.8 ns
   Idle power of the top's own cells    13.17% of their full load, within the check's 13.5% by 0.33
                                        points; the rise over 1.1 was not broken down
   Spares in use                        the spare check holds every spare to its tied state, so a
                                        metal-only change that uses spares will fail it until the
                                        check can tell used spares apart; no metal-only change has
                                        been made, so its procedure is untried
   Tile mix                             the tile's logic uses no 2:1 mux cell; its modules hold the
                                        slice's ``sg13g2_mux2_1`` so that both levels have one mix
   Spread                               distances are measured centre to centre, not along routes,
                                        and a macro between a cell and a spare is not counted
   SRAM clock move                      the move after the tree found no pin to move in the release
                                        layout; the store's lead over its register comes from the
                                        tree as built. A second move at global route crossed clock
                                        gates and was dropped (record of the release 1.2 layout)
   Hold delay cells                     1,914 of 1,947 sit on SRAM inputs, because of the SRAM's hold
                                        time of 0.39 ns at the fast corner; the SRAM advance limit
                                        leaves no clock fix for most of them (run H2)
   Global route overflow                2 tracks, not 0
   ===================================  ===============================================================

8. Release 1.1
==============

8.1 What changed
----------------

Release 1.1 brings down the idle power of the slice top. In release 1.0
the top's own cells idled at 2.357 mW, 19.27% of their 12.228 mW at full
load, while each tile stopped at its root gate. The breakdown of run B1
found 82% of that in the free ``clk`` tree, mostly in the branches to the
leaf gates of the two corner-turns and the sequencer. Each of these units
now has a unit gate (``u_gate_unit``) above the leaf gates whose enables
come from its own registers: 40 of 42 in the input corner-turn, 41 of 44
in the output corner-turn, 16 of 28 in the sequencer. A unit gate's enable
is the OR of the enables below it, so no leaf gate loses an edge and no
cycle is added (Conchoid-PEA slice datasheet, section 12, and interface
document, section 7). Leaf gates whose enables take a stream port or the
late decode of the instruction register stay on the free tree.

The tile is unchanged: its layout, netlist, parasitics and views have the
checksums of release 1.0. The testbench, its cases and the model are held
as released in 1.0. The power check now also judges the top's own cells,
at 13.5% of their full load, below the 14.19% to 15.54% that each unit gate
held open gives (run M4); the datasheet's target is 15%.

8.2 Runs
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder in a
fresh clone of commit ``e5474ee``: runs F17 and F18 and the own checks in
49 min 20 s, ending with the slice views row failing as listed. The release
runs F19 and F20 then ran ``signoff run --release`` on the same build, with
the recorded figures committed. At a release of over 10,000 cells the
sign-off command leaves the kit's extra DRC rules out, so runs F19 and F20
ran the main rules only; runs F17 and F18 ran the main and the extra rules
on the same layout and passed.

.. table:: Sign-off runs of release 1.1

   ===  =====  =====================  ============================================  =======
   Run  Level  Bars                   Verdict                                       Commit
   ===  =====  =====================  ============================================  =======
   F17  tile   sign-off, recorded     SIGNOFF PASS, 29 checks, figures recorded     e5474ee
   F18  slice  sign-off, recorded     SIGNOFF PASS, 31 checks, figures recorded     e5474ee
   F19  tile   release                SIGNOFF PASS, 30 checks, record compared      b31e766
   F20  slice  release                SIGNOFF PASS, 32 checks, record compared      b31e766
   ===  =====  =====================  ============================================  =======

8.3 Figures before and after
----------------------------

Release 1.0's figures come from runs F11 and F12 and the own checks of
their build; release 1.1's from runs F17 and F18 and the own checks of
theirs. Power is at the typical corner, flat on the final netlists with
their parasitics.

.. table:: Release 1.0 against release 1.1

   =============================================  ====================  ====================  =================
   Figure (limit)                                 1.0                   1.1                   Run or check
   =============================================  ====================  ====================  =================
   Top's own cells, idle (15%; check 13.5%)       2.357 mW, 19.27%      1.520 mW, 12.55%      power check
   Top's own cells, full load                     12.228 mW             12.118 mW             power check
   Slice as a whole, idle (below 2.383 mW)        2.383 mW, 7.66%       1.547 mW, 4.99%       power check
   Slice as a whole, full load (at most 31.72)    31.097 mW             30.983 mW             power check
   Setup at slow, slice (>= 0)                    +0.240 ns             +0.095 ns             F12, F18
   Hold, slice (>= 0)                             +0.063 ns             +0.072 ns             F12, F18
   Setup and hold, tile                           +1.774, +0.107 ns     +1.774, +0.107 ns     F11, F17
   Tile insertion, each instance (2.7 ns)         1.540 to 1.542 ns     1.537 to 1.543 ns     clock tree check
   Tile clock pin spread (0.15 ns)                0.045 ns              0.098 ns              clock tree check
   Slice insertion (5.1 ns)                       3.654 ns              4.365 ns              clock tree check
   Skew (0.8 ns)                                  0.401 ns              0.612 ns              clock tree check
   SRAM clock advance (0.30 ns)                   0.115 ns              0.139 ns              clock tree check
   Top registers from the tiles' mean (0.10 ns)   0.286 ns              0.460 ns              clock tree check
   Flops behind gates (95%; 99%)                  99.81%                99.81%                gating check
   Scan chains (800 flops)                        682                   682                   scan shift check
   Slice die area (7 mm2)                         6.873 mm2             6.873 mm2             F12, F18
   Tile die area (800,000 um2)                    795,060 um2           795,060 um2           F11, F17
   Static IR drop, tile and slice (1.5% each)     0.19%, 0.39%          0.19%, 0.32%          IR check
   Tile views against flat timing (100 ps)        worst 9 ps            worst 9 ps            view check
   add16, start to done (70 cycles)               66 cycles             66 cycles             F12, F18
   Streams (1000 a kcycle)                        1000, 1000            1000, 1000            F12, F18, power
   =============================================  ====================  ====================  =================

Every figure above meets its limit. The top registers' distance from the
tiles' mean was over its 0.10 ns share of the skew budget in release 1.0
and is further over it now; the total skew meets 0.8 ns (section 8.5).

8.4 Hand-off files
------------------

The tile's hand-off files and committed views have the checksums of
release 1.0 (section 10.4). The slice's committed views were renewed for
the unit gates; its pin order and constraints are unchanged. The slice's
other files are listed below with their sums, from the build of runs F17
to F20.

.. table:: Slice layout, netlist and parasitics of release 1.1

   ==================================  ================================================================
   File                                sha256
   ==================================  ================================================================
   ``pea_slice/pea_slice.gds``         dbe52e0400a377c96a0a5c915dbd9cec248366afb5fd51623d64ee1d8d80d933
   ``pea_slice/pea_slice.v``           f98fa598c0c8fe8d425b50cf5ad23d6a7537ebfccd4aca96859db327745333db
   ``pea_slice/pea_slice_slow.spef``   f1bdf14c1823b26775ee9d9fcfbf356414b93f925d071de3c2a291c32e83716b
   ``pea_slice/pea_slice_typ.spef``    79ac495597a3e874301e3e17843c9b7d1fe8bebd501a44948995f1893e7e4720
   ``pea_slice/pea_slice_fast.spef``   791aefd722a03ff2c72885d3388d07f6716220b904f2307b1c9466ff91aca4b3
   ==================================  ================================================================

8.5 Open items and weaknesses
-----------------------------

Those of release 1.0 (section 10.6) stand, with these changes:

.. table:: Open items and weaknesses of release 1.1

   ===================================  ===============================================================
   Item                                 Reason
   ===================================  ===============================================================
   Idle power of the top's own cells    12.55% of their full load, within the datasheet's 15% and the
                                        check's 13.5%. What remains is the free clock trunk across the
                                        die to the tile root gates, SRAMs, unit gates, 33 leaf gates
                                        and 36 ungated flops (record of runs B1 and B2, section 6)
   Top registers against the tiles      up to 0.460 ns from the tiles' mean clock arrival (0.286 ns in
                                        1.0), over the 0.10 ns share of the skew budget; the latest are
                                        the memory port registers behind the tile root gates. The total
                                        skew, 0.612 ns, meets 0.8 ns
   Global route of the slice            100 tracks of overflow in the north band (6 in 1.0); detailed
                                        routing and sign-off's DRC are clean
   Unit gates in the testbench          the bench is held as released in 1.0, so no test sees a unit
                                        gate held open; the idle power check does (run M4)
   Slice views against flat timing      listed in ``signoff/pending``: ``rst_n`` and ``presetn`` are
                                        3.25 and 1.73 ns slower in the slice's Liberty views than in
                                        flat timing at slow (2.30 and 1.35 ns in 1.0), because the views
                                        count the clock insertion, which release 1.1 lengthened; 596 of
                                        598 port paths agree within 6 ps
   ===================================  ===============================================================

9. Release 1.0.1
================

9.1 What changed
----------------

Release 1.0.1 mends the make targets that run the whole sign-off. A plain
``make signoff`` of release 1.0 built every level, the hand-off and the
project's own checks, but stopped at the listed failure of the slice views
against flat timing before either sign-off run had started, because the
Makefile's ``.SECONDARY:`` with no prerequisites made make run the
per-level pattern targets after the other steps. Runs F11 to F14 used
``make -k``, which hid it. ``make signoff``, ``make ci`` and
``make handoff`` now run their steps in the README's order, each in a make
call of its own, go on past a failed check, and end with a summary of every
step; they exit non-zero only for a failure that ``signoff/pending`` does
not list (record of runs F15 and F16).

No RTL, constraint, layout script or testbench changed. The README and
these notes now also name the tile's mutant survivor 19 (``~rst_n``
inverted in the enable of ``ctl_update`` in ``pea_tile``), which the
release runs F13 and F14 left and the verification document records as
equivalent in the slice.

9.2 Run
-------

``make signoff`` ran as the README writes it, from an empty build folder in
a fresh clone of commit ``38b9371``, in 53 min 34 s with exit status 0:

.. table:: Sign-off runs of release 1.0.1

   ===  =====  ========  ===============================================  =======
   Run  Level  Bars      Verdict                                          Commit
   ===  =====  ========  ===============================================  =======
   F15  tile   sign-off  SIGNOFF PASS, 30 checks, record compared         38b9371
   F16  slice  sign-off  SIGNOFF PASS, 32 checks, record compared         38b9371
   ===  =====  ========  ===============================================  =======

The summary listed nine steps passed and the slice views against flat
timing failed as listed in ``signoff/pending``. Every figure of the own
checks equals release 1.0 (section 10.3).

9.3 Hand-off files
------------------

Every hand-off file of the build of runs F15 and F16 has the checksum of
release 1.0 (section 10.4): the layouts, netlists and parasitics of both
levels, and the committed text views, which sign-off's ``rebuilt`` check
held equal to the build.

9.4 Open items and weaknesses
-----------------------------

Those of release 1.0 (section 10.6), with the tile's survivor 19 named
there. In run F16 the last step stopped at the slow corner of the slice
views check, so its typical and fast corners were not run; since commit
``c9958d3`` each step runs with ``make -k``.

10. Release 1.0
===============

10.1 Release
------------

Release 1.0 hands the slice (``pea_slice``) and its tile (``pea_tile``) to
chip integration as hard macros. The layouts were built from an empty build
folder at commit ``f67a7e6`` (layout runs T4 and S7) and signed off whole in
runs F11 and F12. The release runs F13 (tile) and F14 (slice) rebuilt them
from a second empty build folder at commit ``9ee9ae6`` and ran the sign-off
command with the release bars. Every hand-off file of that build has the
same checksum as the build of runs F11 and F12, so both sets of runs judge
one layout. The commits after ``9ee9ae6`` change documents, the run table
and the layout picture target only.

At a release of over 10,000 cells the sign-off command leaves the kit's
extra DRC rules out, so runs F13 and F14 ran the main rules only. Runs F11
and F12 ran the main and the extra rules on the same layout and passed.

10.2 Sign-off
-------------

The sign-off runs behind the release are listed below.

.. table:: Sign-off runs of release 1.0

   ===  =====  ==========  ================================================  =======
   Run  Level  Bars        Verdict                                           Commit
   ===  =====  ==========  ================================================  =======
   F11  tile   sign-off    SIGNOFF PASS, 29 checks, figures recorded         f67a7e6
   F12  slice  sign-off    SIGNOFF PASS, 31 checks, figures recorded         f67a7e6
   F13  tile   release     SIGNOFF PASS, 30 checks, record compared          9ee9ae6
   F14  slice  release     SIGNOFF PASS, 32 checks, record compared          9ee9ae6
   ===  =====  ==========  ================================================  =======

10.3 Figures
------------

The figures below come from the runs named. The own checks ran in the same
build as runs F11 and F12, through ``make signoff``.

.. table:: Targets and results

   ===============================================  ==========================  ==========================================
   Target                                           Result                      Run
   ===============================================  ==========================  ==========================================
   Setup at the slow corner, 8 ns                   tile +1.774, slice +0.240   F11, F12
   Hold, every corner                               tile +0.107, slice +0.063   F11, F12
   Masked 16-bit add, at most 70 cycles             66 cycles                   bench run ``add16`` in F12 and F14
   Streams, at least 1000 samples a kcycle          1000 in, 1000 out           bench run ``workload``, power check
   Tile insertion, at most 2.7 ns, each instance    1.540 to 1.542 ns (slow)    clock tree check
   Slice insertion, at most 5.1 ns                  3.654 ns (slow)             clock tree check
   Skew across the slice, at most 0.8 ns            0.401 ns (slow)             clock tree check
   Tile views against flat timing, 100 ps           worst 9 ps, 0 of 4,424      view check at slow, typical and fast
   Matched east and west pin offsets                0 um apart                  pin check
   Idle standard-cell power, at most 15%            7.66%                       power check, final netlists
   Flops behind clock gates, at least 95%           99.81%                      gating check
   Static IR drop, 1.5% a level                     tile 0.19%, slice 0.39%     IR check
   Slice die area, at most 7 mm2                    6.873 mm2                   F12
   Tile die area, at most 800,000 um2               795,060 um2                 F11
   Scan chains, at most 800 flops                   682                         scan shift check
   ===============================================  ==========================  ==========================================

10.4 Hand-off files
-------------------

``make handoff`` writes the files of each level into ``build/handoff`` with
a list of sha256 sums. The text views (abstract LEF, Liberty at slow,
typical and fast, pin order) are committed in ``views/`` and held equal to
a fresh build by sign-off's ``rebuilt`` check. The files that are not
committed are listed below with their sums, from the build of commit
``9ee9ae6``, which equals that of commit ``f67a7e6``.

.. table:: Layout, netlist and parasitics of release 1.0

   ==================================  ================================================================
   File                                sha256
   ==================================  ================================================================
   ``pea_tile/pea_tile.gds``           888d74788c53a8f0018ceb8e95ca1be675568303764441da36abb8c66171c6ac
   ``pea_tile/pea_tile.v``             ea858a9bb2de32f0da6515e205f919d974c89ba1d31030d818c09c886ad52e32
   ``pea_tile/pea_tile_slow.spef``     2ebf1b7e06edfc4e579c6a74e4f07a0a54b45580d1fa130815f2c35da42ca252
   ``pea_tile/pea_tile_typ.spef``      e9c6e8eb33b06660a0b93b3bcb97db400db2902df8dd58b8b147c01fb2acd76f
   ``pea_tile/pea_tile_fast.spef``     314166751a3dc68c709e88350ba086fd28a7619b1aeb5902d625e14c95f745dd
   ``pea_slice/pea_slice.gds``         df609d660efda9d49b2645d35aa5cbb833d9269b110dd71db8b8c6780ce609a5
   ``pea_slice/pea_slice.v``           0c8f5f4ed87f985fa9776635183cd8653d8de47649a30d93207259dae2f2ee0d
   ``pea_slice/pea_slice_slow.spef``   1e8a4239088a5bf67201ba3e89d61825f4bb948281bc884f6be944c5ef79e675
   ``pea_slice/pea_slice_typ.spef``    6e92953502a0a4e71224e8e8bd1f838cfe7581d7150d51e186f46584f363f696
   ``pea_slice/pea_slice_fast.spef``   675ecb32c98682d6ab7ed1656f590826b0d4fb970babb4c9de888f915435b8f3
   ==================================  ================================================================

Each level also hands over the constraints of both modes, copied from
``constraints/``. The SPEF of the slow and fast corners carries the
extracted capacitance times 1.12 and 0.88, as sign-off times those corners.

10.5 Closed
-----------

Both levels pass every check of the sign-off command: the testbench on RTL
and on the synthesized and final netlists, coverage, mutants, equivalence,
crossings, timing in both modes at three corners, clocks, electrical
limits, placement, routing, antennas, grid, power and IR drop, LVS, DRC, the
committed views against a fresh build, the level check and the goals. The
project's own checks pass on the same layouts: pin offsets, clock insertion,
skew and SRAM clock advance, flat timing and the tile views against it at
three corners, scan shift, clock gating, idle power and stream rate on the
final netlists, IR drop, the four-state reset check and the equivalence
proof.

10.6 Listed misses and known weaknesses
---------------------------------------

The items below are open or weak in release 1.0, each with its reason.

.. table:: Open items and weaknesses

   ===================================  ===============================================================
   Item                                 Reason
   ===================================  ===============================================================
   Slice views against flat timing      ``rst_n`` and ``presetn`` are up to 2.30 ns slower in the
                                        slice's Liberty views than in flat timing, because the SDC
                                        bounds them by ``set_max_delay -ignore_clock_latency``, which a
                                        Liberty view can't carry. The views are pessimistic there and
                                        596 of 598 port paths agree within 7 ps (listed in
                                        ``signoff/pending``)
   Idle power of the top's own cells    19.3% of their full load, mostly their clock tree, while the
                                        whole slice idles at 7.66%
   Top registers against the tiles      up to 0.29 ns from the tiles' mean clock arrival, over the
                                        0.10 ns share of the skew budget, within the 0.8 ns total
   Mutant survivors                     the root clock gate enable held on changes no port and fails
                                        the idle power check (run M2), and a column control register
                                        held on load is recorded as equivalent; at the tile, survivor
                                        19, ``~rst_n`` inverted in the enable of ``ctl_update`` (runs
                                        M1, F13 and F14), is recorded as equivalent in the slice
   Four-state reset check               the order with ``presetn`` released first is a listed miss,
                                        and reset edges are simulated at one clock phase only
   Corner parasitics                    the kit has one nominal rule set, so only capacitance is
                                        scaled between corners
   Abutted streams                      each slice's output stream meets its east neighbour's input
                                        stream at abutment, as the pin plan sets them
   Chip supply joint                    the way the chip grid joins the slice straps, which end
                                        4.80 um inside the die, is not fixed or analysed
   ===================================  ===============================================================
