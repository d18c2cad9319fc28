.. ===========================================================================
.. design_review.rst
.. Plan review findings and their coverage
.. ===========================================================================

=====================
Plan review findings
=====================

1. First review
===============

The plan was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. Each finding below was shown
with a failing case, and the plan was fixed before the specification was
written. The last column names the testbench run or sign-off check that
covers it.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - an S/H exchange on an edge of its own gives 33 cycles a plane and 969.7 samples per 1,000 cycles
     - blocking
     - exchange on the edge of the 32nd shift, where H takes what S would have taken
     - run ``workload``: in and out samples per 1,000 cycles at least 1,000
   * - R2
     - one frame then a pause: its results wait in H, and leftover S and H contents leave as a frame
     - blocking
     - the shift plane also runs for a result in S or H, zeros in are marked not valid, and only reloaded planes leave
     - run ``gaps``, from reset and from a random start state
   * - R3
     - a late input feed moves the exchange past the H service, so one plane is lost and one repeated
     - blocking
     - per-window H service states, WAIT EX, and an error stop on a wrong order
     - runs ``stalls`` and ``errors``
   * - R4
     - a beat is accepted in the cycle after ``rst_n`` falls, before the distributed reset arrives
     - blocking
     - handshake flops and ``done`` cleared asynchronously from the synchronizer output
     - run ``reset``: assertion on every stream handshake during reset; the paths from ``rst_n`` through the clear to the three ports are timed in every mode and carried as arcs in the slice views (constraints document, section 5; view check)
   * - R5
     - ``presetn`` clears a request in flight and the core sees a write of 0 to address 0
     - blocking
     - payload registers not reset by ``presetn``; a write in progress takes effect at most once and any response is an error
     - run ``reset``: each reset in each cycle of an APB-to-core transfer
   * - R6
     - ``start`` and an APB store write meet on the store port
     - blocking
     - one arbiter; the APB access finishes first and the run starts one cycle later
     - run ``apb``: start at each offset around a store write
   * - R7
     - 12 address bits leave no room for registers beside the 4,096-byte store
     - blocking
     - ``apb_addr[12:0]``, store at 0x0000 to 0x0FFF, registers from 0x1000
     - run ``apb``: every register and store word
   * - R8
     - a root-gate enable flop on the early clock branch breaks the 0.8 ns skew and gets a hold hazard
     - blocking
     - enable flop on the balanced tree beside the gate
     - sign-off clock skew and gating checks
   * - R9
     - a 0.6 ns SRAM clock advance leaves 50 ps for all other skew
     - major
     - advance capped at 0.3 ns, delay cells budgeted for SRAM input hold
     - sign-off hold at slow and fast on every SRAM input
   * - R10
     - port budgets against a 5.1 ns clock insertion
     - none
     - budgets count from the mean arrival at the port registers, which sit within 240 ps of it
     - sign-off timing: sdc and clocks checks
   * - R11
     - the staging SRAMs do not fit the end zones, and the tile area is not the lever for 7 mm2
     - major
     - staging pairs in the north band's corners, pair offsets stated, bands and margins as the lever
     - floorplan check script and the ``die_area_um2`` goal
   * - R12
     - the add routine's margin is about 5 cycles, not 14
     - minor
     - the count and schedule are stated, and ``done`` rises after the last write
     - run ``add16``: ``add16_cycles`` at most 70

2. Second review
================

A second set of cases was found by reading the plan and the requirements.
Each case held for the plan and was fixed in the specification before the
RTL was written.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - every window needs a reload and every reload is a result, so the first frame hangs or a false frame leads the output
     - blocking
     - a release action ends the service without a result, and a result in S or H counts as work
     - runs ``gaps`` and ``add16`` (unload from the released state)
   * - S2
     - the shift plane runs on input alone, so a stalled output loses result planes
     - blocking
     - a window starts only if S holds no result or the output staging has room
     - run ``stalls``: long output stall with input continuing
   * - S3
     - a late reload can be counted before it reaches H, so the exchange takes the old H
     - blocking
     - the exchange is decided four edges ahead and only with no H service in that cycle or the three before
     - runs ``stalls`` and ``errors``
   * - S4
     - tile clocks stop during reset, so the synchronous reset clears nothing and an old write replays
     - blocking
     - every root and unit gate is held open from reset assertion until the distributed reset has cleared the last stage
     - run ``reset``

3. Findings while specifying
============================

Two faults of the plan were found while the specification was written.

