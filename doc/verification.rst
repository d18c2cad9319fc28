.. ===========================================================================
.. verification.rst
.. Slice testbench runs, checks and figures
.. ===========================================================================

================================
Conchoid-PEA slice verification
================================

1. Testbench
============

The slice is tested by one self-checking testbench, ``pea_slice_tb``, which
holds the slice once as ``dut`` and drives it through its ports only. Every
tile is tested in place, so the tile's sign-off takes ``dut.u_tile0`` from
the same runs. The same files run at both grades, with the ``clk`` period of
the configuration (section 2.1). Expected results come from the case files
written by the reference model's generator, and from the specification for
the directed tests. The testbench overrides no parameter, uses no DPI and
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
``pclk`` at 20 ns, started 3.3 ns late (``+pclk_phase_ns``). Sign-off passes
the ``clk`` period of the configuration's design description, which is
8 ns at the 125 MHz grade and 7.4 ns at the 135 MHz grade. The two clocks
are asynchronous to the slice. Every input changes on a falling edge of its
clock and every output is read there, half a period away from the edges
that the slice uses.

At 8 ns the two clocks repeat every 40 ns and their edges never coincide.
At 7.4 ns they repeat every 740 ns (100 ``clk`` and 37 ``pclk`` cycles), and
one ``pclk`` falling edge in that pattern falls on a ``clk`` rising edge.
The bench starts no transfer on that edge, and a ``presetn`` assertion that
would meet a ``clk`` edge falls 0.1 ns after it, because the order of two
events at the same instant is not defined in simulation.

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
it names. Every transfer of a sweep is launched 1 ns after a ``pclk``
falling edge that lies inside a low half of ``clk``. Its request and its
acknowledge each cross between the clocks, so its ready edge moves by one
``pclk`` cycle with the phase of the launch against ``clk``. Each sweep
therefore first times an undisturbed transfer of the same kind at every
launch phase of the common period of the two clocks, one phase at 8 ns and
18 at 7.4 ns, and judges every interrupted transfer against the ready edge
of its own phase. The common period is computed from the two periods as
the clock generators round them. A launch without a reference fails the
run, and so does a common period over 2 us, which would stretch the sweeps
past their time budget. At 8 ns the sweeps run exactly as with a single
reference.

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

The script is executed as the case contract describes, with the
operations below added or extended.

.. table:: Script operations beyond the case contract

   ============  ===============================================================
   Operation     Action
   ============  ===============================================================
   STATUS        with ``arg[27]`` set, compares the STATUS fields in bits 24:0
                 (STOP_PC, ILLEGAL, FRAME_ERR, CAUSE, ERROR, RUNNING), and
                 otherwise bits 4:0
   CLRERR        writes ``arg`` to STATUS, or FRAME_ERR alone when ``arg`` is 0
   14 (SENDCUT)  sends the next frame of ``in.hex`` cut to ``arg[8:0]`` + 1
                 beats, with ``tlast`` on the last beat unless ``arg[9]`` is
                 set (errors and illegal cases)
   15 (RESET)    holds ``rst_n`` low for ``arg`` cycles (32 at least) whatever
                 the core is doing, then waits until BRIDGE.CORE_RESET reads 0
                 (inflight and illegal cases)
   ============  ===============================================================

In the illegal case every ``done`` must follow a start that was taken, so a
``done`` that survives a reset fails the run. At END the receiver stays
ready for another 600 cycles, and any beat in that time fails the run.
``+cases=DIR`` reads the case folders from DIR in place of ``tests/cases``.

3. Runs
=======

The runs are listed below with their plusargs. Sign-off adds
``+period_ns`` with the ``clk`` period of the configuration. The simulated
times are those of the bench checks of runs F65 (8 ns) and F66 (7.4 ns),
the slice's sign-off runs of the 2.0 record.
The tile's configurations take the first eleven runs, without the illegal
run.

