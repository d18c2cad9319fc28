=========================================================================
Record of runs N1 to N16, K1 to K10, A1 to A3 and RC1 to RC5: slice 2.0
=========================================================================

1. Runs
=======

The slice of release 2.0 is laid out from the merged RTL in one flow, with
the supply pins in its power grid and the SRAM clock branches set at the
tree. Runs N1 to N16 built the slice from synthesis to GDS with successive
versions of ``flow/pea_slice/clock.tcl``, ``clock_pins.tcl`` and
``eco.tcl``. The flow of N13 was committed as ``c4078b0``, that of N14
after it, that of N15 as ``9b82e9e`` and that of N16, the released layout,
as ``f78cd8c``; the others were working states. Runs K1 to
K10 rebuilt the clock, route and ECO stages from N13's placement with one
setting changed (section 5). Each run took
one to three minutes on four threads. Every layout was judged by the clock
tree check at the slow corner and by a sign-off run of the slack check alone
at 7.4 ns (``signoff run signoff/pea_slice_135.toml --only slack`` with its
own ``--out``). The switch layout S0, release 1.2's flow on the merged RTL,
is the reference.

.. table:: Layouts and their clock and timing figures at slow

   =====  ==========================================  ==========  ==========  ===========  ==========  ==========
   Run    Change                                      SRAM adv.   Top regs.   Skew (ns)    Setup 7.4   Hold 7.4
                                                      (ns)        (ns)                     (ns)        (ns)
   =====  ==========================================  ==========  ==========  ===========  ==========  ==========
   S0     release 1.2's flow on the merged RTL        0.216       0.256       0.471        -0.183      +0.077
   N1     skew bound 0.10 ns, tile leaves sized,      --          --          --           -0.180      +0.088
          SRAM drivers of their own
   N3     store tap raised one net                    0.340 F     0.203       0.450        -0.051      +0.085
   N4     delay buffer ahead of a strong tile leaf,   0.666 F     0.147       0.813 F      -0.099      +0.079
          branch taps chosen by read slack
   N5     N4 with register leaves trimmed on          0.339 F     0.149       --           -0.165      +0.088
          extracted wires (attempt A2)
   N6     strong drivers only at the tree             0.286       0.158       0.444        -0.080      +0.052
   N8     taps on the capture registers' clock path   0.368 F     0.174       --           +0.134      +0.082
          with up to three delay buffers
   N9     capture taps for the store only             0.310 F     0.153       --           +0.072      +0.083
   N11    delay count trimmed on extracted wires      0.312 F     0.163       --           +0.036      +0.086
   N12    trim gains 5 ps, last round sizes only,     0.266       0.150       0.415        +0.046      +0.042
          aim 0.24 ns
   N13    capture taps for every branch               0.256       0.155       0.412        +0.073      +0.090
   N14    skew bound 0.15 ns, taps within 800 um of   0.296       0.154       0.415        +0.034      +0.060
          the SRAM clock pin
   N15    N14 with read data registers clocked        0.284       0.172       0.456        +0.074      +0.075
          later, tile pins aimed at one arrival
          (section 7)
   N16    N15 with the registers that launch into     0.283       0.217       0.500        +0.097      +0.078
          SRAM inputs clocked later (released;
          section 7)
   =====  ==========================================  ==========  ==========  ===========  ==========  ==========

An F marks a limit of the clock check that failed (SRAM advance 0.30 ns,
skew 0.8 ns), and -- a figure that was not measured. The top registers'
figure is their greatest distance from the tiles' mean flop arrival,
against the 0.10 ns share of the datasheet, which the check reports and
does not fail. Runs N2, N7 and N10 were judged on their own SRAM reports
alone: N2 raised three PE SRAM taps one net and put them 0.34 to 0.37 ns
ahead, N7 (the first with delay buffers) left two PE SRAMs 0.35 and 0.42 ns
ahead once extracted, and N10 left one 0.31 ns ahead at its largest
driver.

2. Causes and fixes
===================

