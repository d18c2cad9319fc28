.. ===========================================================================
.. runs.rst
.. Table of layout and sign-off runs
.. ===========================================================================

=========
Run table
=========

1. Layout runs
==============

Each row is one run of the flow at full size, with the commit whose scripts
and RTL it used. Slack is at the slow corner for setup and the fast corner
for hold, with 5% OCV derates and 0.23 ns setup uncertainty. Overflow is the
global route's, and DRC is the router's count after detailed routing.

.. table:: Layout runs

   ===  =====  ======  ========  ========  =========  ========  ===  ===============  =======
   Run  Level  Stage   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Cell area (um2)  Commit
   ===  =====  ======  ========  ========  =========  ========  ===  ===============  =======
   T1   tile   route   +1.650    0         --         0         0    --               --
   T2   tile   eco     +1.887    0         +0.099     0         0    526,889          --
   T3   tile   eco     +1.701    0         +0.100     0         0    527,219          921149b
   S1   slice  place   --        --        --         3,691     --   --               --
   S2   slice  place   --        --        --         5         --   --               --
   S3   slice  eco     +0.435    0         +0.058     2         0    491,278          --
   S4   slice  eco     +0.436    0         +0.068     2         0    501,861          921149b
   S5   slice  eco     +0.348    0         +0.082     --        0    503,863          c6c25fe
   S6   slice  eco     +0.482    0         +0.071     --        0    --               eda2bbb
   T4   tile   eco     +1.628    0         +0.102     0         0    527,125          f67a7e6
   S7   slice  eco     +0.211    0         +0.065     0         0    508,721          f67a7e6
   S8   slice  eco     +0.120    0         +0.076     100       0    508,351          e5474ee
   T5   tile   eco     +1.585    0         +0.095     0         0    533,247          e64c140
   S28  slice  eco     +0.481    0         +0.065     2         0    514,038          e64c140
   E1   slice  metal   +0.481    0         +0.065     --        0    514,038          cb93f4c
   E2   slice  metal   +0.481    0         +0.065     --        0    514,038          7f6da77
   E3   slice  supply  +0.481    0         +0.065     --        --   514,038          1633c3b
   E4   slice  supply  +0.481    0         +0.065     --        --   514,038          9c68f91
   N13  slice  eco     +0.065    0         +0.095     --        0    --               c4078b0
   N14  slice  eco     +0.047    0         +0.077     15        0    517,665          9b02113
   N15  slice  eco     +0.127    0         +0.096     --        0    517,835          9b82e9e
   N16  slice  eco     +0.125    0         +0.081     3         0    517,552          f78cd8c
   CL2  slice  eco     +0.106    0         +0.079     --        0    514,716          --
   CL3  slice  eco     +0.060    0         +0.070     --        0    514,069          --
   N17  slice  eco     +0.060    0         +0.086     8         0    514,943          d479a1c
   D1   slice  dual    -0.196    --        --         --        --   --               --
   D2   slice  dual    -0.171    --        --         --        --   --               --
   D3   slice  dual    +0.054    0         +0.065     --        --   --               --
   D4   slice  dual    +0.073    0         +0.065     --        --   514,319          6b03c5d
   ===  =====  ======  ========  ========  =========  ========  ===  ===============  =======

T1 and T2 differ in the tile's allowance for the tree and repair (15% and
11%), S1 and S2 in the rows under the store, as recorded below. S5 widens
the staging gap and the macro halo after run F6, and S6 the PE SRAM gap
after run F8. T4 and S7 time the slow and fast corners with the nominal
capacitance scaled by 1.12 and 0.88, as sign-off does, in the tile views,
the route and the ECO, and were built from an empty build folder. They are
the final layouts of release 1.0: tile 1374.72 x 578.34 um at 67.7% utilization, slice
6313.44 x 1088.64 um (6.87 mm2). From T4 and S7 on, slack in this table is
the flow's with those scales. Runs without a commit ran on scripts that
were refined before the first commit of the flow.

S8 is the slice of release 1.1, with the unit gates of the corner-turns and
the sequencer; its global route left 100 tracks of overflow in the north
band, which detailed routing cleared (flow document, section 7.3).

T5 and S28 are the layouts of release 1.2, with spare cells in both levels
and 22 rows under the store. The slice runs S9 to S27 that led to them are
in the record of the release 1.2 layout runs.

