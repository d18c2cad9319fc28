# ============================================================================
# asm.py
# Microcode assembler for the slice sequencer
# ============================================================================

STORE_WORDS = 512

# ----------------------------------------------------------------------------
# Field codes
# ----------------------------------------------------------------------------
OPS = {'nop': 0, 'jump': 1, 'call': 2, 'ret': 3, 'loop': 4, 'br': 5,
       'brn': 6, 'wait': 7, 'ldar': 8, 'setsr': 9, 'halt': 10}
ILLEGAL_OPS = range(11, 16)
CONDS = {'gor': 0, 'ex': 1, 'in_valid': 2, 'in_first': 3, 'always': 4}
WSRC = {'B': 0, 'A': 1, 'C': 2, 'G': 3, 'P': 4, 'H': 5, 'SR': 6, 'S': 7}
ASEL = {'keep': 0, 'M': 1, 'P': 2, 'B': 3, 'SR': 4, '0': 5, '1': 6, 'C': 7}
PSEL = {'keep': 0, 'M': 1, 'N': 2, 'E': 3, 'S': 4, 'W': 5, 'A': 6, 'B': 7}
BSEL = {'keep': 0, 'sum': 1, 'logic': 2, 'M': 3}
CSEL = {'keep': 0, 'carry': 1, '0': 2, '1': 3}
GSEL = {'keep': 0, 'M': 1, '1': 2, 'logic': 3, 'C': 4, 'B': 5,
        'andM': 6, 'andnM': 7}
SROP = {'hold': 0, 'sum': 1, 'M': 2, 'B': 3}
HOP = {'none': 0, 'reload': 1, 'release': 2}

BRANCHES = ('jump', 'call', 'ret', 'br', 'brn')
STACK_DEPTH = 4


def lut(function):
    """Truth table of logic, bit index {A, P}."""
    value = 0
    for a in (0, 1):
        for p in (0, 1):
            if function(a, p) & 1:
                value |= 1 << (2 * a + p)
    return value


LUT_AND = lut(lambda a, p: a & p)
LUT_OR = lut(lambda a, p: a | p)
LUT_XOR = lut(lambda a, p: a ^ p)
LUT_XNOR = lut(lambda a, p: 1 ^ a ^ p)
LUT_A = lut(lambda a, p: a)
LUT_P = lut(lambda a, p: p)
LUT_NOTP = lut(lambda a, p: 1 ^ p)
LUT_ZERO = 0
LUT_ONE = 15


class AsmError(Exception):
    pass


# ----------------------------------------------------------------------------
# Instruction
# ----------------------------------------------------------------------------
class Instr:
    ELEMENT_KEYS = ('mask', 'a', 'p', 'b', 'c', 'g', 'pinv', 'lut', 'sr', 'h')
    PORT_KEYS = ('rd', 'rinc', 'wr', 'winc', 'src', 'wmask')

    def __init__(self, op='nop', target=None, cond=None, count=None,
                 reg=None, value=None, length=None, code=None, imm=0,
                 **fields):
        if op not in OPS and op != 'illegal':
            raise AsmError('unknown operation %r' % op)
        if op == 'illegal' and code not in ILLEGAL_OPS:
            raise AsmError('operation code %r is not illegal' % code)
        for key in fields:
            if key not in self.ELEMENT_KEYS + self.PORT_KEYS:
                raise AsmError('unknown field %r' % key)
        self.op = op
        self.target = target
        self.cond = cond
        self.count = count
        self.reg = reg
        self.value = value
        self.length = length
        self.code = code
        self.imm = imm
        self.fields = dict(fields)
        self.address = None

    @property
    def reads(self):
        return self.fields.get('rd') is not None

    @property
    def writes(self):
        return self.fields.get('wr') is not None

    @property
    def h_write(self):
        return self.writes and self.fields.get('src', 'B') == 'H'

    def immediate(self, symbols):
        def resolve(name):
            if isinstance(name, int):
                return name
            if name not in symbols:
                raise AsmError('undefined label %r' % name)
            return symbols[name]

        op = self.op
        if op in ('jump', 'call'):
            return resolve(self.target) & 0x1FF
        if op in ('br', 'brn'):
            return (CONDS[self.cond] << 9) | (resolve(self.target) & 0x1FF)
        if op == 'wait':
            return CONDS[self.cond] << 9
        if op == 'loop':
            if not 1 <= self.count <= 1024:
                raise AsmError('loop count %d out of range' % self.count)
            return ((self.count - 1) << 9) | (resolve(self.target) & 0x1FF)
        if op == 'ldar':
            return (self.reg << 9) | (resolve(self.value) & 0x1FF)
        if op == 'setsr':
            if not 1 <= self.length <= 32:
                raise AsmError('SR length %d out of range' % self.length)
            return self.length - 1
        if op == 'illegal':
            return self.imm & 0xFFFFF
        return 0

    def encode(self, symbols):
        f = self.fields
        word = (self.code if self.op == 'illegal' else OPS[self.op]) << 60
        word |= self.immediate(symbols) << 40
        if f.get('rd') is not None:
            word |= 1 << 39
            word |= (f['rd'] & 7) << 36
            word |= int(bool(f.get('rinc', False))) << 35
        if f.get('wr') is not None:
            word |= 1 << 34
            word |= (f['wr'] & 7) << 31
            word |= int(bool(f.get('winc', False))) << 30
            word |= WSRC[f.get('src', 'B')] << 27
            word |= int(bool(f.get('wmask', False))) << 26
        word |= int(bool(f.get('mask', False))) << 23
        word |= ASEL[f.get('a', 'keep')] << 20
        word |= PSEL[f.get('p', 'keep')] << 17
        word |= BSEL[f.get('b', 'keep')] << 15
        word |= CSEL[f.get('c', 'keep')] << 13
        word |= GSEL[f.get('g', 'keep')] << 10
        word |= int(bool(f.get('pinv', False))) << 9
        word |= (f.get('lut', 0) & 15) << 5
        word |= SROP[f.get('sr', 'hold')] << 3
        word |= HOP[f.get('h', 'none')] << 1
        # The bench loads only words that are not zero, so a plain NOP
        # carries a logic table that nothing reads.
        if word == 0:
            word = LUT_A << 5
        return word