.. table:: Runs

   ========================================  ======  ======  ==================================================
   Plusargs                                  8 ns    7.4 ns  Content
                                             (us)    (us)
   ========================================  ======  ======  ==================================================
   ``+test=workload``                        64      60      six frames streamed through the stream routine,
                                                             stream figures
   ``+test=add16``                           50      47      load at SR length 1, masked 16-bit add, unload,
                                                             ``add16_cycles``
   ``+test=arith``                           141     130     16-bit subtract, 16 x 16 multiply, SR tap writes
                                                             at lengths 32 and 5
   ``+test=apb+float``                       821     766     directed APB test, then binary32 add and multiply
   ``+test=mesh``                            99      91      mesh transfers, edge selects, edge rows and
                                                             columns, global-OR loop
   ``+test=gaps``                            326     302     single frames between idle gaps from reset,
                                                             then the service case
   ``+test=stalls +seed=1``                  115     106     random valid, random ready with a long stall
   ``+test=stalls +seed=2 +ready=random``    99      91      random valid and random ready, other seed
   ``+test=errors``                          62      58      H order, port collision, stack, early and
                                                             missing ``tlast``
   ``+test=idle``                            530     490     one frame with the masked register
                                                             stores, then 60,000 idle cycles
   ``+test=reset +power_on=split``           405     427     random start state (``+verilator+rand+reset+2``,
                                                             seed 5), split power-on, directed reset test
                                                             on the workload, then the inflight case
   ``+test=illegal``                         105     97      illegal operations in every position, then add16
                                                             (section 4.4)
   ========================================  ======  ======  ==================================================

The reset run is the only one that is longer at 7.4 ns, because each of
its four sweeps first times 18 undisturbed transfers in place of one.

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
                                    on unused codes, WAIT, codes 11 to 15 each after a NOP
                                    as an illegal stop (ERROR, ILLEGAL, cause 0, STOP_PC at
                                    the code, ``done`` 15 cycles after start), SETSR, LDAR,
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

On an RTL that runs codes 11 to 15 as NOP, the sequencer step fails with
two errors for each code.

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

The illegal case is generated by the model, so every ``done`` count and
every STATUS word is the model's, and
each illegal stop is also compared with the address and the count that the
datasheet gives (sections 4.4 and 5). Every stop is followed by a STATUS
read that compares bits 24:0: ERROR, CAUSE, ILLEGAL, STOP_PC and RUNNING.
The codes 11 to 15 each appear in at least one position. The steps below
run in this order after one frame is loaded.

.. table:: Illegal operation run

   ==================================  =======================================================
   Step                                Checks
   ==================================  =======================================================
   first word after start              ``done`` 6 cycles after start, STOP_PC at ENTRY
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

The ``done`` of each stop follows the rule of the datasheet (section 5):
a stop in decode cycle d gives ``done`` in cycle max(d + 2, L + 11), where
L is the decode cycle of the run's last issued word, and d + 2 when the run
issued nothing before it. On an RTL that runs the illegal words as NOP, the
run fails with "BENCH FAIL (49 errors)", the first being "case illegal:
start to done 16 cycles, the model gives 6". The run passes in F65 and F66.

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
   rules, cleared by ``start``                                 interface 2 and 5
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

Runs F65 and F66 gave ``add16_cycles`` 66 and 1,000 input and 1,000 output
samples per 1,000 cycles, and the tile's run F64 gave the same figures.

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
loaded. Most of the time goes to the trigger evaluation of the gated
clocks. The design description allows the runs 40 s of processor time
together. The times of the sign-off runs are given below.

.. table:: Processor time of the bench runs

   ===  =====  ======  ====  ========  =====================================
   Run  Level  Period  Runs  Time (s)  Largest runs (s)
   ===  =====  ======  ====  ========  =====================================
   F65  slice  8 ns    12    35.1      apb+float 9.0, reset 6.5, idle 5.4
   F66  slice  7.4 ns  12    35.1      apb+float 10.9, reset 7.0, idle 4.9
   F64  tile   7.4 ns  11    31.4      apb+float 8.5, reset 5.5, idle 4.3
   ===  =====  ======  ====  ========  =====================================