E1 and E2 are the metal-only stage of release 1.3 on S28, with 12 and 13
spare cells. E1 broke the fanout limit of 8 on the STATUS read select in
sign-off's electrical check, and E2 gives bit 5 a copy of the select's NOR.
E2 is the changed slice of release 1.3.

E3 and E4 are the supply stage of release 1.4 on E2, which carries the
TopMetal1 straps to the north and south edges and makes their ends the
supply pins. E3's extensions of 3.15 um under 64 north ``VSS`` pins gave
the IR solver no node in those pins, and E4 makes every extension at least
10 um long. E4 is the slice of release 1.4.

N13 to N16 are slice layouts of release 2.0, from the merged RTL in one
flow; N16 is the released one. N15 clocks the PE SRAMs' read data
registers later and N16 also the registers that launch into SRAM inputs
(record of the release 2.0 slice layout runs). N15's overflow was not
kept, and N16's is the global route's final congestion total.

N17 is the slice layout of release 2.1, in which the clear pins behind the
reset synchronizer have nets of their own and an SRAM branch may take four
delay buffers. CL2 and CL3 came before it from scripts that were not
committed; CL2 failed sign-off's parasitics group on a net named like its
buffer and CL3 the clock check's SRAM advance (record of the release 2.1
runs).

D1 to D4 are the two-grade slice of release 1.6, a stage on E4 timed at
7.4 ns, so their slack is at 7.4 ns and D2's is that of its clock stage.
D1 ran on an earlier machine from a script that was not committed. D4 is
the two-grade slice.

2. Sign-off runs
================

The table lists the runs of the sign-off command that decided something.