The tree builder balances a tile on its view's insertion, that of the last
flop, so the tiles' mean lands about 0.07 ns before the top registers. N1
sized the tile leaf buffers down to delay them. That slowed the edge at the
tile pin, and the clock check's flat timing then found the tiles' own
insertion 0.07 ns longer than the flow's constant (3.744 against 3.672 ns of
tiles' mean in N3), which put the SRAMs 0.04 ns further ahead than aimed.
From N4 each tile keeps a ``sg13g2_buf_16`` leaf, and a delay buffer ahead
of it takes the shift; the flow's tiles' mean then came within 10 ps of the
check's.

The store's read into the instruction register failed at 7.4 ns in N1 to N6
(-0.051 to -0.180 ns, 6 to 59 endpoints) although the store lay 0.22 to
0.25 ns ahead of the tiles' mean. Its capture registers sit behind
``u_store.u_gate_ir``, whose branch leaves the tree at its second level, so
the launch and capture clocks share 0.68 ns of tree and the timer credits
only 0.065 ns of the derate back (N4, slack report at slow). From N8 a
branch may tap the clock path of its capture register through up to three
delay buffers; the store then taps the net that feeds ``u_gate_ir`` and its
reads passed. N8 gave every SRAM such taps and two PE SRAMs came out 0.13 ns
further ahead once extracted than estimated; N9 kept them for the store
alone, N11 and N12 let the extracted trim add or remove one delay buffer,
and N13 gave the capture taps to every branch again with the trim in place.
The PE SRAM reads of N13 then share their tile gate's branch down to the
memory port's read gate feeder, and the worst read, ``u_pemem1`` into
``u_memport0.east_rdata``, keeps +0.073 ns.

A weak branch driver on a long branch was 0.4 ns off its extracted arrival
in N4 (``u_pemem1``, 0.262 ns of advance estimated, 0.666 ns extracted), so
only ``sg13g2_buf_8`` and ``sg13g2_buf_16`` are tried at the tree. Sizing a
driver does not move its arrival in one direction: a larger driver loads
its tap net more and was found 30 ps later than a smaller one on a short
branch (N10, ``u_pemem3``).

3. Top registers against the tiles' mean
========================================

The datasheet gives the top registers 0.10 ns of the skew budget on the
tiles' mean. Three attempts were made.

.. table:: Attempts on the top registers' share, slow corner

   =======  ===================================================  ===========  ======================
   Attempt  Change                                               Share (ns)   Run
   =======  ===================================================  ===========  ======================
   --       release 1.2's flow, skew bound 0.20 ns               0.256        S0
   A1       skew bound 0.10 ns and the tiles' mean moved to      0.155        N13
            the middle of the top registers (0.154 ns with the
            bound of 0.15 ns in N14)
   A2       A1 with each register leaf more than 0.07 ns off     0.149        N5
            the tiles' mean sized up or given a delay buffer
   A3       A1 with the clock nets routed on Metal4 and Metal5   0.158        A3 on N13's placement
   =======  ===================================================  ===========  ======================

At the tree the top registers of A1 lie within 0.112 ns of each other on
placement estimates (3.583 to 3.695 ns), and a skew bound of 0.06 ns gave
the same tree as 0.10 ns. Once routed and extracted they spread over 0.30
ns (3.530 to 3.821 ns in N13, flow timing), and the tiles' mean in the middle leaves half
of that. The latest registers sit on the deepest gated branches (the
broadcast registers of tiles 2 and 3, the store and the memory port of
tile 0, up to 0.18 ns behind their median) whose leaves are already at the
largest size, and the earliest on branches of the input corner-turn. A2
brought the flow's spread to 0.21 ns but the check's figure to 0.149 ns only,
because the tiles' mean moved with the delayed leaves, and it added about
650 clock buffers; it was dropped. A3 changed nothing that counts. A run
with the tree's non-default rules on every level gave the same layout as
N13 (equal SPEF). What limits the share is the spread that routing adds to
the top's gated branches; the total skew of 0.412 ns meets its 0.8 ns
limit, and every SRAM and link window is met.

