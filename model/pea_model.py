# ============================================================================
# pea_model.py
# Reference model of the Conchoid-PEA slice
# ============================================================================

from collections import deque

ROWS = 16
COLUMNS = 32
PES = ROWS * COLUMNS
FULL = (1 << PES) - 1
ROW0 = sum(1 << (ROWS * c) for c in range(COLUMNS))
ROW15 = ROW0 << (ROWS - 1)
COLUMN0 = (1 << ROWS) - 1
WORDS = 512
SR_BITS = 32
STACK_DEPTH = 4

# Sequencer operations and conditions
OP_NOP, OP_JUMP, OP_CALL, OP_RET, OP_LOOP, OP_BR, OP_BRN, OP_WAIT, \
    OP_LDAR, OP_SETSR, OP_HALT = range(11)
COND_GOR, COND_EX, COND_IN_VALID, COND_IN_FIRST, COND_ALWAYS = range(5)

# Write sources
WSRC_B, WSRC_A, WSRC_C, WSRC_G, WSRC_P, WSRC_H, WSRC_SR, WSRC_S = range(8)

# Error causes, with cause 0 for an illegal operation
CAUSE_ILLEGAL, CAUSE_PORT, CAUSE_H_ORDER, CAUSE_STACK = 0, 1, 2, 3
FIRST_ILLEGAL = 11

# H service states
RELEASED, EXCHANGED, WRITTEN, RELOADED = 'RELEASED', 'EXCHANGED', \
    'WRITTEN', 'RELOADED'

# Cycle offsets from the decode cycle of an instruction
READ_OFFSET = 4
WRITE_OFFSET = 9
COLLISION = WRITE_OFFSET - READ_OFFSET
DONE_OFFSET = 11
ERROR_DONE_MIN = 2
FIRST_DECODE = 4
GOR_AGE = 10

# An rst_n that falls in cycle r lets the element operations of instructions
# decoded up to cycle r - 6 complete, and their writes up to cycle r - 8.
RESET_ELEMENT_AGE = 6
RESET_WRITE_AGE = 8

FRAME_PLANES = 16
FRAME_BEATS = 256
BEAT_CYCLES = 2
WINDOW_SHIFTS = 32
H_QUIET = 9

# Reset windows, counted in rising edges of the clock named. Times are in ns.
START_IGNORED_EDGES = 2     # clk edges with rst_n high that still ignore start
CORE_VIEW_EDGES = (2, 2)    # clk edges with rst_n high, then pclk edges, until
                            # the APB side sees the core out of reset
RESET_SLVERR_EDGE = 3       # pclk edge after rst_n falls that ends an
                            # unanswered core access with apb_slverr
RESET_ACK_EDGES = 2         # pclk edges before apb_ready at which the
                            # acknowledge is sampled
STORE_COMMIT_EDGE = 4       # clk edge after the request rises from which
                            # rst_n no longer stops a STORE write
APB_START_EDGE = 3          # first pclk edge with presetn high that can start
                            # a transfer


