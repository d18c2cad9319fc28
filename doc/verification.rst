.. ===========================================================================
.. verification.rst
.. Slice testbench runs, checks and figures
.. ===========================================================================

================================
Conchoid-PEA slice verification
================================

1. Testbench
============

The slice is tested by one self-checking testbench, ``pea_slice_tb``,
which holds the slice once as ``dut`` and drives it through its ports only.
Every tile is tested in place, so the tile's sign-off takes ``dut.u_tile0``
from the same runs. Expected results come from the case files written by
the reference model's generator, and from the specification for the
directed tests. The testbench overrides no parameter, uses no DPI and
writes no file.

The testbench is made of the modules below.

.. table:: Testbench modules

   ===================  ==========================================================
   Module               Function
   ===================  ==========================================================
   ``pea_slice_tb``     clocks, resets, case interpreter, directed tests, monitors
   ``pea_apb_master``   APB transfers, bus monitor
   ``pea_axis_source``  input stream sender with valid patterns
   ``pea_axis_sink``    output stream receiver and frame checker
   ``pea_tb_pkg``       address map, script codes, microinstruction builders
   ===================  ==========================================================

2. Stimulus
===========

2.1 Clocks and resets
---------------------

``clk`` runs at the period given by ``+period_ns`` (8 ns by default) and
``pclk`` at 20 ns, started 3.3 ns late. The two clocks are asynchronous to
the slice, and their edges never coincide. With 8 ns the pattern repeats
every 40 ns. Every input changes on a falling edge of its clock and every
output is read there, half a period away from the edges that the slice
uses.

A reset is asserted and released a quarter period after a falling edge, so
that a pulse of N cycles covers exactly N rising edges. The first cycle after
a reset ends is the cycle that follows the first rising edge that sees the
reset released. The power-on reset and every reset of the directed tests
hold ``rst_n`` for the minimum of 32 ``clk`` cycles and ``presetn`` for
8 ``pclk`` cycles.
The power-on reset asserts both together at 1 ns, except with
``+power_on=split``, where ``rst_n`` is held alone, and ``presetn`` alone
from the fourth ``clk`` cycle after its release. The APB monitor runs from
the power-on assertion of ``presetn``.

Gate-level runs start from random states, in which an asynchronous clear
that starts low has no edge to act on, so outputs are judged from the 16th
edge of the power-on reset. Every later reset is judged from its first edge.
The reset run also starts from a random state on RTL, because the simulator
of the bench run fills every variable and memory with random values when
given ``+verilator+rand+reset+2`` and a seed. With the split power-on, each
reset then acts alone on a domain in its random start state.

The bench knows every clock edge ahead of time, because the phases are
fixed. The directed reset test places each reset at a chosen edge and
judges each window of the interface document (section 6) at the exact edge
it names. Transfers of a sweep start at the same point of the 40 ns
pattern as an undisturbed transfer of the same kind, whose ready edge is
taken as the one the interrupted transfer would have had.

2.2 Streams
-----------

The sender holds ``s_axis_tvalid`` and the beat until the beat is taken. The
receiver keeps ``m_axis_tready`` low while no frame is expected, so that a
frame that arrives early waits. The patterns below are chosen with
``+valid`` and ``+ready``, with a seed from ``+seed``. The bench has its own
random generator, so a seed gives the same stimulus in every simulator.

.. table:: Stream patterns

   ========  ==============  ===========================================================
   Plusarg   Pattern         Behaviour
   ========  ==============  ===========================================================
   valid     ``continuous``  ``s_axis_tvalid`` high whenever a beat is queued
   valid     ``random``      a gap of up to 3 cycles before about half the beats, and of
                             16 to 79 cycles before one beat in 32
   ready     ``always``      ``m_axis_tready`` high whenever a frame is expected
   ready     ``random``      ``m_axis_tready`` high in three cycles of four
   ready     ``stall``       as ``random``, with one stall of 3,000 cycles after 64 beats
   ========  ==============  ===========================================================

The stalls case defaults to random valid and stall ready, and every other
case to continuous valid and always ready.

2.3 Case files
--------------

``+test=NAME`` selects the folder ``tests/cases/NAME/``. Several items may be
joined with ``+`` or ``,`` and run in order, with both resets between them.
The store image is written over APB for every word up to three past the
last non-zero one, zero words included, because a gate-level run starts with
random store contents. A word that the bench wrote before with the same
value is skipped. Every 13th written word and the last one are read back.