.. table:: Sign-off runs

   ===  =====  =========================  =========================================  =======
   Run  Level  Checks                     Result                                     Commit
   ===  =====  =========================  =========================================  =======
   F1   slice  lock, design, bench        pass, 11 runs in 45 s                      68d7a57
   F2   slice  mutants                    pass, 6 survivors                          68d7a57
   F3   slice  coverage                   pass                                       68d7a57
   F4   tile   all                        fail: bench did not build, record missing  921149b
   F5   tile   bench, gatesim, power, ir  pass                                       921149b
   F6   slice  all                        fail: structure, equiv, rtl, drc, levels   ff05166
   F7   tile   all                        SIGNOFF PASS, 27 checks                    c6c25fe
   F8   slice  all                        fail: drc, coverage                        c6c25fe
   F9   slice  coverage, bench            pass                                       2b0ac75
   F10  slice  10 of 30, with --only      pass, partial, no record                   eda2bbb
   M1   both   mutants                    pass, 3 survivors at the slice, 1 at tile  7882211
   F11  tile   all, recorded              SIGNOFF PASS, 29 checks (layout T4)        f67a7e6
   F12  slice  all, recorded              SIGNOFF PASS, 31 checks (layout S7)        f67a7e6
   M2   slice  own idle power check       fails on the root gate mutant, as meant    75c741e
   M3   slice  bench, coverage, mutants   pass, 2 survivors                          b36e7a2
   F13  tile   all, release bars          SIGNOFF PASS, 30 checks (layout T4)        9ee9ae6
   F14  slice  all, release bars          SIGNOFF PASS, 32 checks (layout S7)        9ee9ae6
   F15  tile   all, in make signoff       SIGNOFF PASS, 30 checks (layout T4)        38b9371
   F16  slice  all, in make signoff       SIGNOFF PASS, 32 checks (layout S7)        38b9371
   B1   slice  own power breakdown        top idle 2.357 of 12.228 mW, tree 1.923    f67a7e6
   M4   slice  own idle power check       fails on each unit gate held open          7fcde33
   B2   slice  own power breakdown        top idle 1.520 of 12.118 mW, 12.55%        46cde77
   F17  tile   all, recorded              SIGNOFF PASS, 29 checks (layout T4)        e5474ee
   F18  slice  all, recorded              SIGNOFF PASS, 31 checks (layout S8)        e5474ee
   F19  tile   all, release bars          SIGNOFF PASS, 30 checks (layout T4)        b31e766
   F20  slice  all, release bars          SIGNOFF PASS, 32 checks (layout S8)        b31e766
   H1   slice  own hold cell breakdown    2,496 delay cells, 90.6% on SRAM inputs    f30feb6
   F21  tile   all, recorded              SIGNOFF PASS, 29 checks (layout T5)        e64c140
   F22  slice  all, recorded              SIGNOFF PASS, 31 checks (layout S28)       e64c140
   H2   slice  own hold cell breakdown    1,947 delay cells, 98.3% on SRAM inputs    e64c140
   F23  tile   all, release bars          SIGNOFF PASS, 30 checks (layout T5)        2504355
   F24  slice  all, release bars          SIGNOFF PASS, 32 checks (layout S28)       2504355
   F25  tile   all, in make signoff       SIGNOFF PASS, 30 checks (layout T5)        2504355
   F26  slice  all, in make signoff       SIGNOFF PASS, 32 checks (layout S28)       2504355
   B3   slice  own power breakdown        1.1 top idle 1.520 mW, clk tree 1.274      917e6c5
   B4   slice  own power breakdown        1.2 top idle 1.581 mW, clk tree 1.327      917e6c5
   B5   slice  own power breakdown        1.3 top idle 1.581 mW, 13.17%              369acd3
   M5   slice  mutants of the change      pass, 2 survivors of release 1.2           f3740d1
   F27  tile   all, recorded              SIGNOFF PASS, 29 checks (layout T5)        fe5175a
   F28  slice  all, recorded, changed     SIGNOFF PASS, 32 checks (layout E2)        fe5175a
   F29  tile   all, release bars          SIGNOFF PASS, 30 checks (layout T5)        2dcf9e9
   F30  slice  all, release, changed      SIGNOFF PASS, 33 checks (layout E2)        2dcf9e9
   C1   slice  own current density        1.3, 18 pins a net, worst 5.9% (Metal1)    670570e
   L1   row    own link check, views      window -0.510 to +0.494 ns                 c2bbe31
   L2   row    own link check, flat       views within 9 ps of the flat row          c2bbe31
   C2   slice  own current density        1.4 on E3, 64 VSS pins fed nothing         670570e
   F31  tile   all, recorded              SIGNOFF PASS, 29 checks (layout T5)        9c68f91
   F32  slice  all, recorded, pins        SIGNOFF PASS, 32 checks (layout E4)        9c68f91
   C3   slice  own current density        1.4 on F32, 208 pins a net, worst 6.0%     9c68f91
   F33  tile   all, release bars          SIGNOFF PASS, 30 checks (layout T5)        7d71dbd
   F34  slice  all, release, pins         SIGNOFF PASS, 33 checks (layout E4)        7d71dbd
   AR1  chip   own arrangement check      four rows of two, N FN N FN, 230.16 um     d6ea56e
   AR2  chip   own arrangement check      four rows of two, N S N S, 260.40 um       d6ea56e
   AR3  chip   own arrangement check      two rows of four, N FN, 860.16 um          d6ea56e
   FL1  fold   own fold check, views      most 3.100 ns at slow, route 1323.76 um    dca2ff0
   FL2  fold   own fold check, views      route of AR1, setup +1.706 ns at slow      c194271
   F35  tile   all, recorded              SIGNOFF PASS, 29 checks (layout T5)        c194271
   F36  slice  all, recorded, symmetry    SIGNOFF PASS, 32 checks (layout E4)        c194271
   F37  tile   all, release bars          SIGNOFF PASS, 30 checks (layout T5)        1c8fdd8
   F38  slice  all, release, symmetry     SIGNOFF PASS, 33 checks (layout E4)        1c8fdd8
   GT1  tile   timing at 7.4 ns           pass, setup +1.117 ns, hold +0.101 ns      6b03c5d
   GT2  slice  timing at 7.4 ns (E4)      fail, setup -0.096 ns, 108 endpoints       6b03c5d
   GP1  slice  own paths by class (E4)    PE SRAM reads -0.119, store -0.041 ns      6b03c5d
   R1   slice  bench at 7.4 ns            fail, reset run with 4 errors              abf789a
   R2   tile   bench at 7.4 ns            fail, reset run with 4 errors              abf789a
   R3   slice  bench at 7.4 ns, patched   pass, 16 of 16                             a66da69
   R4   tile   bench at 7.4 ns, patched   pass, 14 of 14                             a66da69
   R5   slice  bench at 8 ns              pass, 16 of 16                             a66da69
   R6   tile   bench at 8 ns              pass, 14 of 14                             a66da69
   GT3  slice  timing, frozen, 7.4 (D4)   pass, setup +0.049 ns, hold +0.064 ns      6b03c5d
   GT4  slice  timing at 8 ns (D4)        pass, setup +0.650 ns, hold +0.064 ns      6b03c5d
   CG1  slice  own clock check (E4)       gate sets kept, skew 0.500 ns              ad22027
   CG2  slice  own clock fault (E4)       fails on gate_sets, as meant               ad22027
   CG4  slice  own clock check (D4)       gate sets kept, advance 0.270 ns           842dc40
   CG5  slice  own clock fault (D4)       fails on gate_sets, as meant               842dc40
   H3   slice  own hold cells (E4)        1,947 delay cells                          ad22027
   H4   slice  own hold cells (D4)        1,947 delay cells, 27 hold buffers         842dc40
   G1   row    own timing, 8 ns (E4)      link window -0.510 to +0.494 ns            048accd
   G2   row    own timing, 7.4 ns (E4)    flat setup -0.119 ns, fold most -0.6 ns    048accd
   G3   row    own timing, 8 ns (D4)      flat setup +0.673 ns                       f78db25
   G4   row    own timing, 7.4 ns (D4)    flat setup +0.073 ns, links as G2          f78db25
   W1   slice  own power, 125 MHz (E4)    idle 5.21%, gated 99.81%                   a895122
   W2   slice  own power, 135 MHz (E4)    idle 5.18%, full load 33.387 mW            a895122
   W3   slice  own power, 125 MHz (D4)    idle 5.23%, full load 30.962 mW            a895122
   W4   slice  own power, 135 MHz (D4)    idle 5.21%, full load 33.465 mW            a895122
   C4   slice  own current, 135 MHz (E4)  worst 6.51% of its limit                   a895122
   C5   slice  own current, 125 MHz (D4)  worst 6.02% of its limit                   a895122
   C6   slice  own current, 135 MHz (D4)  worst 6.50%, faults fail as meant          a895122
   AR4  chip   own arrangement, 135 MHz   AR1 at 230.16 um fails, as meant           655ceff
   AR5  chip   own arrangement, 135 MHz   AR1 250.32, AR2 280.14, AR3 930.30 um      655ceff
   F39  tile   all, recorded, 125 MHz     SIGNOFF PASS, 29 checks (layout T5)        e3797ca
   F40  tile   all, recorded, 135 MHz     SIGNOFF PASS, 29 checks (layout T5)        e3797ca
   F41  slice  all, recorded, 125 MHz     SIGNOFF PASS, 32 checks (layout E4)        e3797ca
   F42  slice  all, recorded, 125 MHz     SIGNOFF PASS, 32 checks (layout D4)        e3797ca
   F43  slice  all, recorded, 135 MHz     SIGNOFF PASS, 32 checks (layout D4)        e3797ca
   F44  tile   all, release, 125 MHz      SIGNOFF PASS, 30 checks (layout T5)        e3797ca
   F45  tile   all, release, 135 MHz      SIGNOFF PASS, 30 checks (layout T5)        e3797ca
   F46  slice  all, release, 125 MHz      SIGNOFF PASS, 33 checks (layout E4)        e3797ca
   F47  slice  all, release, 125 MHz      SIGNOFF PASS, 33 checks (layout D4)        e3797ca
   F48  slice  all, release, 135 MHz      SIGNOFF PASS, 33 checks (layout D4)        e3797ca
   F49  tile   all, 125 MHz               SIGNOFF PASS, 30 checks (layout T5)        c4078b0
   F50  tile   all, 135 MHz               SIGNOFF PASS, 30 checks (layout T5)        c4078b0
   F51  slice  all, 125 MHz               fail: record only, 31 passed (layout N13)  c4078b0
   F52  slice  all, 135 MHz               fail: record only, 31 passed (layout N13)  c4078b0
   F53  tile   all, recorded, 125 MHz     SIGNOFF PASS, 29 checks (layout T5)        3ccecb2
   F54  tile   all, recorded, 135 MHz     SIGNOFF PASS, 29 checks (layout T5)        3ccecb2
   F55  slice  all, recorded, 125 MHz     fail: rebuilt only, 30 passed (N14)        3ccecb2
   F56  slice  all, recorded, 135 MHz     fail: rebuilt only, 30 passed (N14)        3ccecb2
   F57  slice  all, recorded, 125 MHz     SIGNOFF PASS, 31 checks (layout N14)        ae04a6f
   F58  slice  all, recorded, 135 MHz     SIGNOFF PASS, 31 checks (layout N14)        ae04a6f
   F59  tile   all, release, 125 MHz      SIGNOFF PASS, 30 checks (layout T5)        ae04a6f
   F60  tile   all, release, 135 MHz      SIGNOFF PASS, 30 checks (layout T5)        ae04a6f
   F61  slice  all, release, 125 MHz      SIGNOFF PASS, 32 checks (layout N14)        ae04a6f
   F62  slice  all, release, 135 MHz      SIGNOFF PASS, 32 checks (layout N14)        ae04a6f
   F63  tile   all, recorded, 125 MHz     SIGNOFF PASS, 29 checks (layout T5)        a47682e
   F64  tile   all, recorded, 135 MHz     SIGNOFF PASS, 29 checks (layout T5)        a47682e
   F65  slice  all, recorded, 125 MHz     SIGNOFF PASS, 31 checks (layout N16)        a47682e
   F66  slice  all, recorded, 135 MHz     SIGNOFF PASS, 31 checks (layout N16)        a47682e
   F67  tile   all, release, 125 MHz      SIGNOFF PASS, 30 checks (layout T5)        a47682e
   F68  tile   all, release, 135 MHz      SIGNOFF PASS, 30 checks (layout T5)        a47682e
   F69  slice  all, release, 125 MHz      SIGNOFF PASS, 32 checks (layout N16)        a47682e
   F70  slice  all, release, 135 MHz      SIGNOFF PASS, 32 checks (layout N16)        a47682e
   F71  tile   all, recorded, 125 MHz     SIGNOFF PASS, 29 checks (layout T5)        75acafe
   F72  tile   all, recorded, 135 MHz     SIGNOFF PASS, 29 checks (layout T5)        75acafe
   F73  slice  all, recorded, 125 MHz     SIGNOFF PASS, 31 checks (layout N16)       75acafe
   F74  slice  all, recorded, 135 MHz     SIGNOFF PASS, 31 checks (layout N16)       75acafe
   F75  tile   all, release, 125 MHz      SIGNOFF PASS, 30 checks (layout T5)        75acafe
   F76  tile   all, release, 135 MHz      SIGNOFF PASS, 30 checks (layout T5)        75acafe
   F77  slice  all, release, 125 MHz      SIGNOFF PASS, 32 checks (layout N16)       75acafe
   F78  slice  all, release, 135 MHz      SIGNOFF PASS, 32 checks (layout N16)       75acafe
   TC1  slice  timing at 7.4 ns (CL2)     fail: parasitics, a net named like a cell  --
   TC2  slice  timing at 7.4 ns (N17)     pass, setup +0.076 ns, hold +0.068 ns      d479a1c
   F79  tile   all, recorded, 125 MHz     SIGNOFF PASS, 29 checks (layout T5)        9fa7c3c
   F80  tile   all, recorded, 135 MHz     SIGNOFF PASS, 29 checks (layout T5)        9fa7c3c
   F81  slice  all, recorded, 125 MHz     SIGNOFF PASS, 31 checks (layout N17)       9fa7c3c
   F82  slice  all, recorded, 135 MHz     SIGNOFF PASS, 31 checks (layout N17)       9fa7c3c
   F83  tile   all, release, 125 MHz      SIGNOFF PASS, 30 checks (layout T5)        9fa7c3c
   F84  tile   all, release, 135 MHz      SIGNOFF PASS, 30 checks (layout T5)        9fa7c3c
   F85  slice  all, release, 125 MHz      SIGNOFF PASS, 32 checks (layout N17)       9fa7c3c
   F86  slice  all, release, 135 MHz      SIGNOFF PASS, 32 checks (layout N17)       9fa7c3c
   ===  =====  =========================  =========================================  =======