.. list-table:: Findings while specifying
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - W1
     - with the registered global-OR and two delay slots, a branch on the global-OR of instruction k affects instructions from k + 13 on, not k + 12
     - minor
     - the specification states k + 13
     - model and run ``mesh`` (global-OR loop)
   * - W2
     - after a release nothing is work, so no exchange comes and a program that sends stored results waits for ever
     - blocking
     - a reload is allowed in the released state, and a result in H is work
     - run ``add16`` (unload after load)

4. Third review
===============

The third set of findings came from reading the landed documents, runs,
testbench and sign-off files at commit ``9c9dbc0``, with no flow or
simulation run for it. Each finding below was fixed or is listed with its
reason, and the last column names the run or check that covers it.

.. list-table:: Third review
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Finding
     - Severity
     - Fix or reason
     - Covered by
   * - T1
     - the locked tile limits carry a die-area goal of 800,000 um2, which the project's copy lacked
     - minor
     - the lock is copied, and the tile measures 1374.72 x 578.34 um (795,054 um2)
     - sign-off ``lock`` and ``goals`` at the tile (run F11)
   * - T2
     - start-to-done counts are compared only with the design's own HALT run, and the model gives 65 cycles for add16 against the bench's 66
     - major
     - HALT takes exactly 15 cycles, and every compute run's DONE carries the model's count. The model decoded the first instruction one cycle early and was fixed, so add16 takes 66 cycles
     - runs ``apb+float`` (HALT), ``add16`` and every compute case
   * - T3
     - the reset windows allow either reply, an OK reply after ``rst_n`` and ``start`` either ignored or run
     - major
     - each window is stated in synchronizer edges in the interface document and the model, and the bench asserts one outcome at every offset of its sweeps
     - run ``reset`` on RTL and on both netlists (``gatesim``)
   * - T4
     - requests that meet have no stated outcome: CONTROL against ``start``, a high half without its low half, edge-select changes
     - major
     - the old ENTRY is taken, the high half is written alone and ``rst_n`` drops a held low half, and an edge select applies from the edge after its write
     - run ``apb+float`` (meeting tests). A design that took both the write and the edge select one edge later would pass
   * - T5
     - three mutant survivors have reasons instead of tests
     - major
     - the in-flight reset rule is stated and the inflight case catches the column-control gate mutant. The register-update mutants are recorded as equivalent with their reasoning. The root gate mutant changes no port and is caught by the idle power check
     - run ``reset`` (mutant run M1), idle power check (run M2)
   * - T6
     - power-on at the minimum lengths, each reset alone from a random start and both resets in every cycle of a transfer are not run
     - major
     - every run starts with a 32 ``clk`` and 8 ``pclk`` power-on. The reset run starts from a random state with a split power-on and sweeps both resets over every cycle of a store write and a store read. The four-state check covers each reset alone and the state after reset
     - run ``reset`` on RTL and netlists, four-state reset check (orders ``both`` and ``core_first``). The order ``apb_first`` is a listed miss
   * - T7
     - the SR-length fix of the sequencer bubbles has no regression case
     - minor
     - the SR tap case writes its last two planes before a stalling WAIT and on the HALT word. With the fix reverted the case fails on those two planes
     - run ``arith``
   * - T8
     - the tile's global-OR register has no reset
     - minor
     - the tile registers the OR of P at every edge, and its clock runs through the reset and one edge after, so the sequencer can't test a stale value after ``rst_n``. No RTL change
     - inflight case (global-OR stored after a reset). Before P is first written after power-on it is not checked
   * - T9
     - the slice has no whole sign-off run on its final layout
     - blocking
     - both levels are built from an empty build folder and signed off whole on one layout and commit
     - runs F11 and F12
   * - T10
     - 16 tile-port paths differ by more than 100 ps between the tile views and flat timing
     - major
     - both sessions count port delays from the flat session's reference arrival, and the comparison runs at slow, typical and fast
     - view check, 0 of 4,424 paths over 100 ps at each corner, and its fault run (one arc changed by 150 ps)
   * - T11
     - the own checks time the fast corner with nominal wiring
     - major
     - the kit gives one nominal rule set, so the slow and fast corners take its capacitance times 1.12 and 0.88, as sign-off does, in the flow, the views and the checks. Resistance is not scaled
     - flat timing and view checks at three corners
   * - T12
     - the SRAM clock advance is reported as zero and not measured
     - minor
     - the arrival at each of the 13 SRAM clock pins is measured against the tiles' mean at slow and fast
     - clock tree check, largest advance 0.115 ns against 0.30 ns
   * - T13
     - claims in the README and documents go beyond the runs behind them
     - major
     - each claim names its run, layout and commit, the records of runs F8 and F10 are added, and the documents use the project's terms and relative paths
     - README, run table