The script is executed as the case contract describes, with two operations
added. Operation 14 (SENDCUT), used by the errors case, sends the next frame
of ``in.hex`` cut to ``arg[8:0]`` + 1 beats, with ``tlast`` on the last beat
unless ``arg[9]`` is set. Operation 15 (RESET), used by the inflight case,
holds ``rst_n`` low for ``arg`` cycles (32 at least) whatever the core is
doing, and then waits until BRIDGE.CORE_RESET reads 0. At END the receiver
stays ready for another 600 cycles, and any beat in that time fails the run.

The bench of release 1.3 extends the contract for the illegal case. A STATUS
word with ``arg[27]`` set compares STATUS bits 24:0, so STOP_PC, ILLEGAL and
RUNNING are checked, where other STATUS words compare bits 4:0 as before.
CLRERR writes its argument to STATUS, or FRAME_ERR alone when the argument
is 0. In the illegal case every ``done`` must follow a start that was
taken, so a ``done`` that survives a reset fails the run. ``+cases=DIR``
reads the case folders from DIR in place of ``tests/cases``, which lets the
sign-off of the changed slice run the patched copy of the cases.

3. Runs
=======

The runs are listed below with their plusargs. Sign-off adds
``+period_ns=8`` to each. The cycle counts are simulated ``clk`` cycles.

.. table:: Runs

   ========================================  ========  ==================================================
   Plusargs                                  Cycles    Content
   ========================================  ========  ==================================================
   ``+test=workload``                        8,000     six frames streamed through the stream routine,
                                                       stream figures
   ``+test=add16``                           6,300     load at SR length 1, masked 16-bit add, unload,
                                                       ``add16_cycles``
   ``+test=arith``                           17,600    16-bit subtract, 16 x 16 multiply, SR tap writes
                                                       at lengths 32 and 5
   ``+test=apb+float``                       102,000   directed APB test, then binary32 add and multiply
   ``+test=mesh``                            12,300    mesh transfers, edge selects, edge rows and
                                                       columns, global-OR loop
   ``+test=gaps``                            40,800    single frames between idle gaps from reset,
                                                       then the service case
   ``+test=stalls +seed=1``                  14,300    random valid, random ready with a long stall
   ``+test=stalls +seed=2 +ready=random``    12,300    random valid and random ready, other seed
   ``+test=errors``                          7,800     H order, port collision, stack, early and
                                                       missing ``tlast``
   ``+test=idle``                            66,200    one frame with the masked register
                                                       stores, then 60,000 idle cycles
   ``+test=reset +power_on=split``           50,600    random start state (``+verilator+rand+reset+2``,
                                                       seed 5), split power-on, directed reset test
                                                       on the workload, then the inflight case
   ``+test=illegal``                         12,900    illegal operations of release 1.3 in every
                                                       position, then add16 (section 4.4)
   ========================================  ========  ==================================================

The directed APB test writes the float image as the data of its full store
pass, so the float case that follows finds its program in place. Before the
idle case sends its frame, it runs masked loads under a checkerboard mask
and its complement and stores the registers into the frame, so the masked
A, P, B, C and SR of every PE are compared with the model (Conchoid-PEA
reference model, section 4).

The add16 case loads its four frames at an SR length of 1. A bubble
carries only the SR length in its element control word, so that word is
zero at length 1, and the last window of the load ends while the load
waits on bubbles for its exchange. The H write of the last plane follows.
A shift command left set in a broadcast register would exchange S and H
again before that write, and the plane reaches the output because the
masked add keeps it in Z where K is 0.

The gaps run goes on with the service case, after both resets. It streams
five frames as out = in + K, and the service of each window waits between
0 and 39 extra cycles after its WAIT EX, each value once in 40 windows. The
reload or release therefore lands 16 to 55 cycles after its window started,
that is in every cycle up to the 32nd shift at cycle 31 and in every cycle
of a held shift plane after it. An exchange that took H before a late
reload had executed would send the old plane, and the sink would report
the first wrong beat with its time and frame.

4. Checks
=========

4.1 Checks in every run
-----------------------

The monitors below run in every run from the first reset on. Sources are
given by section of the slice datasheet and of the slice interface document.