In N15 the share is 0.172 ns and in N16 0.217 ns. The latest top
registers of both are memory port 2's address and enable registers (3.329
to 3.346 ns against the tiles' mean of 3.174 ns in N15's check, up to
3.398 ns against 3.181 ns in N16's), on tile 2's gated branch, which no
delay buffer of section 7 drives; the delayed registers stay within 0.08
ns of the mean at the tree by construction. Runs RC2 to RC4, with the same
capture delays and the branches' window at 0.20 to 0.28 or 0.29 ns, gave
0.144 to 0.151 ns. The top registers of N16 span 3.019 to 3.399 ns in the
flow, and tiles 2 and 3 already take the largest tile delay buffer
(``sg13g2_buf_1``), so centring alone cannot bring the share under 0.19 ns
there. The share has not been made a limit of the flow; release 1.6 had
0.361 ns.

4. Hold delay cells
===================

Hold is repaired after the SRAM branches are set. The hold cell check of
N13 at the fast corner counts 1,394 delay cells (345.8 ns of delay) against
release 1.6's 1,947 (432.2 ns), of which 1,382 on SRAM inputs against
1,914, and 1,607 other cells named ``hold*`` (mostly ``sg13g2_buf_1``)
against 1,097. The SRAM inputs lose 532 delay cells, 28%, about what run
H1's bound of 23% of the SRAM input endpoints lets an advance within the
limit cover. The hold cells of both kinds together are 3,001 against 3,044.
N14 and N15, at the skew bound of 0.15 ns, had 2,096 and 2,110 delay
cells; N16 clocks the registers that launch into SRAM inputs later and
has 1,835 (section 7). The figures of the recorded layout are in the
release notes.

5. Idle power and the skew bound
================================

The preliminary sign-off runs of N13 at both grades passed every check but
the record, whose figures were release 1.6's. The power check of N13 then
failed: the top's own cells idled at 13.76% of their full load at 125 MHz
and 13.73% at 135 MHz, against the check's 13.5% (release 1.6: 13.17% and
13.13%). With N13's full load of 32.04 mW (release 1.6: 30.96 mW) the
arrangement check failed too: the rails of release 1.6's 230.16 um channels
need 232.94 um at 125 MHz, and 250.56 against 250.32 um at 135 MHz. The
power breakdown (``make power-breakdown``) put the cause on the clock trees:
the top's own cells drew 13.163 mW at full load and 1.811 mW idle against
release 1.6's 12.082 and 1.591 mW, with the free tree's branches to leaf
gates and ungated flops at 0.539 against 0.311 mW, and the gated trees
1.14 mW above release 1.6's. The tree builder pads branches to meet its
skew bound, and the bound of 0.10 ns that A1 set cost more than it gained.

.. table:: Clock, setup and power by skew bound, flow timing at 7.4 ns

   ====  =================================  =========  =========  ==========  ===========  ==================
   Run   Change on N13                      Top regs.  SRAM adv.  Setup 7.4   Idle, top    Full load, top
                                            (ns)       (ns)       (flow, ns)  cells        cells (mW)
   ====  =================================  =========  =========  ==========  ===========  ==================
   --    N13, bound 0.10 ns                 0.155      0.256      +0.065      13.76%       13.163
   K1    bound 0.12 ns                      0.135      0.269      +0.022      15.69%       13.280
   K2    bound 0.13 ns                      0.116      0.271      +0.076      13.78%       12.686
   K3    bound 0.15 ns                      0.171      0.287      -0.343      12.00%       12.493
   K4    bound 0.20 ns                      0.235      0.288      -0.202      12.47%       12.129
   K5    bound 0.15 ns, branch drivers of   0.169      0.402 F    -0.017      12.00%       12.486
         buf_4 and up on extracted wires
   K6    K5 at 0.10 ns                      0.156      0.270      +0.109      13.73%       13.198
   K7    bound 0.15 ns, eight trim rounds   0.163      0.360 F    -0.002      --           --
   K8    bound 0.15 ns, taps within 800 um  0.154      0.296      +0.047      12.18%       12.306
   K9    K8 with taps within 500 um         0.161      0.271      -0.063      --           --
   K10   K8 at 0.20 ns                      0.214      0.282      -0.022      --           --
   ====  =================================  =========  =========  ==========  ===========  ==================