# ----------------------------------------------------------------------------
# Program
# ----------------------------------------------------------------------------
class Program:
    def __init__(self, origin=0):
        self.code = []
        self.symbols = {}
        self.origin = origin
        self.unique = 0
        self.allow_collision = set()
        self.guarding = True

    @property
    def here(self):
        return self.origin + len(self.code)

    def fresh(self, stem='L'):
        self.unique += 1
        return '.%s%d' % (stem, self.unique)

    def label(self, name):
        if name in self.symbols:
            raise AsmError('label %r defined twice' % name)
        self.symbols[name] = self.here
        return name

    def emit(self, instr):
        if self.guarding and instr.reads:
            while self.writer_before(self.here, 5):
                self.nop()
        instr.address = self.here
        if instr.address >= STORE_WORDS:
            raise AsmError('program exceeds the %d-word store' % STORE_WORDS)
        self.code.append(instr)
        return instr

    # sequencer operations
    def nop(self, **f):
        return self.emit(Instr('nop', **f))

    def jump(self, target, **f):
        return self.emit(Instr('jump', target=target, **f))

    def call(self, target, **f):
        return self.emit(Instr('call', target=target, **f))

    def ret(self, **f):
        return self.emit(Instr('ret', **f))

    def loop(self, count, end, **f):
        return self.emit(Instr('loop', count=count, target=end, **f))

    def br(self, cond, target, **f):
        return self.emit(Instr('br', cond=cond, target=target, **f))

    def brn(self, cond, target, **f):
        return self.emit(Instr('brn', cond=cond, target=target, **f))

    def wait(self, cond, **f):
        return self.emit(Instr('wait', cond=cond, **f))

    def ldar(self, reg, value, **f):
        return self.emit(Instr('ldar', reg=reg, value=value, **f))

    def setsr(self, length, **f):
        return self.emit(Instr('setsr', length=length, **f))

    def halt(self, **f):
        return self.emit(Instr('halt', **f))

    def illegal(self, code, imm=0, **f):
        """A word with an illegal operation code, which stops the run."""
        return self.emit(Instr('illegal', code=code, imm=imm, **f))

    # repeated work
    def rep(self, count, *pattern, timed=False):
        """Issue the pattern of field sets count times, folded into a loop
        where that saves words. A timed repeat takes exactly its issue
        count in cycles, so the loop word must carry the first issue."""
        pattern = [dict(p) for p in pattern] or [{}]
        flat = [pattern[i % len(pattern)] for i in range(count * len(pattern))]
        best = (len(flat), None)
        for body in range(len(pattern), len(flat) + 1, len(pattern)):
            if body < 3:
                continue
            # the loop word carries the first issue, or stands alone
            for carried in ((1,) if timed else (1, 0)):
                iterations = (len(flat) - carried) // body
                if iterations < 2:
                    continue
                words = 1 + body + len(flat) - carried - iterations * body
                if words < best[0]:
                    best = (words, (body, carried, iterations))
        if best[1] is None:
            for fields in flat:
                self.nop(**fields)
            return
        body, carried, iterations = best[1]
        issues = ([] if carried else [{}]) + flat
        while any(fields.get('rd') is not None
                  and self.writer_before(self.here, 5 - j)
                  for j, fields in enumerate(issues[:5])):
            self.nop()
        end = self.fresh('rep')
        guarding, self.guarding = self.guarding, False
        self.loop(iterations, end, **(flat[0] if carried else {}))
        for i in range(body):
            if i == body - 1:
                self.label(end)
            self.nop(**flat[carried + i])
        self.guarding = guarding
        for fields in flat[carried + iterations * body:]:
            self.nop(**fields)

    def known_loops(self):
        found = []
        for instr in self.code:
            if instr.op == 'loop' and (isinstance(instr.target, int)
                                       or instr.target in self.symbols):
                found.append((instr.address, self.resolve(instr.target),
                              instr.count))
        return found

    def writer_before(self, address, distance):
        """True when a word that writes may issue exactly distance issues
        before the word at address, on a fall-through path."""
        loops = self.known_loops()

        def back(x, steps, context):
            before = self.at(x - 3)
            if before is not None and before.op in ('jump', 'call', 'ret'):
                return False
            previous = self.at(x - 1)
            if previous is None or previous.op == 'halt':
                return False
            if previous.op == 'wait' and steps > 1:
                # a WAIT writes as it issues, but the time before it is open
                return False
            y, inner = x - 1, context
            for word, end, count in loops:
                if x == word + 1 and word in context:
                    inner = dict(context)
                    if context[word] > 1:
                        inner[word] -= 1
                        y = end
                    else:
                        del inner[word]
                    break
            else:
                for word, end, count in loops:
                    if y == end and word not in context:
                        inner = dict(context)
                        inner[word] = count
            if steps == 1:
                return self.at(y).writes
            return back(y, steps - 1, inner)

        return distance > 0 and back(address, distance, {})

    # ------------------------------------------------------------------------
    # Assembly and static rules
    # ------------------------------------------------------------------------
    def finish(self):
        for instr in self.code:
            instr.word = instr.encode(self.symbols)
        self.check()
        return self

    def image(self):
        image = [0] * STORE_WORDS
        for instr in self.code:
            image[instr.address] = instr.word
        return image

    def at(self, address):
        index = address - self.origin
        if 0 <= index < len(self.code):
            return self.code[index]
        return None

    def resolve(self, target):
        return target if isinstance(target, int) else self.symbols[target]

    def where(self, instr):
        name = [n for n, a in self.symbols.items()
                if a == instr.address and not n.startswith('.')]
        return '%s (word %d)' % (name[0] if name else 'instruction',
                                 instr.address)

    def check(self):
        loops = self.known_loops()

        # loop shape and nesting
        for start, end, count in loops:
            if end - start < 3:
                raise AsmError('loop at word %d is shorter than three '
                               'instructions' % start)
        for s1, e1, _ in loops:
            for s2, e2, _ in loops:
                if s1 < s2 <= e1:
                    if e2 > e1:
                        raise AsmError('loops at words %d and %d overlap'
                                       % (s1, s2))
                    if e2 == e1:
                        raise AsmError('nested loops at words %d and %d share '
                                       'their end' % (s1, s2))

        # fields that the rules forbid
        for instr in self.code:
            f = instr.fields
            if instr.op == 'ldar':
                for reg_key, inc_key in (('rd', 'rinc'), ('wr', 'winc')):
                    if f.get(reg_key) == instr.reg and f.get(inc_key):
                        raise AsmError('%s loads and increments AR%d'
                                       % (self.where(instr), instr.reg))
            if instr.h_write and f.get('h', 'none') != 'none':
                raise AsmError('%s combines an H write with an H operation'
                               % self.where(instr))
            following = self.at(instr.address + 1)
            if (instr.writes and f.get('src') == 'SR' and following is not None
                    and following.op == 'setsr'):
                raise AsmError('%s changes the SR length right after an SR '
                               'write' % self.where(following))
            if instr.op in BRANCHES:
                for slot in (1, 2):
                    other = self.at(instr.address + slot)
                    if other is not None and other.op in BRANCHES:
                        raise AsmError('%s has a branch in its delay slot'
                                       % self.where(instr))

        self.check_depth(loops)
        self.check_collisions(loops)

    def enclosing(self, loops, address):
        return [l for l in loops if l[0] < address <= l[1]]

    def reach(self, entry):
        """Words reachable from entry without passing a RET or HALT, and the
        CALL words among them."""
        seen, calls, todo = set(), [], [entry]
        while todo:
            address = todo.pop()
            if address in seen or self.at(address) is None:
                continue
            seen.add(address)
            instr = self.at(address)
            if instr.op in ('ret', 'halt'):
                # the delay slots of a RET still issue
                if instr.op == 'ret':
                    seen.update(a for a in (address + 1, address + 2)
                                if self.at(a) is not None)
                continue
            if instr.op in ('jump', 'call', 'br', 'brn'):
                slots = [address + 1, address + 2]
                seen.update(a for a in slots if self.at(a) is not None)
                after = address + 3
                if instr.op == 'call':
                    calls.append(instr)
                    todo.append(after)
                elif instr.op == 'jump':
                    todo.append(self.resolve(instr.target))
                else:
                    todo.extend([self.resolve(instr.target), after])
                continue
            todo.append(address + 1)
        return seen, calls

    def check_depth(self, loops):
        # static nesting of loops and calls along the call graph
        memo = {}

        def depth_from(entry, active):
            if entry in memo:
                return memo[entry]
            if entry in active:
                raise AsmError('recursive call at word %d' % entry)
            words, calls = self.reach(entry)
            worst_loop = 0
            for address in words:
                nest = len(self.enclosing(loops, address))
                if self.at(address).op == 'loop':
                    nest += 1
                worst_loop = max(worst_loop, nest)
            worst_call = 0
            for instr in calls:
                inner_loop, inner_call = depth_from(
                    self.resolve(instr.target), active | {entry})
                nest = len(self.enclosing(loops, instr.address))
                worst_loop = max(worst_loop, nest + inner_loop)
                worst_call = max(worst_call, 1 + inner_call)
            memo[entry] = (worst_loop, worst_call)
            return memo[entry]

        entries = [a for n, a in self.symbols.items() if not n.startswith('.')]
        for entry in sorted(set(entries) | {self.origin}):
            loop_depth, call_depth = depth_from(entry, frozenset())
            if loop_depth > STACK_DEPTH:
                raise AsmError('loop nesting of %d overflows the loop stack'
                               % loop_depth)
            if call_depth > STACK_DEPTH:
                raise AsmError('call nesting of %d overflows the call stack'
                               % call_depth)

    def successors(self, loops, address, known):
        # static successors at fetch, with the loop wrap; a loop entered on
        # this path has a known iteration count
        for start, end, count in loops:
            if end != address:
                continue
            if start in known:
                remaining = known[start]
                if remaining > 0:
                    inner = dict(known)
                    inner[start] = remaining - 1
                    return [(start + 1, inner)]
                inner = dict(known)
                del inner[start]
                return [(address + 1, inner)]
            if count > 1:
                return [(address + 1, known), (start + 1, known)]
        return [(address + 1, known)]

    def check_collisions(self, loops):
        found = []
        for instr in self.code:
            if not instr.writes or instr.address in self.allow_collision:
                continue
            slots = None
            for back in (1, 2):
                branch = self.at(instr.address - back)
                if branch is not None and branch.op in BRANCHES:
                    slots = 2 - back
            try:
                self.walk(loops, instr, instr.address, 0, slots, {})
            except AsmError as error:
                found.append(str(error))
        if found:
            raise AsmError('; '.join(found))

    def walk(self, loops, writer, address, steps, branch_slots, known):
        # branch_slots counts the delay slots left after a branch on the path
        if branch_slots == 0 and steps > 0:
            return
        if steps == 5:
            reader = self.at(address)
            if reader is not None and reader.reads:
                raise AsmError('%s reads 5 instructions after the write at '
                               '%s' % (self.where(reader), self.where(writer)))
            return
        current = self.at(address)
        if current is None or current.op == 'halt':
            return
        if branch_slots is not None:
            if branch_slots == 0:
                return
            branch_slots -= 1
        elif current.op in BRANCHES:
            branch_slots = 2
        if current.op == 'loop':
            known = dict(known)
            known[address] = current.count - 1
        for nxt, state in self.successors(loops, address, known):
            following = self.at(nxt)
            if following is None or following.op == 'wait':
                continue
            self.walk(loops, writer, nxt, steps + 1, branch_slots, state)