F41 and F46 are the release 1.5 slice (layout E4), F42, F43, F47 and F48
the two-grade slice (layout D4). F46 is the second release run of the
release 1.5 slice. The first failed its record item on the tile's power,
which it took from the tile's 135 MHz release run beside it (release
notes, release 1.6, runs). Runs GT1 to GT4 are ``--only`` runs with
folders of their own. CG3 (the
clock stage of the two-grade slice alone), R7 and R8 (the bench's fault
cases) and the figures of each run are in their records. W1 to C6 ran the
check scripts of commit ``a895122``, the 135 MHz runs with the power
simulation's window fix that commit ``81aacef`` later made, and C5 counted
the tile at its 135 MHz power (record of runs W1 to W4, section 7). F49 to
F52 ran on the working tree of the 2.0 flow before its sign-off record;
the slices failed only the record item, whose rows were still release
1.6's (record of runs N1 to N14, section 5). F53 to F56 are the sign-off
runs of ``make signoff`` from an empty build folder at ``3ccecb2``. F55
and F56 failed their ``rebuilt`` item on committed views of layout N13,
and F57 to F62 ran on the same build in a clone of ``ae04a6f`` with the
views renewed (release notes, release 2.0, runs). F61 and F62 ran beside
F57 and F58 and compared with the rows that F55 and F56 had recorded,
which F57 and F58 wrote again unchanged. F63 to F66 are the sign-off runs
of ``make signoff`` from an empty build folder at ``a47682e`` (layout N16),
and F67 to F70 the release runs on the same build; the slices' release
runs started once F65 and F66 had written their rows. F71 to F74 are the
sign-off runs of ``make signoff`` from an empty build folder at
``75acafe``, the same layout with the resolved constraint copies renewed,
and F75 to F78 its release runs, which ran beside F73 and F74 and compared
with the rows of F65 and F66. Before the record,
both slice configurations ran on N16 in the working build with SIGNOFF
PASS (32 checks each), and on N15 up to their DRC, which was stopped when
N16 replaced N15. TC1 and TC2 are ``--only`` runs of the timing groups at
7.4 ns on the working build of layouts CL2 and N17 (record of the release
2.1 runs). F79 to F82 are the sign-off runs of ``make signoff`` from an
empty build folder at ``9fa7c3c`` (layout N17), and F83 to F86 its release
runs on the same build. A record at ``61a5cb7`` was stopped during the
tiles' runs and gave no result.