The setup column is the flow's worst slack at slow after the ECO stage,
which may be the flow's own path from the free ``test_mode`` input, and an
F marks a failed limit of the clock check. The idle share moves with the
tree that each bound gives and not in one direction. At 0.15 ns (K3) the PE SRAM reads failed by 0.343 ns: the branch
of ``u_pemem6`` tapped a net near the top of tile 3's gated branch, and
its long wire came out 0.18 ns earlier once extracted than estimated, so the
trim gave it a ``sg13g2_buf_2`` whose 0.94 ns edge at the SRAM's clock pin
slowed the read. Holding the trim to strong drivers (K5) left that SRAM
0.40 ns ahead instead. K8 keeps every tap within 800 um of the SRAM's
clock pin, measured to the pin and not to the macro's corner; at 500 um
(K9) the branches lacked the reach for their read slack. K8 is N14, on
which N15 builds: its idle share is 12.18% at 125 MHz and 12.15% at 135 MHz
in the power breakdown, its worst read keeps +0.034 ns at 7.4 ns in
sign-off, short of release 1.6's +0.049 ns, and the top registers lie
0.154 ns from the tiles' mean. N13 at 0.10 ns kept +0.073 ns but fails the
power and arrangement checks, which bind a chip built for release 1.6.
N15 and N16 gain the setup slack at the capture side instead (section 7).

6. Paths by class and SRAM clock pins of N14 and N16
====================================================

The setup paths at 7.4 ns by class, on the flow's extraction at slow
(``make grade-paths`` with a margin of 10 ns), are given below for the
two-grade slice of release 1.6 (layout D4), for N14 and for N16, the
released layout.

.. table:: Worst setup slack by class at 7.4 ns, flow timing at slow (ns)

   ====================  ==================  ==========  ==========  ==========
   Class                 Endpoints           D4          N14         N16
   ====================  ==================  ==========  ==========  ==========
   PE SRAM reads         512                 +0.073      +0.047      +0.125
   Store read into ir    413, 423, 411       +0.097      +0.098      +0.187
   Staging SRAM reads    128                 +0.971      +0.818      +0.872
   SRAM inputs           1,398, 1,400        +3.511      +3.460      +2.396
   Tile ports            2,123, 2132, 2,125  +0.927      +0.461      +1.352
   The rest              8,391, 8372, 8,389  +0.365      +0.145      +0.450
   ====================  ==================  ==========  ==========  ==========

N16's SRAM inputs keep 1.06 ns less than N14's, because their launching
registers are clocked later (section 7), and still more than 2.3 ns. The
worst path in sign-off at 7.4 ns is a PE SRAM read in all three. Its terms
are given below (runs F43, F56 and F66, slow corner).

.. table:: Worst PE SRAM read at 7.4 ns, sign-off at slow (ns)

   ===========================================  ====================  ====================  ====================
   Term                                         F43 (D4)              F56 (N14)             F66 (N16)
   ===========================================  ====================  ====================  ====================
   Path                                         ``u_pemem5`` to       ``u_pemem0`` to       ``u_pemem7`` to
                                                ``east_rdata[63]``    ``west_rdata[3]``     ``east_rdata[63]``
   SRAM clock pin, late                         3.217                 3.094                 3.012
   SRAM clock to read data                      6.806                 6.809                 6.774
   Read data to the register                    0.128                 0.135                 0.135
   Register clock pin, early                    3.109                 3.006                 2.969
   Clock uncertainty                            -0.230                -0.230                -0.230
   Clock reconvergence pessimism removed        +0.231                +0.222                +0.205
   Register setup time                          -0.309                -0.327                -0.327
   Slack                                        +0.050                +0.034                +0.097
   ===========================================  ====================  ====================  ====================