The times are the sum of the simulator's own processor time of each run.
In release 1.6, run F42 went over the 40 s by 1.4 s on a machine that ran
three slice sign-offs side by side; the sign-off command notes such an
excess, because it slows the gate-level and mutant checks, and does not
fail on it. The illegal run adds about 1 s.

8. Not checked
==============

The items below are not checked by these runs.

* M after the dropped read of an illegal word, because every later program
  reads before it uses M.
* An illegal H reload is run only in RELEASED and an illegal release only
  in EXCHANGED. A release that took effect in WRITTEN would change no port
  value unless a window waited for the exchange.
* A stack error in an illegal word, which the encoding rules out, since
  only CALL, RET and LOOP push or pop.
* After ``rst_n`` in the cycle of an illegal stop, only STATUS, the absent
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
* Reset edges at other relations between the two clocks. The sweeps meet
  every ``clk`` cycle of a transfer, but only the launch phases of the
  bench's fixed clock phases: one at 8 ns and 18 at 7.4 ns. An edge of one
  clock never falls within a setup or hold time of the other. The windows
  are stated in synchronizer edges, which holds for any phase, but a
  synchronizer that resolves late is not simulated.
* The APB test's sweeps of ``start`` against a store write and against a
  CONTROL write, and the edge select check that uses the edge found by the
  second, assume the single launch phase of 8 ns. At 7.4 ns their launches
  meet different ``clk`` phases, so the edge that they find could move by
  one cycle between launches. They pass in F66 (and did in F43), and passed in the
  simulator at ten ``pclk`` phases with the same outcome at each (record
  of runs R1 to R8, section 6).
* The ``presetn`` sweeps and the step after a request meet whatever phase
  the earlier steps leave. They passed at the same ten ``pclk`` phases.
* The tile clocks stopping after the work ends (datasheet 12). A probe of
  the tile clock pins by hierarchical name works on RTL and on both
  netlists, but the mutant check builds a flattened copy of the slice in
  which the name does not exist and the bench does not build, so the probe
  was taken out. The idle power check measures the effect.
* The unit gates of the corner-turns and the sequencer (datasheet 12). No
  bench test counts their edges. The bench's absolute start-to-done
  counts, HALT at 15 cycles and add16 at 66 cycles, pass on RTL and on both
  netlists, which shows that no gate costs a cycle where the cases reach. A
  unit gate held open changes no port value and is caught by the idle power
  check alone (run M4).

9. Mutants and survivors
========================

9.1 Sign-off mutant check
-------------------------

The sign-off mutant check draws mutants of the RTL, runs the bench on each
and counts a mutant caught when a run fails. The slice was checked at both
grades and the tile at 7.4 ns on the present RTL and bench, with the
results below. Both slice runs drew the same mutants. The bars are 85% of
the draw over all modules and 70% of the draw over control logic.

.. table:: Mutant checks of the present bench

   ===  =====  ======  ===============  ==============  ======================================
   Run  Level  Period  All modules      Control         Survivors
   ===  =====  ======  ===============  ==============  ======================================
   F65  slice  8 ns    29 of 30, 96.7%  19 of 20, 95%   ``tile_busy``, ``colctl_update_q``
   F66  slice  7.4 ns  29 of 30, 96.7%  19 of 20, 95%   ``tile_busy``, ``colctl_update_q``
   F64  tile   7.4 ns  29 of 30, 96.7%  20 of 20, 100%  ``~rst_n`` in ``ctl_update``
   ===  =====  ======  ===============  ==============  ======================================

Besides these, the slice draw held two mutants that the check proved
equivalent (the enable of the output corner-turn's store gate held at 1,
and the first stage of the APB request synchronizer left without reset) and
one that it set aside by its rule on RAM pins and word order and drew
again (an address bit of an output staging SRAM inverted). The tile draw
held three mutants proved equivalent and one more in the control draw. No
drawn mutant lies in the illegal-operation logic of ``pea_seq``, which the
hand-made mutants of section 9.3 cover.