5. Release 1.3 review
=====================

The change of release 1.3 (illegal operations stop the sequencer) was
reviewed before its RTL patch was written, by a reviewer who had no part in
it and read the changed datasheet and interface sections and the
implementation plan. The cases of the change request were worked through a
copy of the release 1.2 sequencer with the planned change, in the
simulator: an illegal word at ENTRY, in both delay slots of a taken and a
not-taken branch and as a branch target, as the last word of a loop on its
first and last pass and in nested loops, after a released WAIT, in the cycle
of a FRAME_ERR, of a STATUS write and of a STATUS read, with ``rst_n`` one
cycle before, in and after the stop cycle, with ``rd_en`` and ``wr_en`` and
increments set, with a port collision and with an H order error. All of
these behaved as the changed text says, apart from the findings below.

.. list-table:: Release 1.3 review
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - I1
     - an illegal word at ENTRY gives ``done`` in cycle t + 6, where the interface document implied t + 14 and the model gives the error stop's ``done`` 10 cycles after the decode. The same holds in release 1.2 for any error stop on the first word (RET at ENTRY), which the testbench never ran, since every error run issued a NOP first
     - major
     - datasheet section 5 gives ``done`` of an error stop as max(d + 2, L + 11) and t + 6 at ENTRY, the interface document points to it, and the model counts from the last issued instruction. The RTL is unchanged, since it matches the other error stops
     - run ``illegal`` (illegal word at ENTRY, and after a NOP) and the model's unit tests
   * - I2
     - the plan named only the sequencer, while the release 1.2 testbench expects codes 11 to 15 to run as NOP, the model decodes them as NOP, and the verification document says so
     - major
     - the testbench, model and verification document change with the datasheet in the patches of release 1.3. This follows the changed specification and swaps no failing test
     - runs ``errors`` and ``illegal`` on the patched RTL
   * - I3
     - a spare flop sits in reset (RESET_B tied low), carries a spare's name that the register pairing of the equivalence proof can't match to ``illegal_flag``, and is kept off the scan chains
     - major
     - RESET_B is held high by a spare inverter on its module's tie net, the flop joins ERROR's scan chain ahead of ERROR, and the proof is run register by register with the one unmatched pair left to the prover, which must prove it
     - equivalence proof of the changed netlist, scan shift check, spare check
   * - I4
     - the plan had no verification of the changed layout, while the new OR lies on the stop, next-PC and clock-gate enable paths and hold at the fast corner has +0.064 ns in release 1.2
     - major
     - the changed slice is signed off whole with every own check, and the stage reports setup at slow and hold at fast through every new or reconnected net
     - sign-off of the changed slice, the stage's new-path report
   * - I5
     - STATUS bit 5's read register takes its D from a tie net shared with seven other registers
     - minor
     - only that register's D pin moves, to the STATUS read select AND ILLEGAL, where the select already holds the reset, the request, the write flag and the address decode
     - equivalence proof, run ``illegal`` (STATUS reads)
   * - I6
     - the interface document's table split two cases over two rows, and named a stack error with an illegal word, which can't occur (a stack error needs ``op`` 2 to 4)
     - minor
     - the rows are rewritten, and the datasheet says that the combination can't occur
     - documents
   * - I7
     - ID still reads 0x5045_4131, so software can't tell release 1.3 from 1.2
     - minor
     - kept, since the change request leaves every other behaviour as in release 1.2. Software can write an illegal word at ENTRY and read STATUS.ILLEGAL
     - none

6. Release 1.6 review
=====================

The plan of release 1.6 (a 135 MHz grade on one slice layout that also
holds 125 MHz) named six faults of its own with their failing cases. They
are listed first (G1 to G6). A fresh review that was given only the
specification, the plan and the run record of the release 1.5 layout at
7.4 ns (runs GT1, GT2 and GP1) then looked for further faults at the new
period, and its findings follow (V1 to V7). It took place after the first
runs of the two-grade layout stage (D1 to D4) and before the sign-off
record of the release.

