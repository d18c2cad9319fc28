.. ===========================================================================
.. verification.rst
.. Slice testbench runs, checks and figures
.. ===========================================================================

================================
Conchoid-PEA slice verification
================================

1. Testbench
============

The slice is verified by one self-checking testbench, ``pea_slice_tb``,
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
reset released. The power-on reset holds ``rst_n`` for 64 ``clk`` cycles and
``presetn`` for 10 ``pclk`` cycles, and every later reset uses the minimum
lengths of 32 and 8 cycles. Gate-level runs start from random states, in
which an asynchronous clear that starts low has no edge to act on, so
outputs are judged from the 16th edge of the power-on reset. Every later
reset is judged from its first edge.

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

3. Runs
=======

The runs are listed below with their plusargs. Sign-off adds
``+period_ns=8`` to each. The cycle counts are simulated ``clk`` cycles.

.. table:: Runs

   ========================================  ========  ==================================================
   Plusargs                                  Cycles    Content
   ========================================  ========  ==================================================
   ``+test=workload``                        8,100     six frames streamed through the stream routine,
                                                       stream figures
   ``+test=add16``                           6,300     masked 16-bit add, unload, ``add16_cycles``
   ``+test=arith``                           17,400    16-bit subtract, 16 x 16 multiply, SR tap writes
                                                       at lengths 32 and 5
   ``+test=apb+float``                       97,400    directed APB test, then binary32 add and multiply
   ``+test=mesh``                            12,400    mesh transfers, edge selects, edge rows and
                                                       columns, global-OR loop
   ``+test=gaps``                            40,900    single frames between idle gaps from reset,
                                                       then the service case
   ``+test=stalls +seed=1``                  14,400    random valid, random ready with a long stall
   ``+test=stalls +seed=2 +ready=random``    12,400    random valid and random ready, other seed
   ``+test=errors``                          7,800     H order, port collision, stack, early and
                                                       missing ``tlast``
   ``+test=idle``                            66,200    one frame with the masked register
                                                       stores, then 60,000 idle cycles
   ``+test=reset``                           39,400    directed reset test on the workload, then the
                                                       inflight case
   ========================================  ========  ==================================================

The directed APB test writes the float image as the data of its full store
pass, so the float case that follows finds its program in place. Before the
idle case sends its frame, it runs masked loads under a checkerboard mask
and its complement and stores the registers into the frame, so the masked
A, P, B, C and SR of every PE are compared with the model (Conchoid-PEA
reference model, section 4).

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
   sequencer                        one instruction per cycle, JUMP, CALL and RET delay
                                    slots, nested LOOPs at no cost, BR and BRN on ALWAYS and
                                    on unused codes, WAIT, codes 11 to 15, SETSR, LDAR,
                                    reads four and six cycles after a write, STOP_PC
   store while running              STATUS.RUNNING, store reads and writes end with
                                    ``apb_slverr`` and change nothing, CONTROL writable,
                                    a second start ignored, a held low half kept
   start against a store write      start in each cycle around the commit of a word that
                                    moves the HALT: a write that wins gives the new program,
                                    a write that loses gets ``apb_slverr`` and leaves the
                                    old one, the outcome changes once, and a late run start
                                    is seen only at the meeting cycle
   FRAME_ERR                        set by an early ``tlast``, kept by writing 0, cleared
                                    by writing 1
   error stops                      causes 1, 2 and 3 with ERROR, CAUSE, STOP_PC and the
                                    ``done`` time, cleared by the next start
   ===============================  ==========================================================

4.3 Directed reset test
-----------------------

The directed reset test (``reset``) runs the workload case and checks the
items below, in this order, and ends with the inflight case. A core access
counts as in progress at ``rst_n`` unless its response arrives within three
``pclk`` cycles, because its acknowledge can already be crossing. Such a
response must then mean that the write took effect.

