.. ===========================================================================
.. model.rst
.. Reference model, assembler and microcode routines
.. ===========================================================================

===================================
Conchoid-PEA reference model
===================================

1. Design
=========

The reference model (``model/pea_model.py``) executes the microcode image of
the slice one issue slot per cycle. Each cycle either issues one
instruction or is a bubble, and every timing rule of the specification is
counted in these cycles. The PE array is held as 512-bit integers, one bit
per PE with bit ``16c + r`` for row r of slice column c, so a plane, a
register of all PEs and a frame plane have the same form.

The model covers the units below at the level given.

.. table:: Model coverage

   ==========================  ==================================================
   Unit                        Level
   ==========================  ==================================================
   Sequencer                   exact per cycle: fetch two words ahead of decode,
                               delay slots, loops at fetch, call and loop stacks,
                               WAIT stalls, LDAR, SETSR, HALT, error stops,
                               illegal operations (release 1.3)
   PE-memory port              exact: read at E-3, write at E+2, collision stop
   PE datapath                 exact, all 512 PEs, masking, mesh and edge selects
   Global-OR                   exact, OR of P after the instructions issued at
                               least 10 cycles earlier
   Shift plane and H service   windows of 32 shifts, H states, result marks,
                               zero planes, output frames of 16 result planes
   Corner-turns and streams    whole frames at one beat per two cycles, two
                               staging frames each way, tlast faults
   ==========================  ==================================================

The shift plane is modeled at the level of windows, so stream timing is
approximate. The routines synchronize only through WAIT EX and the stream
conditions, and their results and output frames do not depend on that
timing. An instruction that reads S in the middle of a window sees the plane
of the last exchange.

2. Timing rules
===============

The model applies the counts below, with d the decode
cycle of an instruction and E = d + 7 its PE update edge.

.. table:: Cycle rules

   =========================================  ===================================
   Rule                                       Model
   =========================================  ===================================
   read issued k cycles after a write         k >= 6 new plane, k <= 4 old plane,
                                              k = 5 stop with cause 1 at the read
   global-OR tested in cycle d                OR of P after instructions issued
                                              in cycle d - 10 or earlier
   first decode after ``start`` in cycle t    cycle t + 4
   ``done`` after a HALT decoded in cycle d   high in cycle d + 11
   ``done`` after an error stop in cycle d    high in cycle max(d + 2, L + 11),
                                              L the decode cycle of the run's
                                              last issued instruction (release
                                              1.3 model; release 1.2: d + 10)
   ``rst_n`` falling in cycle r               element operations of instructions
                                              decoded up to r - 6 complete, their
                                              writes up to r - 8
   =========================================  ===================================

A program of N instructions without bubbles therefore runs from ``start``
to ``done`` in N + 14 cycles. The masked 16-bit add and its HALT issue 52
instructions and take 66 cycles.

The model of release 1.3 keeps ``op`` as decoded, and a word with ``op`` 11
to 15 is illegal. Release 1.2 and earlier ran such a word as NOP. An illegal
word is checked in its decode cycle ahead of the port, H order and stack
rules, and stops the run with cause 0 and STATUS.ILLEGAL (bit 5). Nothing of
it is issued, so its element part, read, write, increments and H operation
are dropped, and ``done`` follows as after any error stop. ``start`` and
``rst_n`` clear ILLEGAL with ERROR and CAUSE.

3. Assembler
============

``model/asm.py`` encodes the word format of the specification and
``pea_pkg`` field by field and resolves labels. Routines are Python
functions that emit into a ``Program``. Its ``rep`` call folds a repeated
group of words into a LOOP whose word carries the first issue, so repeated
bit-serial steps cost four to six words.

Every word that reads is placed by the assembler so that it does not issue
exactly five cycles after a write on a straight path, and NOP words are
added where needed. Loop bodies are left as written. A word that would
encode as zero gets the logic table 0b1100, which nothing reads in a NOP,
because the bench loads only the words that are not zero. The assembler
then rejects the programs below.

.. table:: Rejected programs

   =============================================  ================================
   Program                                        Reason
   =============================================  ================================
   read 5 issues after a write, no WAIT or        port collision
   branch between, loop wraps included
   loop end fewer than three words after LOOP     loop ends are detected at fetch
   nested loops with one end, or overlapping      loop stack order
   static loop or call nesting deeper than 4      stack overflow
   branch in the delay slot of a branch           undefined fetch order
   LDAR and an increment of the same register     undefined order
   H write and H operation in one word            undefined order
   SETSR directly after an SR write               the write takes the next word's
                                                  length
   =============================================  ================================

The strict model also stops with ``TapChange`` when a SETSR that changes the
length issues in the cycle after an SR write, which covers such a word
reached by a branch.