3. Records
==========

The records of the runs that decided something sit beside this table:

* Runs S1 and S2: congestion under the store
* Runs T1 and T2: tile allowance
* Sign-off fixes of the layout (runs F4 and F5)
* Four-state reset check finds an unknown tlast
* Mutant survivors and the tests added for them (runs F2 and M1 to M4)
* Run F6: first whole sign-off run of the slice
* Runs F8 and F10: slice sign-off on layouts S5 and S6
* Runs F11 and F12: whole sign-off of both levels on layouts T4 and S7
* Runs F13 and F14: release runs of both levels
* Runs F15 and F16: make signoff in one plain run, release 1.0.1
* Runs B1 and B2: the slice top's power broken down, and the unit gates (B3 to B5 in the same record)
* Runs F17 to F20: whole sign-off and release runs of release 1.1
* Runs F21 to F26: sign-off and release runs of release 1.2
* Tile views against flat timing: one port reference
* Base layer check on the layouts of releases 1.1 and 1.2
* Runs H1 and H2: the slice top's hold delay cells
* Release 1.2 layout runs (T5, S9 to S28)
* Spare check with used spares
* Release 1.3 metal-only change (E1, E2, F27 to F30)
* Release 1.4 supply pins (E3, E4, F31 to F34)
* Link timing of abutted slices (L1, L2)
* Supply current density (C1 to C3)
* Arrangement of eight slices (AR1 to AR3)
* Fold link timing (FL1, FL2)
* Runs GT1, GT2 and GP1: release 1.5 at 7.4 ns
* Runs D1 to D4: the two-grade slice layout (GT3, GT4)
* Testbench at 7.4 ns, runs R1 to R8
* Runs CG1 to CG5: clock gate sets, skew budget shares and hold cells (H3, H4)
* Own timing checks at 125 and 135 MHz, runs G1 to G4
* Power, supply current and arrangement at 135 MHz, runs W1 to W4 (C4 to C6, AR4, AR5)
* Runs F39 to F48: sign-off of release 1.6
* Switch of the sources to release 2.0 (SW1, SW2) and rebuild of release 1.6 (RB1)
* Release 2.0 slice layout runs (N1 to N16, K1 to K10, A1 to A3, RC1 to RC5)
* Release 2.1: rst_n through the clear to the stream ports (CL1 to CL3, N17, TC1, TC2)