The SRAM clock pins of N14 at slow are given below, from the clock tree
check and the ECO stage's ``sram_clock.rpt``. The tiles' mean flop arrival
is 3.174 ns in the check and 3.181 ns in the flow. Three pins lie beyond
the branches' aim of 0.28 ns, which the extracted trim did not pull back in
its last rounds, and within the check's 0.30 ns.

.. table:: SRAM clock pins of N14, slow corner

   ============================  =========  ========  ================  ==================================
   SRAM                          Arrival    Advance   Driver            Tap (delay buffers)
   ============================  =========  ========  ================  ==================================
   ``u_pemem0``                  2.931      0.244     buf_4             ``clknet_7_0_0__01970_`` (0)
   ``u_pemem1``                  2.913      0.261     buf_1             ``clknet_7_0_0__01970_`` (0)
   ``u_pemem2``                  2.916      0.259     buf_16            ``clknet_leaf_1__01962_`` (3)
   ``u_pemem3``                  2.932      0.242     buf_16            ``clknet_5_0_0__01962_`` (0)
   ``u_pemem4``                  2.878      0.296     buf_4             ``clknet_6_0_0__01957_`` (0)
   ``u_pemem5``                  2.909      0.266     buf_2             ``clknet_6_0_0__01957_`` (0)
   ``u_pemem6``                  2.879      0.295     buf_8             ``clknet_5_0_0__01956_`` (1)
   ``u_pemem7``                  2.907      0.267     buf_16            ``clknet_5_0_0__01956_`` (1)
   ``u_store``                   2.920      0.254     buf_16            ``clknet_leaf_9_clk`` (2)
   staging SRAMs (4)             3.083 to   0.089 to  the tree's        --
                                 3.085      0.091
   ============================  =========  ========  ================  ==================================

The SRAM clock pins of N16, the released layout, are given below in the
same way (clock tree check of the 2.0 record and its ECO stage's
``sram_clock.rpt``; tiles' mean 3.181 ns in the check and 3.188 ns in the
flow). ``u_pemem0`` lies 0.283 ns ahead in the check and 0.290 ns in the
flow, 1 ps over the window's top, which the extra sizing rounds did not
pull back.

.. table:: SRAM clock pins of N16, slow corner

   ============================  =========  ========  ================  ==================================
   SRAM                          Arrival    Advance   Driver            Tap (delay buffers)
   ============================  =========  ========  ================  ==================================
   ``u_pemem0``                  2.898      0.283     buf_16            ``clknet_7_0_0__01970_`` (0)
   ``u_pemem1``                  2.930      0.251     buf_4             ``clknet_7_0_0__01970_`` (0)
   ``u_pemem2``                  2.933      0.248     buf_16            ``clknet_leaf_1__01962_`` (3)
   ``u_pemem3``                  2.936      0.246     buf_16            ``clknet_5_0_0__01962_`` (0)
   ``u_pemem4``                  2.925      0.257     buf_16            ``clknet_6_0_0__01957_`` (0)
   ``u_pemem5``                  2.925      0.256     buf_16            ``clknet_6_0_0__01957_`` (0)
   ``u_pemem6``                  2.909      0.273     buf_16            ``clknet_5_0_0__01956_`` (1)
   ``u_pemem7``                  2.911      0.270     buf_16            ``clknet_5_0_0__01956_`` (1)
   ``u_store``                   2.914      0.267     buf_8             ``clknet_leaf_9_clk`` (2)
   staging SRAMs (4)             3.085 to   0.094 to  the tree's        --
                                 3.087      0.096
   ============================  =========  ========  ================  ==================================

7. Read capture and SRAM input launch clocks: runs RC1 to RC5, N15 and N16
==========================================================================

The worst 7.4 ns path of N14 was a PE SRAM read into a memory port's read
data register (``u_pemem0`` into ``u_memport0.west_rdata[3]``, +0.034 ns
in sign-off). A probe of N14's ECO database on the flow's extraction at
slow found that each PE SRAM's reads end in the 64 registers behind one
read gate of its memory port (``u_memportN.u_gate_west_read`` or
``u_gate_east_read``), which hold nothing else, that the paths these
registers start keep 5.40 ns or more, and that their clock pins lay
3.054 to 3.202 ns against the tiles' mean of 3.181 ns. A later clock there
gains the reads in full and costs nothing downstream, and the registers
may move up to the top registers' 0.10 ns share of the tiles' mean. Runs
RC1 to RC5, N15 and N16 rebuilt the clock, route and ECO stages from N14's
placement, each in one to four minutes on four threads, and were judged as
in section 1.