9.2 Survivors
-------------

None of the survivors changes the slice ports after a reset, so each is
recorded as equivalent with the reasoning given below. The same three
survived in runs M3 (slice) and M1 (tile).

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
``pea_bcast`` is caught by the add16 case (run M3), whose load ends its last
window on a zero element control word (section 3).

9.3 Hand-made mutants of the illegal-operation logic
----------------------------------------------------

Thirteen mutants of the illegal-operation logic were made by hand in
``pea_seq`` and run at commit ``d92d926`` with the apb, errors and illegal
runs, with the plusargs of the design description. That commit holds the
present RTL and bench but for the bench's changes for 7.4 ns, which leave
every run at 8 ns as it was (section 2.1). The unmutated RTL passes all
three runs, and the errors run fails on none of the mutants.

The H reload and release mutant survived that round, and the illegal run
gained its H reload and H release steps for it (section 4.4). That mutant,
each of its two halves, and the two mutants that only the illegal run had
caught were then run again with the illegal run alone, which the unmutated
RTL passes. The table below gives the runs that fail and the first error of
the illegal run, from the later round where a mutant was run in both.

.. table:: Hand-made mutants of the illegal-operation logic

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
release while it stops the run. It fails at the unload, whose first
reload finds the state moved by the H reload step and stops with cause 2
(STOP_PC 138 in place of the illegal release at 146). With the release
pulse alone, the state leaves EXCHANGED at the illegal release, and the H
write of the run after it stops with cause 2 after 6 cycles. Two mutants
fail the illegal run alone, each with one error. ILLEGAL not reset fails at
the ``rst_n`` sweep, and ILLEGAL set without a valid word fails at the word
behind a HALT.

10. Both grades
===============

The testbench runs unchanged at both grades. Its checks at each grade on
the present RTL gave the results below, with every run passing.

.. table:: Bench checks at both grades

   ===  =====  ======  ====  ==========================  ==========================
   Run  Level  Period  Runs  Line coverage               Branch coverage
   ===  =====  ======  ====  ==========================  ==========================
   F65  slice  8 ns    12    866 of 866 (at least 90%)   319 of 319 (at least 90%)
   F66  slice  7.4 ns  12    866 of 866                  319 of 319
   F64  tile   7.4 ns  11    164 of 164                  69 of 69
   ===  =====  ======  ====  ==========================  ==========================

The phases of section 2.1 matter at 7.4 ns. An undisturbed CONTROL write
ends 149.0 ns after its launch when it is launched 1.1 to 3.5 ns after a
``clk`` falling edge, and 129.0 ns after it from 3.7 to 4.5 ns (record of
runs R1 to R8, section 2). A sweep judged against a single reference
reports a correct reply at the other phase as an error, which is the first
fault case below.

``make check-faults-bench`` runs the reset test at 7.4 ns in the simulator
on the sources and on each fault case of ``tests/cases/bench_135``. It
fails unless the sources pass and every case fails with an error of a reset
sweep, and a case that does not build counts as missed. The cases and the
sweep errors of each are given below, from run R7.

.. table:: Fault cases of the reset sweeps at 7.4 ns (run R7)

   =================  ======  ==================================================  ======
   Case               Kind    Fault                                               Errors
   =================  ======  ==================================================  ======
   ``one_reference``  bench   one undisturbed reference for every launch          4
   ``late_reset``     design  ``rst_n`` seen one ``pclk`` cycle late over APB     31
   ``late_ack``       design  acknowledge seen one ``pclk`` cycle late over APB   15
   =================  ======  ==================================================  ======

``one_reference`` passes at 8 ns (run R8), where there is one phase. The two
design faults also fail at 8 ns, with 28 and 15 errors. The fault cases run
in the simulator from a four-state start, while sign-off runs the bench in
Verilator from a random start, and only the reset run is repeated for them.
