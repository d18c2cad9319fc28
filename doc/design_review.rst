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
     - run ``reset``: assertion on every stream handshake during reset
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