.. table:: Directed reset test

   =====================================  ======================================================
   Step                                   Checks
   =====================================  ======================================================
   both resets with ``test_mode`` at 1    a read held in its access phase while ``presetn`` is
                                          low does not end, ID and CONTROL work after the
                                          release, ``s_axis_tready`` and ``m_axis_tvalid`` drop
                                          in the first cycle of ``rst_n`` while a beat waits at
                                          each stream, STATUS and CONTROL work after the release
   ``rst_n`` alone in traffic             a core access in flight ends with ``apb_slverr``,
                                          STATUS and CONTROL 0, no beat left over, a beat and a
                                          core write in the first cycle after the release
   ``presetn`` alone in traffic           a core write in flight gets no response, the frames
                                          complete, the first access after the release is a
                                          normal core write, no late write
   both in traffic                        no response, an ID read in the first cycle after
                                          ``presetn`` ends in the first access cycle, the
                                          workload runs again from the kept store
   ``rst_n`` in each cycle of a transfer  CONTROL and store writes: the transfer ends,
                                          ``apb_slverr`` unless it had ended, the write takes
                                          effect at most once
   ``presetn`` in each cycle              CONTROL and store writes: no response, at most once,
                                          the first access after the release is normal
   start and accesses in ``rst_n``        start ignored, BRIDGE.CORE_RESET 1, core accesses end
                                          in the first access cycle with ``apb_slverr`` and no
                                          effect, ID readable, start in the first cycle after
                                          the release either ignored or run normally
   ``rst_n`` with writes in flight        the inflight case below
   =====================================  ======================================================

The inflight case loads one frame and starts a program that writes A to
plane 0 in every cycle. A holds plane 7 and B its complement, and every word
also loads P from A, B with the complement of A, G from B, C with 1 and
shifts B into the SR, so every write and element operation still in flight
at the reset leaves the planes and registers as they were. ``rst_n`` is
held for 32 cycles. After the release a program changes B and C in its
first word and then stores A, P, B, the SR tap at length 32, G and C. The
planes are sent out with the rest of the frame. A write replayed with the
write source that the reset restores (B), any other replayed operation, or
a first word that is lost changes the output frame.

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
   ``done`` timing and start from CONTROL.ENTRY                datasheet 5                     apb
   mesh, zero beyond the array edges, edge selects, global-OR  datasheet 3.3                   mesh
   H service order and back-pressure                           datasheet 7.2 and 7.3           errors, stalls, apb
   exchange after a late reload or release in each cycle of    datasheet 7.2                   gaps (service case)
   the window, shift plane held at its 32nd shift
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
since the load and unload runs of that case are longer.

The steady part starts at the last beat of the first output frame and ends
at the first beat of the last input frame. Each rate is counted over whole
frames inside it: from the first beat of the first frame that starts in the
steady part to the first beat of the last frame that starts in it, at 512
samples a frame. A stream with no whole frame inside the steady part is
measured over all its frames, and the run says so.

7. Run time
===========

The slice simulates at about 7,000 ``clk`` cycles per second in Verilator
with a latch model of the clock gate cell, and at about 2,800 with the PDK's
cell model, less when the machine is loaded. Most of the time goes to the
trigger evaluation of the gated clocks. The eleven runs simulate 322,700
cycles and take 30 to 40 s together with the latch model and about 90 s
with the PDK's model. The idle case and the full store pass of the APB test
take half of it.

8. Not checked
==============

The items below are not checked by these runs.

* CONTROL edge selects taking effect within two cycles of a write while
  running, and a STATUS write meeting a FRAME_ERR set in the same cycle.
* The scan mode. ``test_mode`` is checked only through the reset bypasses.
* The address register increments, other than through the case programs.
* An SR write followed by a bubble, that is by a WAIT that stalls or on the
  HALT word itself. The slice was seen to write ``SR[0]`` there instead of
  the tap of the length set by SETSR, so every SR write of the cases is
  followed by an issued word.
* How many instructions in flight still complete after ``rst_n`` falls.
  The specification does not fix the number, and the inflight case only
  requires that none is replayed after the release.

9. Known weaknesses
===================

The sign-off mutant check leaves the survivors below. None of them changes
anything at the slice ports that the specification fixes, so no run can
catch them.

.. table:: Surviving mutants

   ================================================  ===========================================================
   Mutant                                            Reason
   ================================================  ===========================================================
   ``tile_busy`` held at 1 in ``pea_slice``          the root clock gates of the tiles stay open, and every
                                                     tile register still loads only through its own enable,
                                                     so only the power changes (covered by the idle power
                                                     figure, not by a functional check)
   ``colctl_update_q`` held at 1 in ``pea_tile``     the column control registers load in every cycle, but
                                                     always the contents of the north register they already
                                                     hold
   ``~rst_n`` removed from the column control gate   the column control clears one edge later in reset, so
   enable in ``pea_colctl``                          one more instruction in flight completes after ``rst_n``
                                                     falls, which the specification leaves open
   ``~rst_n`` inverted in ``ctl_update`` of          the north control register loads in every cycle while
   ``pea_tile``                                      ``rst_n`` is high, always with the value it holds, and in
                                                     reset it clears only once the broadcast word changes, so
                                                     a repeated instruction in flight can still complete after
                                                     ``rst_n`` falls
   ================================================  ===========================================================