.. table:: Monitors

   ====================================================  ===============================================
   Check                                                 Source
   ====================================================  ===============================================
   every output beat and its ``tlast`` against out.hex   interface 4         
   no output beat that no frame expects                  interface 4         
   a waiting output beat holds data, ``tlast``, valid    datasheet 7.5      
   ``s_axis_tready``, ``m_axis_tvalid``, ``done`` low    interface 6         
   from the first edge after ``rst_n`` falls until it
   rises
   ``done`` high for exactly one cycle                   datasheet 5        
   no control output unknown after reset                 datasheet 8.2      
   ``apb_rdata`` and ``apb_slverr`` 0 without            interface 3         
   ``apb_ready``
   APB outputs 0 from the first edge in ``presetn``      interface 6         
   every transfer ends within 400 ``pclk`` cycles        watchdog
   no stream progress for 20,000 cycles                  watchdog
   run time limit of each item                           watchdog
   ====================================================  ===============================================

4.2 Directed APB test
---------------------

The directed APB test (``apb``) writes its own programs into the store from
the field encodings of the specification. It checks the items below.

.. table:: Directed APB test

   ===============================  ==========================================================
   Step                             Checks
   ===============================  ==========================================================
   registers                        reset values of ID, BRIDGE, STATUS and CONTROL, each
                                    CONTROL bit, unlisted bits, ``apb_addr[1:0]`` ignored,
                                    read-only ID, BRIDGE and STATUS, APB-side reads end in
                                    the first access cycle
   reserved addresses               66 addresses: ``apb_slverr``, read 0, first access cycle,
                                    no effect on registers or store
   store                            every word written and read back in both halves, byte
                                    offsets varied, a held low half invisible until its high
                                    half, the later of two low halves committed
   sequencer                        HALT alone in 15 cycles from start to ``done``, one
                                    instruction per cycle, JUMP, CALL and RET delay
                                    slots, nested LOOPs at no cost, BR and BRN on ALWAYS and
                                    on unused codes, WAIT, codes 11 to 15 each as an illegal
                                    stop after a NOP, SETSR, LDAR,
                                    reads four and six cycles after a write, STOP_PC
   store while running              STATUS.RUNNING, store reads and writes end with
                                    ``apb_slverr`` and change nothing, CONTROL writable,
                                    a second start ignored, a held low half kept
   start against a store write      start in each cycle around the commit of a word that
                                    moves the HALT: a write that wins gives the new program,
                                    a write that loses gets ``apb_slverr`` and leaves the
                                    old one, the outcome changes once, and a late run start
                                    is seen only at the meeting cycle
   start against a CONTROL write    start in each cycle around a CONTROL write that moves
                                    ENTRY: the new ENTRY from one start cycle on and never
                                    before, which places the core-side write at the edge
                                    that samples that start, and ``done`` 15 cycles after
                                    each start
   edge selects while running       P loaded from the west, then from the east, in every
                                    cycle while CONTROL sets and clears the select: the
                                    edge output changes exactly in the second cycle after
                                    the write edge found above
   high halves alone                a high half with nothing held and with a low half held
                                    for another word is written alone, the other word's
                                    half stays held, and ``rst_n`` drops a held half
   FRAME_ERR                        set by an early ``tlast``, kept by writing 0, cleared
                                    by writing 1
   error stops                      causes 1, 2 and 3 with ERROR, CAUSE, STOP_PC and the
                                    ``done`` time, cleared by the next start
   ===============================  ==========================================================