.. table:: Read capture runs, slow corner

   =====  ==========================================  ==========  ==========  =======  =======  ==========  ==========
   Run    Change                                      SRAM adv.   Top regs.   Pin      Skew     Setup 7.4   Hold 7.4
                                                      (ns)        (ns)        spread   (ns)     (ns)        (ns)
   =====  ==========================================  ==========  ==========  =======  =======  ==========  ==========
   RC1    a delay buffer at each read gate, sized     --          --          --       --       --          --
          for the reads within 0.08 ns after the
          tiles' mean
   RC2    RC1 with the read data registers left out   0.212 to    0.148       0.159 F  0.431    +0.089      +0.081
          of the middle that the tiles aim at         0.269
   RC3    RC2 with the tile pins aimed at one         0.188 to    0.151       0.056    0.432    +0.015      +0.087
          arrival                                     0.283
   RC4    RC3 with the window at 0.20 to 0.29 ns and  0.196 to    0.144       0.045    0.421    +0.095      +0.090
          up to two more sizing rounds                0.282
   N15    RC4 with the window at 0.21 to 0.29 ns      0.254 to    0.172       0.034    0.456    +0.074      +0.075
                                                      0.284
   N16    N15 with the SRAM input launch registers    0.246 to    0.217       0.055    0.500    +0.097      +0.078
          clocked later (released; RC5 gave an        0.283
          equal DEF)
   =====  ==========================================  ==========  ==========  =======  =======  ==========  ==========

The SRAM advance is the range over the eight PE SRAMs and the store in the
clock tree check, the pin spread that of the four tile clock pins (limit
0.15 ns, F where it failed), and setup and hold come from sign-off runs of
the slack check alone at 7.4 ns, each with its own output folder.

RC1 counted the read data registers into the middle of the top registers
that the tiles' mean is centred on. The delays then moved the middle, the
tiles followed, and the delays were sized again after the new mean: the
ECO's trim swung the tiles' mean between 3.148 and 3.193 ns from round to
round and ended with ``u_pemem0`` 0.162 ns ahead in the flow. It was judged
on the flow's reports alone. RC2 left those registers out of the middle and
passed the slack check with +0.089 ns, but the four tile pins spread over
0.159 ns, over the clock check's 0.15 ns: each tile's delay buffer was
sized for its own shift and kept the tree's spread. From RC3 every tile pin
aims at one arrival, the pins' mean moved by the shift. In RC3 the ECO's
fourth round gave ``u_pemem0`` a delay buffer that was in the window on
the wires it was chosen on, and once routed it came out 0.188 ns ahead in
the check (0.195 ns in the flow); the fifth round could only size and found
no size in the window, and the read fell to +0.015 ns. RC4 went on sizing
for up to two rounds while an SRAM lay outside its window and widened the
window's top to 0.29 ns, since the flow reads the tiles' mean about 7 ps
later than the check; it passed with +0.095 ns, but ``u_pemem3`` ended
0.196 ns ahead in the check, 4 ps under the plan's 0.20 ns, after a resize
in the last round moved it by 0.02 ns once routed. N15 raised the window's
bottom to 0.21 ns: every PE SRAM and the store lie 0.254 to 0.284 ns ahead
in the check, and the worst read keeps +0.074 ns. In the flow's reading
``u_pemem0`` stayed 1 ps over the window's top through the two extra
rounds (0.291 ns; 0.284 ns in the check).