.. list-table:: Release 1.6 review
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - the 125 MHz constraints bound ``rst_n`` and the crossing from ``pclk`` to ``clk`` by 8 ns with ``-ignore_clock_latency``, one period at 125 MHz, so at 7.4 ns a reset or crossing path could take 0.6 ns more than one period
     - major
     - the 135 MHz constraints are generated from the 125 MHz files with the period and both bounds at 7.4 ns, and the two-grade layout is built with them. The 125 MHz files, which are hand-off files, stay as they are
     - ``make check-grade-sdc``, sign-off of ``pea_slice_135`` (constrained and exceptions items at 7.4 ns)
   * - G2
     - the store's read into ``ir`` misses by 0.041 ns and ``ir``'s path into issue by 0.003 ns at 7.4 ns, so clocking ``ir`` later fixes one and breaks the other
     - major
     - both are one class. The store SRAM's clock moves 0.20 ns earlier on its own branch and ``ir`` keeps its clock, and timing repair takes the issue path
     - runs GP1 and D4 (store class +0.097 ns in the flow)
   * - G3
     - the testbench's ``align_launch`` assumes that ``clk`` and ``pclk`` repeat every 40 ns, which fails at 7.4 ns (740 ns): 4 errors in the reset run, such as offset 17 ending at 156783.3 ns against the reference's 156803.3 ns
     - major
     - a patch on a copy of the release 1.3 bench takes an undisturbed reference at each launch's own ``clk`` phase, and ``tb/`` stays as locked. No failure was due to the design
     - runs R1 to R4, ``make check-faults-bench-135`` (three fault cases caught)
   * - G4
     - an edit to the slice's flow, the flow library or its constraints for the new grade would change release 1.5's rebuilt hand-off files and their published sums
     - major
     - the new layout is a stage of its own on the routed release 1.5 slice, with its own build and hand-off folders, configurations and committed views. Nothing that release 1.5 is built from changed
     - ``make signoff`` rebuilds release 1.5 to its 24 published sums and signs it off in the same record
   * - G5
     - in runs S24 to S27 a clock pin move hung the store and three PE SRAMs behind other units' clock gates, and the store then read one word at every address while every timing item passed
     - blocking
     - the clock tree check compares every sink's set of clock gates in the routed netlist with the synthesized netlist, and fails on any difference
     - runs CG2 and CG5 (a copy with the store on the sequencer's reply gate fails), CG4 (two-grade slice, no difference in 5,379 sinks)
   * - G6
     - at 125 MHz the channel rails of AR1 take 225.12 of 230.16 um, and 135 MHz draws about 8% more current
     - major
     - the arrangement check runs with the 135 MHz full load and pin currents, and AR1 at 135 MHz gets 250.32 um channels
     - runs AR4 (230.16 um fails at 135 MHz) and AR5 (250.32 um passes)
   * - V1
     - two stream budgets of 3.8 ns and the 0.23 ns of uncertainty add up to 7.83 ns, more than the 7.4 ns period, so by its budgets a stream link between abutted slices fails. At a fold the most of each window shrinks by 0.6 ns
     - major
     - the budgets are the specification's and stay in ns. The datasheet says that they no longer compose at 135 MHz, and the links between slices are closed by their own paths through both slices' views. The fold route at 135 MHz is that of AR1's wider channels
     - runs G2 and G4 (link window -0.510 to +0.494 ns, worst slack 0.344 ns at 0.15 ns, worst setup at zero skew 2.669 ns), the fold check at 7.4 ns
   * - V2
     - the tile port budgets of the datasheet, section 10.3, are derived from 8 ns less the uncertainty (4.57 = 7.77 - 3.2), and the datasheet's summary names only 125 MHz
     - minor
     - the datasheet gives both grades in its summary, level table and clock section, and section 10.3 the inside share of 2.6 ns at 7.4 ns
     - run GT1 (the tile meets 7.4 ns by 1.117 ns with the 4.57 ns budgets)
   * - V3
     - the top registers' skew share is 0.313 ns in release 1.5 and 0.360 ns on the two-grade slice, against the 0.10 ns that the datasheet, section 12, gives it, and the clock check only reports it
     - major
     - open. The total skew stays within 0.8 ns (0.629 ns) and every path that these registers start or end meets timing at both grades. A limit on the share would fail release 1.5 as released, so it is reported and listed
     - runs CG1 and CG4, open items of the release notes
   * - V4
     - no planned fix covers ``ir``'s path into the enable of ``u_spctl.u_gate_pipe`` (-0.003 ns at 7.4 ns)
     - minor
     - timing repair at 7.4 ns on the data path
     - run D4 (+0.097 ns in the flow), sign-off of ``pea_slice_135``
   * - V5
     - the run record leaves out what an earlier SRAM clock costs in hold on the reads, gives 1,914 hold cells where the plan counts 1,947, gives the advance of one SRAM only, and does not show that the rebuilt release 1.5 equals its published sums
     - minor
     - the reads keep at least 2.07 ns of hold at fast on the two-grade slice. 1,914 of the 1,947 hold delay cells are on SRAM inputs. The record of the two-grade layout gives every SRAM's advance, and the 24 hand-off files of the rebuild equal the sums of the release 1.5 notes
     - runs D4, H4, and the hand-off of the sign-off record
   * - V6
     - the minimum ``rst_n`` length of 32 ``clk`` cycles lasts 256 ns at 8 ns but 236.8 ns at 7.4 ns, and it must cover the crossing to the APB side
     - minor
     - kept. The crossing's synchronizers need a few ``pclk`` cycles of the 11.8 that remain
     - run ``reset`` at 7.4 ns (resets of 32 cycles in each cycle of an APB transfer), runs R3 and R4
   * - V7
     - every synchronizer's first stage loses 0.6 ns of resolution time at 7.4 ns, and nothing reports it
     - minor
     - at 7.4 ns each first stage has at least 5.3 ns to its next flop at slow (``u_apb.u_sync_apb_reset``). No MTBF is computed, since the PDK gives no resolution constant
     - flow timing of run D4, integration notes, section 5

7. Release 2.0 review
=====================

The plan of release 2.0 (the slice laid out again from RTL in one flow,
with the changes of releases 1.3 to 1.6 designed in) was reviewed before
the work, and five faults were found and fixed in it. Each is listed below
with its failing case, its fix and the run or test that shows the fix.

.. list-table:: Release 2.0 review
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - the lock of the merged sources makes the stages of releases 1.3 to 1.6 patch the merged files again, which stops the build, and fails release 1.6's own lock check, so release 1.6 could no longer be signed off from main
     - blocking
     - the switch is the first commit of the release and takes the stages, their configurations and views out of the build. Release 1.6 stays buildable from its commit ``7fddd42``, is rebuilt there once to its published sums, and its sign-off is not run again
     - run SW2 (CI of the switch commit ``f9aa013`` passes with one listed failure), run RB1 (24 and 14 published sums equal)
   * - R2
     - with the tiles' and the slices' sign-offs side by side, a slice configuration could read a tile report that is not yet written, or that of the other grade, as the first release run F46 of release 1.6 did
     - major
     - each slice configuration names the tile report of its own grade, the tile's 135 MHz runs write to ``build/signoff_135``, and ``make signoff`` runs both tiles before both slices
     - the record of release 2.0 (each slice's IR step reads its grade's tile power)
   * - R3
     - nothing held a chip built for release 1.6 to its channel widths, so a new slice that draws more current could overload rails that such a chip already has
     - major
     - the arrangement check runs with release 1.6's channels held fixed (AR1 at 230.16 um at 125 MHz and 250.32 um at 135 MHz) and the new slice's full load and pin currents at each grade
     - run N13 (32.04 mW needs 232.94 um and fails), run N14 (31.18 mW needs 227.09 um and passes), run N16, the layout of release 2.0 (31.25 mW needs 227.56 um and passes; 244.78 of 250.32 um at 135 MHz; 2.0 record), layout N17, the released layout (31.43 mW needs 228.80 um and passes; 246.07 of 250.32 um at 135 MHz; 2.1 record)
   * - R4
     - the plan judged the hold gain by the SRAM advance at slow, while the SRAM's 0.39 ns hold time binds at fast, where the advance is smaller
     - minor
     - the hold delay cells are counted by class at fast and judged against run H1's bound of 317 SRAM input endpoints that an advance within the limit covers
     - hold cell check at fast of runs N13 (1,382 on SRAM inputs), N14 (2,042) and N16 (1,793, the layout of release 2.0), record of the 2.0 slice layout runs, sections 4 and 7, and of layout N17 (1,263, the released layout; 2.1 record)
   * - R5
     - the plan named the timing ECO stage and the metal-only procedure as one ECO step, so keeping one could drop the other
     - minor
     - the timing ECO stage stays the last stage of the slice's flow, and the metal-only procedure is a flow file of its own (``flow/pea_slice/metal.tcl``) with ``make metal-slice``, the base-layer check and a fault run
     - runs MO1 to MO5 (Conchoid-PEA physical flow, section 11)