Release 1.3 changes one step of this test. Release 1.2 ran codes 11 to 15
as NOP words before a HALT, which the release 1.3 RTL stops on ("operation
codes 11 to 15: 6 cycles from start to done, expected 20" and "STATUS
01c00022, expected 01c50000"). The step now runs each code after a NOP and
expects ERROR, ILLEGAL, cause 0, STOP_PC at the code and ``done`` 15
cycles after start. On the release 1.2 RTL the new step fails with two
errors for each code. Every other run of release 1.2 passes unchanged on the
release 1.3 RTL.

4.3 Directed reset test
-----------------------

The directed reset test (``reset``) runs after the split power-on from a
random start state, with the checks below. It then runs the workload case
and the steps of the table in this order, and ends with the inflight case.
Each reply, commit and wait is compared with the one outcome that the
windows of the interface document (section 6) give for the edges at which
the bench placed the reset. A sweep that never meets both outcomes of its
window fails, so a sweep that misses the window cannot pass unseen.

.. table:: Split power-on

   =====================================  ======================================================
   Step                                   Checks
   =====================================  ======================================================
   ``rst_n`` alone on the start state     ``s_axis_tready``, ``m_axis_tvalid`` and ``done`` low
                                          from the 16th edge, known after the release
   ``presetn`` alone on the start state   APB outputs 0 from the first edge, an ID read set up
                                          in the first cycle after the release ends at the third
                                          ``pclk`` edge with ``presetn`` high, STATUS 0,
                                          ``s_axis_tready`` 1, ``m_axis_tvalid`` and ``done`` 0;
                                          CONTROL is only reported (section 8)
   =====================================  ======================================================

.. table:: Directed reset test

   =====================================  ======================================================
   Step                                   Checks
   =====================================  ======================================================
   both resets with ``test_mode`` at 1    a read held in its access phase while ``presetn`` is
                                          low does not end, ID and CONTROL work after the
                                          release, ``s_axis_tready`` and ``m_axis_tvalid`` drop
                                          in the first cycle of ``rst_n`` while a beat waits at
                                          each stream, STATUS and CONTROL work after the release
   ``rst_n`` alone in traffic             a STATUS read in its first access cycles ends with
                                          ``apb_slverr`` at the third ``pclk`` edge, STATUS and
                                          CONTROL 0, no beat left over, a beat in the first cycle
                                          after the release, and a CONTROL write set up just
                                          after it is refused or served as its start edge and
                                          the view edge give
   ``presetn`` alone in traffic           a core write in flight gets no response, the frames
                                          complete, the first access after the release is a
                                          normal core write, no late write
   both in traffic                        no response, an ID read set up in the first cycle after
                                          ``presetn`` ends at the third ``pclk`` edge with
                                          ``presetn`` high, the workload runs again from the kept
                                          store
   ``rst_n`` in each ``clk`` cycle of a   CONTROL and store writes, 24 offsets from before the
   transfer                               setup phase to after the ready edge: reply and its
                                          edge, store commit, CONTROL 0 after the reset
   ``presetn`` in each ``pclk`` cycle     CONTROL and store writes: no response, the write done
                                          exactly when a ``clk`` edge saw its request, the first
                                          access after the release is normal
   ``presetn`` just after a request       a CONTROL write with ``presetn`` 0.5 to 5 ns after its
                                          request rises, at both ``pclk`` phases of the pattern:
                                          done only when a ``clk`` edge lies in between
   both in each ``clk`` cycle of a        a store write (APB to core) and a store read (core to
   transfer                               APB), 24 offsets through all eleven cycles: a transfer
                                          not yet set up ends with ``apb_slverr`` at its start
                                          edge after ``presetn``, one under way gets no response
                                          unless it had ended, the write commits by the ``rst_n``
                                          rule, CONTROL 0
   accesses after each release            an ID read set up 0 to 5 ``pclk`` cycles after
                                          ``presetn`` ends at the edge of the release rule, and a
                                          CONTROL write set up 0 to 5 ``pclk`` cycles after
                                          ``rst_n`` is refused exactly up to the view edge
   start and accesses in ``rst_n``        start ignored, BRIDGE.CORE_RESET 1, core accesses end
                                          in the first access cycle with ``apb_slverr`` and no
                                          effect, ID readable, start in the first cycle after
                                          the release ignored, in the second and third taken with
                                          ``done`` two cycles later than for a HALT alone, as the
                                          two NOPs before the HALT give
   ``rst_n`` with writes in flight        the inflight case below
   =====================================  ======================================================

The inflight case loads one frame and starts a program that writes A to
plane 0 in every cycle. A holds plane 7, and every word also turns P and B
into B and the complement of P, loads G from B and shifts B into the SR, so
the registers after the reset count the element operations that completed,
modulo 4, while the write repeats what the plane holds. ``rst_n`` is held
for 32 cycles from a cycle that the model knows, and the model and the
generator both expect exactly the operations of the datasheet, section 5,
to complete. After the release a program changes B and C in its first word
and then stores A, P, B, the SR tap at length 32, G and C. Two programs
then store the global-OR of the kept P and, after P is cleared and
``rst_n`` is given again, the global-OR of zero. The planes are sent out
with the rest of the frame. One operation too many or too few, a replayed
write, a lost first word or a global-OR that ignores the kept P changes the
output frame.

4.4 Illegal operation run
-------------------------

The illegal case comes with release 1.3. It is generated by the patched
model, so every ``done`` count and every STATUS word is the model's, and
each illegal stop is also compared with the address and the count that the
datasheet gives (sections 4.4 and 5). Every stop is followed by a STATUS
read that compares bits 24:0: ERROR, CAUSE, ILLEGAL, STOP_PC and RUNNING.
The codes 11 to 15 each appear in at least one position. The steps below
run in this order after one frame is loaded.

.. table:: Illegal operation run

   ==================================  =======================================================
   Step                                Checks
   ==================================  =======================================================
   first word after start              ``done`` 14 cycles after start, STOP_PC at ENTRY
   delay slots and branch target       slot 1 of a JUMP and slot 2 of a BR stop before the
                                       target issues, and a CALL target stops with the call
                                       pushed
   last word of a loop                 the end of the fourth nested loop, which leaves the loop
                                       stack full; the next run must find both stacks empty
                                       and stop at its RET with cause 3
   after a WAIT                        the word after a WAIT on the global-OR that stalls for
                                       nine cycles
   cycle of a FRAME_ERR                a cut frame sent two cycles after start, and the stop
                                       moved over five cycles around the FRAME_ERR edge:
                                       ERROR, ILLEGAL and FRAME_ERR all set
   cycle of a STATUS write             a write of ones to STATUS while the run goes on, and the
                                       stop moved over nine cycles around the write edge:
                                       ERROR and ILLEGAL set, FRAME_ERR clear
   cycle of ``rst_n``                  ``rst_n`` falls a cycle before the stop, in its cycle and
                                       a cycle after it: STATUS 0, no ``done``, the next start
                                       taken
   word behind a HALT                  an illegal word fetched behind a HALT stays in the
                                       instruction register while the sequencer is halted, and
                                       a STATUS write of ones then leaves ERROR and ILLEGAL
                                       clear
   port word                           an illegal word with a read and a write, both with
                                       increments, and every element select set; a later
                                       program stores A, P, B, C, G and the SR tap and copies
                                       the planes through both address registers, and the
                                       frame is compared with the model and with the planes
                                       as loaded
   port collision and H order          a read five cycles after a write, and an H write in the
                                       released state, each in an illegal word: ILLEGAL and
                                       cause 0, the write before the collision lands
   H reload                            an illegal reload in RELEASED, where a reload is legal.
                                       Had it moved the state, the first reload of the unload
                                       would stop with cause 2
   clearing                            start clears ERROR and ILLEGAL, and add16 runs in 66
                                       cycles
   H release and unload                the frame is sent, and the unload stops on an illegal
                                       release in EXCHANGED after its last exchange. A further
                                       run issues the H write, which is legal only in
                                       EXCHANGED, and the release, and ends at its HALT
   ==================================  =======================================================

The sweeps cannot tell from the ports which step met the edge, so their
positions were found once on the RTL with a probe that is not part of the
bench. The FRAME_ERR of the cut frame and the stop met with 3 words before
the stop, the STATUS write and the stop with 9, and ``rst_n`` fell in the
stop cycle with 6. Each sweep reaches at least two cycles on each side of
the meeting.

The unload's stop is awaited with a time-out, as the stream programs of
every case are, because the model counts their service one cycle short of
the RTL (561 cycles against 562 here). Its STATUS and the ``done`` of the
run that follows it are compared exactly.

The run fails on the release 1.2 RTL, which runs the illegal words as NOP,
with "BENCH FAIL (300 errors)". The first errors are "case illegal: start
to done 16 cycles, the model gives 14" and "case illegal: STATUS 00100000,
expected 000f0022". With the H reload and release steps and the model's
present rule for an error stop, it fails there with "BENCH FAIL (49
errors)", the first being "case illegal: start to done 16 cycles, the model
gives 6".