From release 1.3 ``illegal(code, imm)`` emits a word with an illegal
operation code and any port and element fields, so that the illegal case
can build words that would break the other rules as well.

4. Routines
===========

The routines are in ``model/ucode``. The table gives the words each takes in
the store, the instructions it issues and its start-to-done count on the
model.

.. table:: Routines

   ======================  =====  ==========  ======  =============================================
   Routine                 Words  Issued      Cycles  Operation
   ======================  =====  ==========  ======  =============================================
   ``add16``               10     52          66      Z = X + Y where bit 0 of K is 1, else Z kept
   ``sub16``               9      51          65      Z = X - Y
   ``mul16``               121    631         645     signed 32-bit product, SR accumulator
   ``fadd``                196    1513        1527    binary32 sum, with ``tests`` and ``pack``
   ``fmul``                146    1844        1858    binary32 product, with ``tests`` and ``pack``
   ``tests`` and ``pack``  129                        subroutines shared by the float routines
   ``transfers``           26                 46      P moves in each direction, with edge inputs
   ``edge_zeros``          12     12          26      P of ones moved once each way, stored
   ``gor_loop``            11                 55      moves P north until the global-OR is 0
   ``sr_taps``             31     78          101     planes copied through the SR at two lengths
   ``writer``              6      3 a loop            writes A and turns P and B in every cycle
                                                      until a reset
   ``registers``           11     11          25      changes B and C, stores A, P, B, SR, G, C
   ``holds``               38     38          52      masked loads under a mask plane and its
                                                      complement, stores G, A, P, B, C, SR
   ``gor_probe``           10     7 or 9      21, 23  stores ones if the global-OR holds, else zeros
   ``clear_p``             3      3           17      clears P
   ``load``                15     5 a plane           stores N frames, aligned on IN_FIRST
   ``unload``              12     3 a plane           sends planes as output frames
   ``workload``            33     17 a plane          out = in + K at one sample per cycle
   ``late_service``        234    20 + d              out = in + K, d extra service cycles a plane
   ``illegal`` routines    126                        stops on illegal words in each position,
                                                      the port word and its read-back, an illegal
                                                      H reload and release (release 1.3)
   ======================  =====  ==========  ======  =============================================

The add writes the sum of bit i in the word that loads bit i + 1, so the
write takes the port cycle of the following sum word and the port is busy
in every cycle. Each stream routine serves a window with WAIT EX and the H
write in one word, then a reload or a release. A window with IN_VALID = 0
gets an H write to a scratch plane and a release, so it leaves no result.
``load`` can set an SR length in an extra first word. The add16 case loads
at length 1, so its last window ends on bubbles whose element control word
is zero, and the H write of its last plane shows a broadcast shift command
that did not fall.

``late_service`` is ``workload`` with a list of delays. Each window has its
own block of a WAIT EX and a CALL into a run of NOPs, entered so that d of
them issue before the shared rest of the service, which returns with the
reload or release. With 40 blocks of four words the delays cost 39 words of
NOPs rather than a routine per delay.

``sr_taps`` fills the SR from consecutive planes and then writes the tap
in every second word while the next planes shift in, so that each pass
copies its first eight planes through a delay of the SR length. The arith
case runs it at lengths 32 and 5. The last two writes at length 5 are made
in the word before a WAIT on the global-OR that stalls for nine cycles and
in the HALT word, so that a bubble follows each of them and must keep the
length. ``writer`` repeats one element operation that turns P and B over a
cycle of four, so the registers after a reset tell how many of the words
in flight completed, and its write repeats what the plane holds.

``holds`` checks that a masked PE with G = 0 keeps A, P, B, C and SR. It
runs two passes, with G from the mask plane and then from its complement,
so that every PE is masked in one of them. Each pass sets the registers
from two data planes and then issues one masked word whose every select
loads the complement of the value held (the SR at length 1). A PE that
updates while masked therefore changes its stored plane, whatever the
data. The idle case takes a checkerboard of PE rows and columns as its mask
plane, which has both G values in every row and column of every tile.

The multiply keeps the accumulator circulating through SR[30:0] and A. Each
multiplier bit takes one pass of 32 masked shifts, so a PE whose bit is 0
keeps its SR unchanged and stays aligned with the others.

The float routines work on 32 planes per operand. The add swaps the
operands in place so that a holds the larger magnitude, aligns the y
mantissa in the SR by masked shifts that gather the sticky bit, adds the x
mantissa while the sum shifts back in, and normalizes by holding each PE's
SR readout for as many steps as the sum has leading zeros. The multiply
forms the 48-bit product in the SR by shift and add. Both end in ``pack``,
which rounds to nearest even and applies the special results.

5. Float conventions
====================

Results are the correctly rounded binary32 values with the rules below.