def next_edge(after, period, first, count=1):
    """Time of the count-th rising edge after a time, for a clock whose
    first rising edge is at first."""
    edge = first + period * ((after - first) // period)
    while edge <= after + 1e-3:
        edge += period
    return edge + period * (count - 1)


def reset_reply(reset, start, undisturbed, clk, pclk):
    """Reply of a core access that rst_n meets: (slverr, ready edge). start
    is the transfer's start edge, undisturbed its ready edge without the
    reset, clk and pclk are (period, first edge)."""
    if reset > undisturbed - RESET_ACK_EDGES * pclk[0]:
        return False, undisturbed
    return True, max(start, next_edge(reset, pclk[0], pclk[1], RESET_SLVERR_EDGE))


def store_committed(reset, start, clk, pclk):
    """Whether a STORE write lands when rst_n falls at time reset. The
    request rises one pclk cycle after the start edge."""
    request = start + pclk[0]
    return reset > next_edge(request, clk[0], clk[1], STORE_COMMIT_EDGE)


def write_before_presetn(reset, start, clk, pclk):
    """Whether a STORE or CONTROL write takes effect when presetn falls at
    time reset: a clk edge must have seen its request before."""
    request = start + pclk[0]
    return reset > next_edge(request, clk[0], clk[1])


def core_view_edge(release, clk, pclk):
    """pclk edge from which core accesses are served after rst_n rises. A
    core access that starts at or before it ends with apb_slverr in its
    first access cycle and has no effect."""
    core = next_edge(release, clk[0], clk[1], CORE_VIEW_EDGES[0])
    return next_edge(core, pclk[0], pclk[1], CORE_VIEW_EDGES[1])


def apb_start_edge(release, setup_edge, pclk):
    """Edge at which a transfer set up after presetn rises starts."""
    return max(setup_edge, next_edge(release, pclk[0], pclk[1], APB_START_EDGE))


class StaleRead(Exception):
    """A read that sees the old plane of a write still in flight."""


class TapChange(Exception):
    """An SR write directly followed by a SETSR that changes the length."""


# ----------------------------------------------------------------------------
# Decode
# ----------------------------------------------------------------------------
class Decoded:
    __slots__ = ('word', 'op', 'imm', 'rd_en', 'rd_ar', 'rd_inc', 'wr_en',
                 'wr_ar', 'wr_inc', 'wr_src', 'wr_mask', 'mask', 'a_sel',
                 'p_sel', 'b_sel', 'c_sel', 'g_sel', 'p_inv', 'lut', 'sr_op',
                 'h_op', 'cond', 'target', 'h_write', 'illegal')

    def __init__(self, word):
        def bits(hi, lo):
            return (word >> lo) & ((1 << (hi - lo + 1)) - 1)

        self.word = word
        self.op = bits(63, 60)
        self.illegal = self.op >= FIRST_ILLEGAL
        self.imm = bits(59, 40)
        self.rd_en = bits(39, 39)
        self.rd_ar = bits(38, 36)
        self.rd_inc = bits(35, 35)
        self.wr_en = bits(34, 34)
        self.wr_ar = bits(33, 31)
        self.wr_inc = bits(30, 30)
        self.wr_src = bits(29, 27)
        self.wr_mask = bits(26, 26)
        self.mask = bits(23, 23)
        self.a_sel = bits(22, 20)
        self.p_sel = bits(19, 17)
        self.b_sel = bits(16, 15)
        self.c_sel = bits(14, 13)
        self.g_sel = bits(12, 10)
        self.p_inv = bits(9, 9)
        self.lut = bits(8, 5)
        self.sr_op = bits(4, 3)
        self.h_op = bits(2, 1)
        if self.h_op == 3:
            self.h_op = 0
        self.cond = (self.imm >> 9) & 15
        self.target = self.imm & 0x1FF
        self.h_write = bool(self.wr_en and self.wr_src == WSRC_H)


_decoded = {}


def uses_m(instr):
    return (instr.a_sel == 1 or instr.p_sel == 1 or instr.b_sel == 3
            or instr.g_sel in (1, 6, 7) or instr.sr_op == 2 or instr.h_op == 1)


def decode(word):
    found = _decoded.get(word)
    if found is None:
        found = _decoded[word] = Decoded(word)
    return found


# ----------------------------------------------------------------------------
# Planes and frames
# ----------------------------------------------------------------------------
def frame_to_planes(samples):
    planes = []
    for bit in range(FRAME_PLANES):
        plane = 0
        for n, sample in enumerate(samples):
            if (sample >> bit) & 1:
                plane |= 1 << n
        planes.append(plane)
    return planes


def planes_to_frame(planes):
    samples = [0] * PES
    for bit, plane in enumerate(planes):
        n = 0
        while plane:
            if plane & 1:
                samples[n] |= 1 << bit
            plane >>= 1
            n += 1
    return samples


def frame_to_beats(samples):
    return [samples[2 * k] | (samples[2 * k + 1] << 16)
            for k in range(FRAME_BEATS)]


def column_bits(plane, column):
    return (plane >> (ROWS * column)) & COLUMN0


# ----------------------------------------------------------------------------
# Shift plane and stream corner-turns
# ----------------------------------------------------------------------------
class InputFrame:
    def __init__(self, planes, length=FRAME_BEATS, last=FRAME_BEATS - 1):
        self.planes = planes
        self.length = length
        self.last = last

    @property
    def kept(self):
        # an early tlast drops the frame, a missing one keeps it
        return self.length == FRAME_BEATS and self.last in (FRAME_BEATS - 1, -1)

    @property
    def faulty(self):
        return self.last != FRAME_BEATS - 1 or self.length != FRAME_BEATS


class Streams:
    def __init__(self):
        self.outputs = []
        self.reset()

    def reset(self):
        self.send_queue = deque()
        self.receiving = None
        self.receive_done = 0
        self.staged = deque()
        self.frame_error = False
        self.frames_sent = 0

        self.state = RELEASED
        self.h_result = False
        self.s_result = False
        self.in_valid = False
        self.in_first = False
        self.last_h_op = -(1 << 30)
        self.window = None
        self.filling = []
        self.complete = deque()
        self.drain_until = 0
        self.draining = False

    # input corner-turn
    def sram_in_use(self):
        return len(self.staged) + (1 if self.receiving is not None else 0)

    def step_input(self, cycle):
        if self.receiving is not None and cycle >= self.receive_done:
            frame = self.receiving
            self.receiving = None
            self.frames_sent += 1
            if frame.faulty:
                self.frame_error = True
            if frame.kept:
                self.staged.append(deque(enumerate(frame.planes)))
        if self.receiving is None and self.send_queue and self.sram_in_use() < 2:
            frame = self.send_queue.popleft()
            self.receiving = frame
            self.receive_done = cycle + frame.length * BEAT_CYCLES

    # output corner-turn
    def output_room(self):
        in_use = len(self.complete) + (1 if self.filling else 0)
        if self.filling:
            return in_use <= 2
        return in_use < 2

    def step_output(self, cycle):
        if self.draining and cycle >= self.drain_until:
            self.draining = False
            self.complete.popleft()
        if not self.draining and self.complete:
            self.draining = True
            self.drain_until = cycle + FRAME_BEATS * BEAT_CYCLES

    def accept_result(self, plane):
        self.filling.append(plane)
        if len(self.filling) == FRAME_PLANES:
            self.outputs.append(self.filling)
            self.complete.append(self.filling)
            self.filling = []

    # windows and exchange
    def step_window(self, core, cycle):
        if self.window is None:
            work = bool(self.staged) or self.s_result or self.h_result
            room = not self.s_result or self.output_room()
            if work and room:
                incoming = None
                if self.staged:
                    frame = self.staged[0]
                    incoming = frame.popleft()
                    if not frame:
                        self.staged.popleft()
                self.window = (cycle, incoming)
            return
        start, incoming = self.window
        if cycle < start + WINDOW_SHIFTS - 1:
            return
        if self.state not in (RELEASED, RELOADED):
            return
        if cycle < self.last_h_op + H_QUIET:
            return
        if self.s_result:
            self.accept_result(core.S)
        core.S = core.H
        self.s_result = self.h_result
        self.h_result = False
        if incoming is None:
            core.H = 0
            self.in_valid = False
            self.in_first = False
        else:
            index, plane = incoming
            core.H = plane
            self.in_valid = True
            self.in_first = index == 0
        self.state = EXCHANGED
        self.window = None

    def can_exchange(self):
        return (self.receiving is not None or bool(self.send_queue)
                or bool(self.staged) or self.window is not None
                or self.s_result or self.h_result)

    def step(self, core, cycle):
        self.step_input(cycle)
        self.step_output(cycle)
        self.step_window(core, cycle)


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
class Slice:
    def __init__(self, strict=True):
        self.strict = strict
        self.store = [0] * WORDS
        self.mem = [0] * WORDS
        self.A = self.P = self.B = self.C = self.G = self.S = self.H = 0
        self.M = 0
        self.m_stale = None
        self.SR = [0] * SR_BITS
        self.streams = Streams()
        self.cycle = 0
        self.mesh_w_in = 0
        self.mesh_e_in = 0
        self.issued = 0
        self.history = deque(maxlen=16)
        self.start_from = 0
        self.reset()

    # ------------------------------------------------------------------------
    # Reset and control
    # ------------------------------------------------------------------------
    def reset(self):
        self.running = False
        self.error = False
        self.cause = 0
        self.illegal = False
        self.stop_pc = 0
        self.control = 0
        self.ar = [0] * 8
        self.sr_len = 32
        self.queue = deque()
        self.fetch_pc = 0
        self.loop_stack = []
        self.call_stack = []
        self.next_decode = 0
        self.done_cycle = None
        self.done_cycles = []
        self.start_cycle = None
        self.pending = deque()
        self.write_cycles = set()
        self.gor_history = deque()
        self.gor_base = self.P != 0
        self.streams.reset()
        self.last_issue = None
        self.sr_write = None

    @property
    def mesh_w_sel(self):
        return self.control & 1

    @property
    def mesh_e_sel(self):
        return (self.control >> 1) & 1

    @property
    def entry(self):
        return (self.control >> 16) & 0x1FF

    def load_store(self, image):
        for address, word in enumerate(image):
            self.store[address] = word & ((1 << 64) - 1)

    def status(self):
        return (int(self.running) | (int(self.error) << 1) | (self.cause << 2)
                | (int(self.streams.frame_error) << 4)
                | (int(self.illegal) << 5)
                | ((self.stop_pc & 0x1FF) << 16))

    def release(self, cycle):
        """rst_n rises during cycle. start is ignored up to the cycle that
        ends at the START_IGNORED_EDGES-th edge with rst_n high."""
        self.start_from = cycle + START_IGNORED_EDGES

    def start(self, cycle=None):
        if cycle is None:
            cycle = self.cycle
        if self.running or cycle < self.start_from:
            return False
        self.running = True
        self.error = False
        self.cause = 0
        self.illegal = False
        self.loop_stack = []
        self.call_stack = []
        self.queue = deque()
        self.fetch_pc = self.entry
        for _ in range(3):
            self.fetch()
        self.start_cycle = cycle
        self.next_decode = cycle + FIRST_DECODE
        self.done_cycle = None
        return True

    @property
    def mesh_w_out(self):
        return column_bits(self.P, 0)

    @property
    def mesh_e_out(self):
        return column_bits(self.P, COLUMNS - 1)

    # ------------------------------------------------------------------------
    # Time
    # ------------------------------------------------------------------------
    def advance(self, until):
        while self.cycle < until:
            self.step()

    def step(self):
        cycle = self.cycle
        self.streams.step(self, cycle)
        if self.running and cycle >= self.next_decode:
            self.decode_cycle(cycle)
        if self.done_cycle is not None and cycle >= self.done_cycle:
            self.done_cycles.append((self.start_cycle, self.done_cycle))
            self.done_cycle = None
        self.cycle = cycle + 1

    def waiting_forever(self):
        # the sequencer waits on a condition that nothing can raise
        if not self.running or not self.queue:
            return False
        instr = decode(self.store[self.queue[0]])
        if instr.op != OP_WAIT or self.condition(instr.cond, self.cycle):
            return False
        if instr.cond == COND_GOR:
            return self.cycle - self.last_issue > GOR_AGE
        return not self.streams.can_exchange()

    # ------------------------------------------------------------------------
    # Sequencer
    # ------------------------------------------------------------------------
    def fetch(self):
        address = self.fetch_pc
        self.queue.append(address)
        if self.loop_stack and self.loop_stack[-1][1] == address:
            start, end, remaining = self.loop_stack[-1]
            if remaining > 0:
                self.loop_stack[-1] = (start, end, remaining - 1)
                self.fetch_pc = start
                return
            self.loop_stack.pop()
        self.fetch_pc = (address + 1) % WORDS

    def gor(self, cycle):
        history = self.gor_history
        while history and history[0][0] <= cycle - GOR_AGE:
            self.gor_base = history.popleft()[1]
        return self.gor_base

    def condition(self, cond, cycle):
        if cond == COND_GOR:
            return self.gor(cycle)
        if cond == COND_EX:
            return self.streams.state == EXCHANGED
        if cond == COND_IN_VALID:
            return self.streams.in_valid
        if cond == COND_IN_FIRST:
            return self.streams.in_first
        return cond == COND_ALWAYS

    def h_error(self, instr):
        state = self.streams.state
        if instr.h_write:
            if state != EXCHANGED:
                return True
            state = WRITTEN
        if instr.h_op == 1 and state not in (WRITTEN, RELEASED):
            return True
        if instr.h_op == 2 and state not in (WRITTEN, RELEASED):
            return True
        return False

    def stop_on_error(self, cycle, address, cause, illegal=False):
        self.running = False
        self.error = True
        self.cause = cause
        self.illegal = illegal
        self.stop_pc = address
        # The drain waits for the run's last issued instruction, if any.
        last = self.last_issue
        if last is None or last < self.start_cycle:
            self.done_cycle = cycle + ERROR_DONE_MIN
        else:
            self.done_cycle = max(cycle + ERROR_DONE_MIN, last + DONE_OFFSET)
        self.queue.clear()

    def decode_cycle(self, cycle):
        address = self.queue[0]
        instr = decode(self.store[address])
        if instr.op == OP_WAIT and not self.condition(instr.cond, cycle):
            return

        # An illegal operation is checked ahead of the other rules, and
        # nothing of its word takes effect.
        if instr.illegal:
            return self.stop_on_error(cycle, address, CAUSE_ILLEGAL, True)
        if instr.rd_en and (cycle - COLLISION) in self.write_cycles:
            return self.stop_on_error(cycle, address, CAUSE_PORT)
        if (instr.h_write or instr.h_op) and self.h_error(instr):
            return self.stop_on_error(cycle, address, CAUSE_H_ORDER)
        if ((instr.op == OP_CALL and len(self.call_stack) >= STACK_DEPTH)
                or (instr.op == OP_RET and not self.call_stack)
                or (instr.op == OP_LOOP and len(self.loop_stack) >= STACK_DEPTH)):
            return self.stop_on_error(cycle, address, CAUSE_STACK)
        self.issue(cycle, address, instr)

    def element_state(self):
        return (self.A, self.P, self.B, self.C, self.G, self.S, self.H,
                self.SR)

    def abort_in_flight(self, fall):
        """rst_n falls in cycle fall: undo the element operations that do
        not complete and drop the writes that do not land."""
        for issued, before in self.history:
            if issued > fall - RESET_ELEMENT_AGE:
                (self.A, self.P, self.B, self.C, self.G, self.S, self.H,
                 self.SR) = before
                break
        self.history.clear()
        self.commit(fall - RESET_WRITE_AGE)
        self.pending.clear()

    def issue(self, cycle, address, instr):
        self.queue.popleft()
        self.last_issue = cycle
        self.history.append((cycle, self.element_state()))
        self.issued += 1
        op = instr.op
        holds = self.condition(instr.cond, cycle)

        # An SR write takes the tap of the next cycle's length, which only a
        # SETSR in the very next issue can make differ from its own.
        if op == OP_SETSR:
            length = (instr.imm & 31) + 1
            if (self.strict and self.sr_write is not None
                    and self.sr_write[0] == cycle - 1
                    and self.sr_write[1] != length):
                raise TapChange('word %d changes the SR length right after '
                                'the SR write of word %d'
                                % (address, self.sr_write[2]))
            self.sr_len = length

        # port read
        read_address = self.ar[instr.rd_ar]
        write_address = self.ar[instr.wr_ar]
        if instr.rd_en:
            visible = cycle - COLLISION - 1
            self.commit(visible)
            self.m_stale = None
            if self.strict:
                for issued, where, _, _ in self.pending:
                    if where == read_address and issued > visible:
                        self.m_stale = ('word %d reads plane %d, %d cycles '
                                        'after its write' % (
                                            address, where, cycle - issued))
            self.M = self.mem[read_address]
        if self.m_stale and uses_m(instr):
            raise StaleRead(self.m_stale)

        self.element(instr)

        # H service
        streams = self.streams
        if instr.h_write:
            streams.state = WRITTEN
            streams.last_h_op = cycle
        if instr.h_op == 1:
            self.H = self.M
            streams.h_result = True
            streams.state = RELOADED
            streams.last_h_op = cycle
        elif instr.h_op == 2:
            streams.h_result = False
            streams.state = RELEASED
            streams.last_h_op = cycle

        # port write, data and mask from the registers after E
        if instr.wr_en:
            data = self.register(instr.wr_src)
            if instr.wr_src == WSRC_SR:
                self.sr_write = (cycle, self.sr_len, address)
            mask = self.G if instr.wr_mask else FULL
            self.pending.append((cycle, write_address, data, mask))
            self.write_cycles.add(cycle)
            if len(self.write_cycles) > 64:
                self.write_cycles = {c for c in self.write_cycles
                                     if c >= cycle - COLLISION}

        # address registers
        if instr.rd_en and instr.rd_inc:
            self.ar[instr.rd_ar] = (self.ar[instr.rd_ar] + 1) % WORDS
        if instr.wr_en and instr.wr_inc:
            self.ar[instr.wr_ar] = (self.ar[instr.wr_ar] + 1) % WORDS
        if op == OP_LDAR:
            self.ar[(instr.imm >> 9) & 7] = instr.imm & 0x1FF

        self.gor_history.append((cycle, self.P != 0))

        # flow
        taken = False
        if op == OP_JUMP:
            taken, target = True, instr.target
        elif op == OP_CALL:
            self.call_stack.append((address + 3) % WORDS)
            taken, target = True, instr.target
        elif op == OP_RET:
            taken, target = True, self.call_stack.pop()
        elif op in (OP_BR, OP_BRN):
            if holds == (op == OP_BR):
                taken, target = True, instr.target
        elif op == OP_LOOP:
            self.loop_stack.append(((address + 1) % WORDS, instr.target,
                                    (instr.imm >> 9) & 0x3FF))
        elif op == OP_HALT:
            self.running = False
            self.stop_pc = address
            self.done_cycle = cycle + DONE_OFFSET
            self.queue.clear()
            return

        if taken:
            self.fetch_pc = target
        while len(self.queue) < 3:
            self.fetch()
        self.next_decode = cycle + 1

    def commit(self, upto):
        pending = self.pending
        while pending and pending[0][0] <= upto:
            _, where, data, mask = pending.popleft()
            self.mem[where] = (self.mem[where] & ~mask) | (data & mask)

    def flush_writes(self):
        self.commit(1 << 60)

    # ------------------------------------------------------------------------
    # Processing elements
    # ------------------------------------------------------------------------
    def register(self, source):
        if source == WSRC_B:
            return self.B
        if source == WSRC_A:
            return self.A
        if source == WSRC_C:
            return self.C
        if source == WSRC_G:
            return self.G
        if source == WSRC_P:
            return self.P
        if source == WSRC_H:
            return self.H
        if source == WSRC_SR:
            return self.SR[self.sr_len - 1]
        return self.S

    def element(self, instr):
        A, P, B, C, G, M = self.A, self.P, self.B, self.C, self.G, self.M
        sr_out = self.SR[self.sr_len - 1]
        q = P ^ FULL if instr.p_inv else P
        total = A ^ q ^ C
        carry = (A & q) | (A & C) | (q & C)
        table = instr.lut
        logic = 0
        if table:
            if table == 15:
                logic = FULL
            else:
                na, np_ = A ^ FULL, P ^ FULL
                if table & 1:
                    logic |= na & np_
                if table & 2:
                    logic |= na & P
                if table & 4:
                    logic |= A & np_
                if table & 8:
                    logic |= A & P

        enable = G if instr.mask else FULL

        a = instr.a_sel
        if a:
            new = (M, P, B, sr_out, 0, FULL, C)[a - 1]
            self.A = new if enable == FULL else (new & enable) | (A & ~enable)

        p = instr.p_sel
        if p:
            if p == 1:
                new = M
            elif p == 2:
                new = (P << 1) & ~ROW0 & FULL
            elif p == 3:
                new = P >> ROWS
                if self.mesh_e_sel:
                    new |= (self.mesh_e_in & COLUMN0) << (ROWS * (COLUMNS - 1))
            elif p == 4:
                new = (P >> 1) & ~ROW15
            elif p == 5:
                new = (P << ROWS) & FULL
                if self.mesh_w_sel:
                    new |= self.mesh_w_in & COLUMN0
            elif p == 6:
                new = A
            else:
                new = B
            self.P = new if enable == FULL else (new & enable) | (P & ~enable)

        b = instr.b_sel
        if b:
            new = (total, logic, M)[b - 1]
            self.B = new if enable == FULL else (new & enable) | (B & ~enable)

        c = instr.c_sel
        if c:
            new = (carry, 0, FULL)[c - 1]
            self.C = new if enable == FULL else (new & enable) | (C & ~enable)

        g = instr.g_sel
        if g:
            self.G = (M, FULL, logic, C, B, G & M, G & ~M & FULL)[g - 1]

        s = instr.sr_op
        if s:
            shifted_in = (total, M, B)[s - 1]
            old = self.SR
            if enable == FULL:
                self.SR = [shifted_in] + old[:-1]
            else:
                keep = ~enable
                new = [shifted_in] + old[:-1]
                self.SR = [(n & enable) | (o & keep) for n, o in zip(new, old)]

    # ------------------------------------------------------------------------
    # Direct access for checks
    # ------------------------------------------------------------------------
    def run(self, entry, limit=1 << 22):
        """Start at entry and run to done; return the start-to-done count."""
        self.control = (self.control & 0x3) | (entry << 16)
        start = self.cycle
        self.start(start)
        while self.running or self.done_cycle is not None:
            if self.cycle - start > limit:
                raise RuntimeError('program at word %d did not stop' % entry)
            if self.waiting_forever():
                raise RuntimeError('program at word %d waits forever' % entry)
            self.step()
        self.flush_writes()
        if self.error:
            raise RuntimeError('program at word %d stopped with cause %d at '
                               'word %d' % (entry, self.cause, self.stop_pc))
        started, done = self.done_cycles[-1]
        return done - started


# ----------------------------------------------------------------------------
# Bench at the transaction level
# ----------------------------------------------------------------------------
SCR_END, SCR_CONTROL, SCR_START, SCR_DONE, SCR_SEND, SCR_RECV, SCR_IDLE, \
    SCR_SYNC, SCR_STATUS, SCR_MESHW, SCR_MESHE, SCR_EXPW, SCR_EXPE, \
    SCR_CLRERR, SCR_SENDCUT, SCR_RESET = range(16)

APB_CYCLES = 24

# DONE with bit 27 set expects exactly the count in bits 26:0 and waits that
# long plus the margin
DONE_EXACT = 1 << 27
DONE_MARGIN = 100

# STATUS with bit 27 set compares bits 24:0, STOP_PC and ILLEGAL included,
# and without it bits 4:0. CLRERR writes its argument to STATUS, or
# FRAME_ERR alone when the argument is 0.
STATUS_EXACT = 1 << 27
STATUS_FIELDS = 0x01FF003F
FRAME_ERR = 0x10


class BenchError(Exception):
    pass


class Bench:
    """Runs case script commands against the model one at a time, the way
    the testbench does, and records what the slice must show."""

    def __init__(self, image, slice_model=None):
        self.slice = slice_model or Slice()
        self.slice.load_store(image)
        self.frames = []
        self.next_frame = 0
        self.expected_frames = 0
        self.dones = []
        self.done_base = 0

    def add_frame(self, samples):
        self.frames.append(frame_to_planes(samples))

    def run_until(self, predicate, limit, what):
        model = self.slice
        stop = model.cycle + limit
        while not predicate():
            if model.cycle >= stop:
                raise BenchError('%s did not happen within %d cycles'
                                 % (what, limit))
            model.step()

    def synced(self):
        streams = self.slice.streams
        return (not streams.send_queue and streams.receiving is None
                and len(streams.outputs) >= self.expected_frames)

    def queue_frame(self, length=FRAME_BEATS, last=FRAME_BEATS - 1):
        if self.next_frame >= len(self.frames):
            raise BenchError('script sends more frames than in.hex holds')
        frame = InputFrame(self.frames[self.next_frame], length, last)
        self.next_frame += 1
        self.slice.streams.send_queue.append(frame)

    def command(self, word):
        """Carry out one script word; return the value it reads, if any."""
        model = self.slice
        op, arg = word >> 28, word & 0x0FFFFFFF
        if op == SCR_END:
            self.run_until(self.synced, 1 << 22, 'END')
            while model.done_cycle is not None:
                model.step()
            model.advance(model.cycle + 2000)
            model.flush_writes()
        elif op == SCR_CONTROL:
            model.advance(model.cycle + APB_CYCLES)
            model.control = arg & 0x01FF0003
        elif op == SCR_START:
            # the bench counts a done from the start on, as a run may stop
            # while a later command still waits
            self.done_base = len(model.done_cycles)
            model.start(model.cycle)
            model.step()
        elif op == SCR_DONE:
            count = self.done_base
            limit = arg
            if arg & DONE_EXACT:
                limit = (arg & ~DONE_EXACT) + DONE_MARGIN
            self.run_until(lambda: len(model.done_cycles) > count, limit, 'DONE')
            started, done = model.done_cycles[-1]
            if arg & DONE_EXACT and done - started != arg & ~DONE_EXACT:
                raise BenchError('start to done %d cycles, script expects %d'
                                 % (done - started, arg & ~DONE_EXACT))
            self.dones.append(done - started)
            return done - started
        elif op == SCR_SEND:
            for _ in range(arg):
                self.queue_frame()
        elif op == SCR_SENDCUT:
            length = (arg & 0x1FF) + 1
            last = -1 if (arg >> 9) & 1 else length - 1
            self.queue_frame(length, last)
        elif op == SCR_RECV:
            self.expected_frames += arg
        elif op == SCR_IDLE:
            model.advance(model.cycle + arg)
        elif op == SCR_SYNC:
            self.run_until(self.synced, 1 << 22, 'SYNC')
        elif op == SCR_STATUS:
            model.advance(model.cycle + APB_CYCLES)
            fields = STATUS_FIELDS if arg & STATUS_EXACT else 0x1F
            value = model.status() & fields
            if value != arg & fields:
                raise BenchError('STATUS reads %07x, script expects %07x'
                                 % (value, arg & fields))
            return value
        elif op == SCR_MESHW:
            model.mesh_w_in = arg & 0xFFFF
        elif op == SCR_MESHE:
            model.mesh_e_in = arg & 0xFFFF
        elif op in (SCR_EXPW, SCR_EXPE):
            value = model.mesh_w_out if op == SCR_EXPW else model.mesh_e_out
            if value != arg & 0xFFFF:
                raise BenchError('mesh output is %04x, script expects %04x'
                                 % (value, arg & 0xFFFF))
            return value
        elif op == SCR_CLRERR:
            model.advance(model.cycle + APB_CYCLES)
            if (arg or FRAME_ERR) & FRAME_ERR:
                model.streams.frame_error = False
        elif op == SCR_RESET:
            # The bench drops rst_n in the cycle after this command
            if arg < 32:
                raise BenchError('rst_n held for %d cycles, 32 at least' % arg)
            if model.streams.can_exchange():
                raise BenchError('rst_n while stream frames are in flight')
            model.abort_in_flight(model.cycle + 1)
            model.reset()
            model.release(model.cycle + arg)
            model.advance(model.cycle + arg + APB_CYCLES)
        else:
            raise BenchError('unknown script operation %d' % op)
        return None

    def outputs(self):
        outputs = self.slice.streams.outputs
        if len(outputs) != self.expected_frames:
            raise BenchError('the model sent %d output frames, the script '
                             'receives %d' % (len(outputs), self.expected_frames))
        return [planes_to_frame(planes) for planes in outputs]