On the release 1.3 RTL the run passes. Its first version expected ``done``
14 cycles after ``start`` for a stop in the first word after it, from the
rule that an error stop gives ``done`` one cycle before a HALT in its place,
and failed with "case illegal: start to done 6 cycles, the model gives 14".
The sequencer ends its drain when no issued word is in flight, so an error
stop in decode cycle d gives ``done`` in cycle max(d + 2, L + 11), where L
is the decode cycle of the run's last issued word. The release 1.2 RTL does
the same for a stack or H order stop in the first word, which no run of
release 1.2 reached. The datasheet (section 5) now states the rule, and the
model and the case follow it.

5. Requirements covered
=======================

The requirements of the datasheet and the interface document are covered
by the runs below.

.. table:: Requirements and runs

   ==========================================================  ==============================  ===============================
   Requirement                                                 Source                          Runs
   ==========================================================  ==============================  ===============================
   results bit-exact against the model                         datasheet 1 and 14              all case runs
   sequencer operations, delay slots, loops, stacks            datasheet 4.2 and 4.3           apb, every case
   error stops and STATUS                                      datasheet 4.4                   apb, errors
   illegal operations, ILLEGAL, cause 0 ahead of the other     datasheet 4.2 and 4.4,          illegal, apb
   rules, cleared by ``start`` (release 1.3)                   interface 2 and 5
   ``done`` timing and start from CONTROL.ENTRY                datasheet 5, interface 1        apb, every case
   instructions completed after ``rst_n`` falls                datasheet 5                     reset (inflight case)
   global-OR after ``rst_n``                                   datasheet 3.3                   reset (inflight case)
   SR write followed by a bubble                               datasheet 3.2                   arith
   mesh, zero beyond the array edges, edge selects, global-OR  datasheet 3.3                   mesh
   H service order and back-pressure                           datasheet 7.2 and 7.3           errors, stalls, apb
   exchange after a late reload or release in each cycle of    datasheet 7.2                   gaps (service case)
   the window, shift plane held at its 32nd shift
   one exchange at the end of a window whose last edges carry  datasheet 7.2 and 10.1          add16
   a zero element control word (SR length 1, bubbles)
   early and missing ``tlast``                                 datasheet 7.4                   errors, apb
   sustained rate of one sample per cycle                      datasheet 7.6                   workload
   masked add within 70 cycles                                 datasheet 7.6                   add16
   reset lengths and outcomes                                  datasheet 8.2, interface 6      reset
   reset bypass of ``test_mode``                               interface 1, datasheet 8.2      reset
   SR write source, taps at lengths 32 and 5                   datasheet 3.2                   arith
   masked PEs keep A, P, B, C and SR in every PE               datasheet 3.2                   idle
   address map, registers, APB transfers                       interface 2 and 3               apb
   meeting requests                                            interface 5                     apb, errors, stalls, reset
   frames in order, none lost or repeated                      interface 4                     every case, gaps
   ==========================================================  ==============================  ===============================