* A zero or subnormal operand is taken as a zero of its sign.
* A result whose rounded value with gradual underflow is subnormal becomes a
  zero of the same sign. In the microcode an exponent of 0 before rounding
  forces a round up, which keeps exactly the results that round to 2^-126.
* Every NaN result is 0x7FC00000. Inf - inf and inf x 0 give it.
* An exact zero sum is negative only when both operands are negative.

6. Cases
========

``python3 model/gen_cases.py`` writes the bench cases into ``tests/cases``.
It builds each case's image, runs its script on the model command by command
and takes every expected value from that run: output frames, STATUS words,
mesh outputs and the DONE counts in the script comments. Each output frame
is also compared with arithmetic done directly in Python before the files
are written. The seeds are fixed, so the files only change when the
microcode or the model does.

The cases are listed below with the frames they send and receive.

.. table:: Cases

   ==========  ======  ===  =====================================================
   Case        In      Out  Content
   ==========  ======  ===  =====================================================
   workload    7       6    K, then 6 frames streamed through ``workload``
   add16       4       1    X, Y, K, W loaded at SR length 1, masked add, Z sent;
                            FIGURE in the script comments
   arith       3       4    difference, product low and high halves, SR taps at
                            lengths 32 and 5
   float       8       8    two rounds of 512 operand pairs, specials and
                            directed pairs first; sum and product, low half first
   mesh        3       2    transfers with the edge selects off and on, P of ones
                            moved to each edge with the edge inputs at ones and
                            the selects off, the global-OR loop and two probes
                            that branch 9 and 10 cycles after P is loaded
   gaps        6       5    single frames with idle gaps of 64 to 5000 cycles
   stalls      9       8    8 frames streamed for the bench's stall patterns
   errors      5       3    causes 2, 1 and 3, then an early and a missing tlast
   idle        1       1    one frame with a checkerboard in bit 15 loaded,
                            ``holds`` stored in planes 0 to 11, the frame sent,
                            then 60000 idle cycles
   inflight    1       1    ``rst_n`` during ``writer``, then ``registers``, the
                            global-OR of the kept P, P cleared, ``rst_n`` again,
                            the global-OR of zero, and the frame with the stored
                            planes
   service     6       5    K, then 5 frames through ``late_service`` with d of
                            0 to 39 in the order 11i mod 40, window by window
   illegal     6       1    illegal stops in each position, five cut frames,
                            the port word read back, add16 (release 1.3)
   ==========  ======  ===  =====================================================

Two cases need script commands beyond the bench contract. In the errors
case, command 14 (SENDCUT) queues the next frame of ``in.hex`` cut to
``arg[8:0] + 1`` beats, with tlast on the last beat sent, or on none when
``arg[9]`` is 1. In the inflight case, command 15 (RESET) holds ``rst_n``
for ``arg`` cycles from the cycle after the command. The model completes
the element operations and writes that the reset rule of section 2 lets
through and drops the others, halts the sequencer, clears CONTROL, STATUS,
the address registers and the streams, and keeps the PE registers and
memories. The generator also counts the completed operations of ``writer``
from the rule directly and compares the stored registers.

Every DONE of a program that runs without the streams carries the model's
start-to-done count in place of a timeout (bit 27 set, the count in bits
26:0), and the bench fails when it measures another count.

The illegal case of release 1.3 needs three more rules. A STATUS command
with bit 27 set expects bits 24:0 of STATUS, STOP_PC and ILLEGAL included.
CLRERR writes its argument to STATUS, or FRAME_ERR alone when it is 0, and
the model clears FRAME_ERR when bit 4 of the written value is 1. A DONE
counts the ``done`` of the last START, as the bench does, so a STATUS
write may lie between a START and its DONE while the run stops.

7. Checks
=========

``python3 model/check_float.py`` runs the float and integer routines on the
model over 16 rounds of 512 operand pairs and compares every result with
``model/reference.py``, which rounds exact rational results. The reference
itself is compared with the platform's binary32 rounding wherever the double
result is exact. The script exits with 1 on any difference. With ``--broken-reference`` the reference rounds ties
away from zero and wraps the product to 16 bits, and the check must fail.
``python3 model/check_sequencer.py`` runs small programs that pin down the
timing rules of section 2, the stack, H order and masking rules, and the
tap taken by an SR write.
``python3 -m unittest discover -s model -p 'test_*.py'`` runs both checks,
the run with the broken reference, and a regeneration of the cases that
must match the committed files. Release 1.3 adds seven tests of the
illegal operations: every code in the first word, ``done`` one cycle
before a HALT in its place, no effect of a word with a read, a write,
increments, every element select and a reload, the priority over a port
collision and an H write, a stop in a delay slot before the target, the
clearing by ``start``, and the exact STATUS and CLRERR commands. All seven
fail on the release 1.2 model.