N15 still had 2,110 hold delay cells, 2,084 of them on SRAM inputs, more
than release 1.6's 1,947. A probe of N15 traced every SRAM input back
through buffers and delay cells to its register: the registers behind the
eight memory port write gates (128 each), the two corner-turn data gates
(32 each) and the four staging SRAM pin gates (11 each) launch only into
SRAM inputs, whose setup keeps more than 3 ns at 7.4 ns, and lay 0.115 ns
before to 0.047 ns after the tiles' mean at slow. The other launching
registers sit behind the tile gates or the store's gates beside registers
of other paths. At the fast corner the SRAM's clock pin arrived after the
launching register (median skew +0.026 ns in the hold cell check), so
each input needed 0.374 ns of its hold and path and was 0.182 ns short
before repair (medians). N16 gives those fourteen gates a delay buffer as
well, sized at the tree for the latest register the share allows, before
hold repair; the ECO stage does not size them again, since hold is then
repaired. Run RC5 (the same flow on N14's placement, in a build folder of
its own) gave a DEF equal to N16's. N16 has 1,835 hold delay cells, 1,793
of them on SRAM inputs, and 417.7 ns of inserted delay at fast (N15:
465.1 ns); the repair put in 352 more ``sg13g2_buf_1`` hold buffers (1,209
against 857), so the hold cells' area fell by 4%, from 39,552 to 37,999
um2 (cell areas of the kit's LEF).

The delay buffers of N16 at the read gates and the gates' latest registers
after the tiles' mean, from the ECO stage's last round, are below.

.. table:: Read gate delays of N16, flow timing at slow

   ====================================  ============  ==============  ==============
   Read gate                             Delay buffer  Latest after    Read slack
                                                       the mean (ns)   (ns)
   ====================================  ============  ==============  ==============
   ``u_memport0.u_gate_east_read``       buf_4         +0.063          +0.128
   ``u_memport0.u_gate_west_read``       buf_8         +0.080          +0.160
   ``u_memport1.u_gate_east_read``       buf_4         +0.065          +0.249
   ``u_memport1.u_gate_west_read``       buf_4         +0.050          +0.162
   ``u_memport2.u_gate_east_read``       buf_1         +0.071          +0.219
   ``u_memport2.u_gate_west_read``       buf_1         +0.071          +0.251
   ``u_memport3.u_gate_east_read``       buf_1         +0.031          +0.128
   ``u_memport3.u_gate_west_read``       buf_1         +0.008          +0.125
   ====================================  ============  ==============  ==============

The read slack is the flow's worst setup slack into the gate's registers
at 7.4 ns before the last reroute; sign-off's worst read is in section 6.
The flow of N16 gives +0.125 ns at 7.4 ns after its ECO stage (N15:
+0.127 ns, N14: +0.047 ns). The launch gates' delay buffers of N16 at the
tree (placement estimates, tiles' mean 3.297 ns) are below.

.. table:: SRAM input launch gate delays of N16, flow timing at slow

   ========================================  ==========  ============  ==============
   Launch gate                               Registers   Delay buffer  Latest after
                                                                       the mean (ns)
   ========================================  ==========  ============  ==============
   ``u_ctin.g_sram[0].u_gate_pin``           11          buf_1         +0.055
   ``u_ctin.g_sram[1].u_gate_pin``           11          buf_1         +0.057
   ``u_ctin.u_gate_din``                     32          buf_2         +0.042
   ``u_ctout.g_sram[0].u_gate_pin``          11          buf_4         +0.065
   ``u_ctout.g_sram[1].u_gate_pin``          11          buf_4         +0.056
   ``u_ctout.u_gate_din``                    32          buf_1         +0.041
   ``u_memport0.u_gate_east_write``          128         buf_4         +0.072
   ``u_memport0.u_gate_west_write``          128         buf_4         +0.029
   ``u_memport1.u_gate_east_write``          128         buf_4         +0.079
   ``u_memport1.u_gate_west_write``          128         buf_4         +0.076
   ``u_memport2.u_gate_east_write``          128         buf_1         +0.061
   ``u_memport2.u_gate_west_write``          128         buf_4         +0.061
   ``u_memport3.u_gate_east_write``          128         buf_2         +0.031
   ``u_memport3.u_gate_west_write``          128         buf_1         +0.051
   ========================================  ==========  ============  ==============