6. Figures
==========

The runs print the figures below. A run fails its own check where the
specification gives a limit.

.. table:: Figures

   ==============================  =========  ===========================================================
   Figure                          Run        Measurement
   ==============================  =========  ===========================================================
   ``add16_cycles``                add16      cycles from start to ``done`` of the masked add, at most 70
   ``in_samples_per_kcycle``       workload   input samples per 1,000 cycles in the steady part
   ``out_samples_per_kcycle``      workload   output samples per 1,000 cycles in the steady part
   ==============================  =========  ===========================================================

``add16_cycles`` is n for ``start`` high in cycle t and ``done`` high in
cycle t + n. It is the shortest start-to-done interval of the add16 case,
since the load and unload runs of that case are longer. The DONE of the
add, like that of every program that runs without the streams, carries the
model's count (66), and the run fails on any other count.

The steady part starts at the last beat of the first output frame and ends
at the first beat of the last input frame. Each rate is counted over whole
frames inside it: from the first beat of the first frame that starts in the
steady part to the first beat of the last frame that starts in it, at 512
samples a frame. A stream with no whole frame inside the steady part is
measured over all its frames, and the run says so.

7. Run time
===========

The slice simulates at about 8,000 ``clk`` cycles per second in
Verilator with the latch model of the clock gate cell that sign-off uses,
and at about 2,800 with the PDK's cell model, less when the machine is
loaded. Most of the time goes to the trigger evaluation of the gated clocks.
The eleven runs simulate 338,200 cycles. They took 37.5 s together in the
last bench run of sign-off, whose limit is 40 s, and 42 s and 44 s in two
earlier runs of the same commit on a loaded machine. The APB test with the
float case and the idle case take over a third of the time. The illegal run
of release 1.3 adds 12,900 cycles, which took 2.1 s in the bench check of
the changed slice's sign-off. In the bench check of the changed slice
with the model's rule for an error stop in the first word, all 16 items
passed and the twelve runs took 40 s in all on a loaded machine. The H
reload and release steps bring the illegal run to 13,108 cycles, which took
1.4 s in the next bench check of the changed slice, where all 16 items
passed and the twelve runs took 42 s on a loaded machine.

8. Not checked
==============

The items below are not checked by these runs.

* Release 1.3: M after the dropped read of an illegal word, because every
  later program reads before it uses M.
* Release 1.3: an illegal H reload is run only in RELEASED and an illegal
  release only in EXCHANGED. A release that took effect in WRITTEN would
  change no port value unless a window waited for the exchange.
* Release 1.3: a stack error in an illegal word, which the encoding rules
  out, since only CALL, RET and LOOP push or pop.
* Release 1.3: after ``rst_n`` in the stop cycle, only STATUS, the absent
  ``done`` and the next start are checked.

* A STATUS write meeting a FRAME_ERR set in the same cycle.
* The scan mode. ``test_mode`` is checked only through the reset bypasses.
* The address register increments, other than through the case programs.
* The edge of the core-side CONTROL write is found from the start sweep,
  and the edge selects are checked against it. A design that took both one
  edge later would pass.
* The global-OR tested before P is first written after power-on, which is
  the OR of P bits that are not reset (datasheet 3.1). After ``rst_n`` it is
  well defined and checked, because the tile registers it at every edge of
  its clock, which runs through the reset and one edge after it, so the
  sequencer cannot test it before it holds the OR of the kept P.
* Which access, if any, the APB start state hands the core in the split
  power-on. Its address and data are random, so CONTROL is reported and
  cleared there, not compared (interface 6.1).
* Reset edges at other relations between the two clocks. The bench clocks
  keep one phase, so the sweeps meet each ``clk`` cycle of a transfer but
  only the five ``clk`` to ``pclk`` relations of the 40 ns pattern, and an
  edge of one clock never falls within a setup or hold time of the other.
  The windows are stated in synchronizer edges, which holds for any phase,
  but a synchronizer that resolves late is not simulated.
* The tile clocks stopping after the work ends (datasheet 12). A probe of
  the tile clock pins by hierarchical name works on RTL and on both
  netlists, but the mutant check builds a flattened copy of the slice in
  which the name does not exist and the bench does not build, so the probe
  was taken out. The idle power check measures the effect.
* The unit gates of the corner-turns and the sequencer (datasheet 12).
  Since release 1.1 the testbench is held as released in 1.0, so no test
  was added for them. The bench's absolute start-to-done counts, HALT at
  15 cycles and add16 at 66 cycles pass unchanged on RTL and on both
  netlists, which shows that no gate costs a cycle where the cases reach.
  A unit gate held open changes no port value and is caught by the idle
  power check alone (run M4). A bench test that would see it, such as a
  count of unit clock edges against the cycles that need them, would
  change ``tb/``.

9. Known weaknesses
===================

For release 1.3 the sign-off mutant check of the changed slice
(``make function-pea_slice_eco`` at commit ``f3740d1``) passed with the
two survivors of release 1.2 below and one mutant set aside by rule.
None of the drawn mutants lay in the new logic, so thirteen mutants of it
were made by hand in ``pea_seq`` and run at commit ``d92d926`` on the
patched copy of the sources. Each was run with the apb, errors and illegal
runs of the changed slice, with the plusargs of its design description and
the bench built as the bench check builds it. The unmutated copy passes all
three runs. The errors run fails on none of the mutants.

The H reload and release mutant survived that round, so two steps were
added to the illegal run, H reload and H release and unload (section 4.4).
That mutant, each of its two halves, and the two mutants that only the
illegal run had caught were then run again with the illegal run alone,
which the unmutated copy passes. The table below gives the runs that fail
and the first error of the illegal run, from the later round where a
mutant was run in both.

.. table:: Hand-made mutants of release 1.3

   ==========================================  ==============  ===================================================
   Mutant                                      Caught by       First error of the illegal run
   ==========================================  ==============  ===================================================
   code 11 not illegal (op >= 12)              illegal, apb    start to done 16 cycles, the model gives 6
   code 15 not illegal                         illegal, apb    start to done 92 cycles, the model gives 20
   illegal term left out of the fault          illegal, apb    start to done 16 cycles, the model gives 6
   illegal term left out of the issue          illegal, apb    start to done 15 cycles, the model gives 6
   cause 1 in place of 0                       illegal, apb    STATUS 000f0026, expected 000f0022
   cause 3 in place of 0                       illegal, apb    STATUS 000f002e, expected 000f0022
   ILLEGAL not cleared by ``start``            illegal, apb    STATUS 0031002e, expected 0031000e
   ILLEGAL not reset by ``rst_n``              illegal         STATUS 00000020, expected 00000000
   ILLEGAL set on every error stop             illegal, apb    STATUS 0031002e, expected 0031000e
   ILLEGAL set without a valid word            illegal         STATUS 00550020, expected 00550000
   STATUS bit 5 stuck at 0                     illegal, apb    STATUS 000f0002, expected 000f0022
   STATUS bit 5 taken from ERROR               illegal, apb    STATUS 0031002e, expected 0031000e
   H reload and release of an illegal word     illegal         STATUS 008a000a, expected 00920022
   H reload of an illegal word alone           illegal         STATUS 008a000a, expected 00920022
   H release of an illegal word alone          illegal         start to done 6 cycles, the model gives 17
   ==========================================  ==============  ===================================================

The H reload and release mutant lets an illegal word pulse the H reload or
release while it stops the run. It survived all three runs of the first
round. It now fails at the unload, whose first reload finds the state moved
by the H reload step and stops with cause 2 (STOP_PC 138 in place of the
illegal release at 146). With the release pulse alone, the state leaves
EXCHANGED at the illegal release, and the H write of the run after it stops
with cause 2 after 6 cycles. Two mutants of the first round fail the
illegal run alone, and each gives one error in both rounds. ILLEGAL not
reset fails at the ``rst_n`` sweep, and ILLEGAL set without a valid word
fails at the word behind a HALT.

The sign-off mutant check leaves the survivors below, at the slice in run
M3 and at the tile in run M1. None of them changes the slice ports after a
reset, so they are recorded as equivalent with the reasoning given.

.. table:: Surviving mutants

   ================================================  ===========================================================
   Mutant                                            Reason
   ================================================  ===========================================================
   ``tile_busy`` held at 1 in ``pea_slice``          equivalent at the ports: the root gates stay open, and every
                                                     tile register either loads through its own enable or, idle,
                                                     takes the value it already holds. Only the power changes,
                                                     and the idle power check fails on it (run M2)
   ``colctl_update_q`` held at 1 in ``pea_tile``     equivalent after reset: the column control registers load
                                                     in every cycle, always the north register's value that
                                                     they already hold, and reset clears both copies together
   ``~rst_n`` inverted in ``ctl_update`` of          equivalent in the slice: in reset the north register keeps
   ``pea_tile`` (tile level)                         a repeated word for one edge, but the broadcast register
                                                     clears at the same edge and the next edge clears it, while
                                                     the column control clears from its own reset term
   ================================================  ===========================================================

The ``~rst_n`` term of the column control gate enable in ``pea_colctl`` is
caught by the inflight case, which counts the operations that complete
after ``rst_n`` falls. The ``bc_sp`` term of the element enable in
``pea_bcast`` survived run M1 and is caught since run M3 by the add16 case,
whose load ends its last window on a zero element control word
(section 3).

10. 135 MHz grade
=================

At the 135 MHz grade the bench runs with ``clk`` at 7.4 ns from a copy of
the release 1.3 sources with one more patch on the bench
(``eco/tb_135.patch``, built in ``build/eco/src_135`` by
``make eco-src-135``). Both 135 MHz design descriptions take their bench
from that copy, and the tile's bench reads the release 1.3 slice around
the tile. ``tb/`` is unchanged.

The patch concerns the clock phases. ``clk`` and ``pclk`` repeat every
40 ns at 8 ns, with one ``pclk`` falling edge inside a low half of ``clk``
at which the sweeps of the reset test launch their transfers. At 7.4 ns
they repeat every 740 ns, and such an edge meets ``clk`` at 18 phases. An
undisturbed transfer ends 149.0 ns after its launch at some phases and
129.0 ns at others, so each ``rst_n`` sweep and each sweep of both resets
now takes an undisturbed reference at every phase and judges each launch
against its own. The common period is computed from the two clock periods.
A ``pclk`` falling edge on a ``clk`` edge launches nothing, and a
``presetn`` assertion that would meet a ``clk`` edge falls 0.1 ns after
it. At 8 ns the patched bench runs exactly as the released one.

The table below gives the fault cases that the reset run must fail at
7.4 ns (``make check-faults-bench-135``), with the sweep errors of each.

.. table:: Fault cases of the 135 MHz bench

   =================  ==================================================  ==========
   Case               Fault                                               Errors
   =================  ==================================================  ==========
   ``one_reference``  one undisturbed reference for every launch          4
   ``late_reset``     ``rst_n`` seen one ``pclk`` cycle late over APB     31
   ``late_ack``       acknowledge seen one ``pclk`` cycle late over APB   15
   =================  ==================================================  ==========

The runs, the failing lines before the patch and the open items are in the
record of the testbench at 7.4 ns (runs R1 to R8). The APB test's start
sweeps and the edge select check keep the fixed-phase launch of 8 ns, and
at 7.4 ns their launches meet several ``clk`` phases. They pass at ten
``pclk`` phases with the same outcome, but the written edge that they find
could move by one cycle between launches.
