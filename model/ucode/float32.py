# ============================================================================
# float32.py
# Binary32 add and multiply with flush to zero
# ============================================================================

from asm import LUT_A, LUT_AND, LUT_NOTP, LUT_ONE, LUT_OR, LUT_P, \
    LUT_XNOR, LUT_XOR, LUT_ZERO, lut

R0, R1, R2, R3, R4, R5, R6, R7 = range(8)

# tables over {A, P}, with A the new plane and P the value so far
A_OR_NOT_P = lut(lambda a, p: a | (1 ^ p))
NOT_A_AND_P = lut(lambda a, p: (1 ^ a) & p)
NOT_A_OR_P = lut(lambda a, p: (1 ^ a) | p)
A_AND_NOT_P = lut(lambda a, p: a & (1 ^ p))
NOT_A = lut(lambda a, p: 1 ^ a)


class Layout:
    """Scratch planes of the float routines, from base upwards."""

    SIZES = (('zero', 1), ('one', 1),
             # written in this order by the operand tests
             ('x_zero', 1), ('x_max', 1), ('y_zero', 1), ('y_max', 1),
             ('x_fraction_zero', 1), ('y_fraction_zero', 1),
             ('not_sub', 1), ('small', 1), ('sign', 1), ('exponent_zero', 1),
             ('temp', 2),
             # read as runs by pack
             ('zero_result', 1), ('underflow', 1), ('overflow', 1),
             ('nan', 1), ('inf', 1), ('overflow_kept', 1),
             ('difference', 8), ('exponent', 10), ('normal', 28),
             ('leading', 29), ('x_mantissa', 25), ('product', 48))

    def __init__(self, base):
        address = base
        for name, size in self.SIZES:
            setattr(self, name, address)
            address += size
        self.end = address


class Straight:
    """Straight-line code in which a read is placed at least six cycles
    after the write of its plane and never exactly five after any write."""

    def __init__(self, p):
        self.p = p
        self.written = {}
        self.write_words = set()

    def emit(self, method, *args, read=None, write=None, **fields):
        p = self.p
        if fields.get('rd') is not None:
            while (p.here - 5 in self.write_words
                   or p.here - self.written.get(read, -99) < 6):
                p.nop()
        instr = getattr(p, method)(*args, **fields)
        if fields.get('wr') is not None:
            self.write_words.add(instr.address)
            if write is not None:
                self.written[write] = instr.address
        return instr

    def chain(self, out, first, *ops, step_out=False):
        """out = table_n(plane_n, ... table_1(plane_1, first)), for ops of
        (table, plane); a table sees {A = plane, P = value so far}."""
        planes = [first] + [plane for _, plane in ops]
        n = len(ops)
        self.emit('ldar', R6, planes[0])
        self.emit('ldar', R6, planes[1], rd=R6, p='M', read=planes[0])
        if n == 1:
            self.emit('ldar', R7, out, rd=R6, a='M', read=planes[1])
        else:
            self.emit('ldar', R6, planes[2], rd=R6, a='M', read=planes[1])
        for k in range(1, n):
            table = ops[k - 1][0]
            if k + 2 <= n:
                self.emit('ldar', R6, planes[k + 2], rd=R6, a='M',
                          b='logic', lut=table, read=planes[k + 1])
            else:
                self.emit('ldar', R7, out, rd=R6, a='M', b='logic',
                          lut=table, read=planes[k + 1])
            self.emit('nop', p='B')
        self.emit('nop', b='logic', lut=ops[-1][0], wr=R7, winc=step_out,
                  src='B', write=out)


# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------
def constants(p, L):
    p.ldar(R7, L.zero, c='0')
    p.nop(wr=R7, winc=True, src='C')
    p.nop(c='1', wr=R7, winc=True, src='C')


def operand_tests(p, L, name, a, b):
    """Exponent and fraction tests of both operands, as a subroutine."""
    p.label(name)
    for operand, out in ((a, L.x_zero), (b, L.y_zero)):
        # G = (e == 0) and C = (e == 255), C one plane behind
        p.ldar(R0, operand + 23, a='0', b='logic', lut=LUT_ONE, c='1', g='1')
        p.ldar(R7, out, p='B')
        p.rep(8, dict(rd=R0, rinc=True, p='M', g='andnM', c='carry'), {})
        p.nop(c='carry', wr=R7, winc=True, src='G')
        p.nop()
        p.nop(wr=R7, winc=True, src='C')
    for operand in (a, b):
        p.ldar(R0, operand, g='1')
        p.rep(23, dict(rd=R0, rinc=True, g='andnM'), {})
        p.nop(wr=R7, winc=True, src='G')
    p.ret()
    p.nop()
    p.nop()


def idle_stream(reads, writes, **extra):
    return dict(rd=reads, rinc=True, b='sum', c='carry', wr=writes,
                winc=True, **extra)


# ----------------------------------------------------------------------------
# Rounding and packing, called by both operations
# ----------------------------------------------------------------------------
def pack(p, L, name):
    """Round L.normal (28 planes, bit 27 the leading one) to nearest even
    with the biased exponent L.exponent (10 bits, two's complement), apply
    the special results and write the float.

    The caller points AR2 and AR4 at the 34 result planes (the last two are
    scratch) and AR3 at plane 23 of them.
    """
    p.label(name)

    # An exponent of 0 before rounding forces a round up, so the result
    # stays normal only when the fraction was all ones.
    p.ldar(R0, L.exponent, g='1')
    p.rep(10, dict(rd=R0, rinc=True, g='andnM'))
    p.ldar(R7, L.exponent_zero)
    p.ldar(R0, L.normal)
    p.ldar(R1, L.normal + 4, rd=R0, rinc=True, a='M', wr=R7, src='G')
    p.nop(rd=R0, rinc=True, p='M')
    p.nop(rd=R0, rinc=True, a='M', b='logic', lut=LUT_OR)
    p.nop(p='B')
    p.nop(rd=R1, a='M', b='logic', lut=LUT_OR)
    p.ldar(R1, L.normal + 3, p='B')
    p.nop(rd=R1, a='M', b='logic', lut=LUT_OR)
    p.ldar(R1, L.exponent_zero, p='B')
    p.nop(rd=R1, a='M', b='logic', lut=LUT_AND)
    p.nop(p='B')
    p.nop(b='logic', lut=LUT_OR)

    # fraction plus the round bit into result planes 0 to 22, carry in C
    p.nop(a='B', p='B')
    p.ldar(R0, L.normal + 4, c='carry', a='0')
    p.nop(rd=R0, rinc=True, p='M')
    p.nop()
    p.rep(22, idle_stream(R0, R2, p='M'), {})
    p.nop(b='sum', c='carry', wr=R2, winc=True)

    # exponent plus the carry into result planes 23 to 32
    p.ldar(R0, L.exponent)
    p.nop(rd=R0, rinc=True, p='M')
    p.nop()
    p.rep(9, idle_stream(R0, R2, p='M'), {})
    p.nop(b='sum', c='carry', wr=R2, winc=True)

    # G = (e == 0) over 10 bits, C = (e[7:0] == 255), P = e8, B = e9
    p.nop(a='0', b='logic', lut=LUT_ONE, c='1', g='1')
    p.ldar(R7, L.underflow, p='B')
    p.rep(8, dict(rd=R3, rinc=True, p='M', g='andnM', c='carry'), {})
    p.nop(rd=R3, rinc=True, p='M', g='andnM', c='carry')
    p.nop()
    p.nop(rd=R3, rinc=True, b='M', g='andnM')

    # underflow = e9 | (e == 0), overflow = ~e9 & (e8 | all ones)
    p.nop(a='1')
    p.nop(c='carry')
    p.nop(a='C', p='B')
    p.nop(b='logic', lut=LUT_P)
    p.ldar(R6, L.zero_result, mask=True, b='logic', lut=LUT_ONE, wr=R7,
           winc=True)
    p.nop(b='logic', lut=A_AND_NOT_P, wr=R7)
    p.ldar(R7, L.overflow_kept, rd=R6, a='B', p='M')
    p.nop(b='logic', lut=A_AND_NOT_P, wr=R7)

    # Where any flag is set, the planes below the sign take 0, the NaN
    # bit and the exponent ones from A, B and C. The sign plane takes P.
    any_of(p, L.zero_result, L.inf)
    p.nop(g='C')
    any_of(p, L.nan, L.overflow_kept)
    p.ldar(R6, L.nan)
    p.ldar(R6, L.sign, rd=R6, a='M')
    p.nop(rd=R6, p='M')
    p.nop(b='logic', lut=NOT_A_AND_P)
    p.nop(p='B', b='logic', lut=LUT_A, a='0')
    p.rep(22, dict(wr=R4, winc=True, src='A', wmask=True))
    p.nop(wr=R4, winc=True, src='B', wmask=True)
    fill = dict(wr=R4, winc=True, src='C', wmask=True)
    p.rep(6, fill)
    p.ret(**fill)
    p.nop(**fill)
    p.nop(wr=R4, src='P')


def any_of(p, first, last):
    """C = OR of the planes first to last."""
    p.ldar(R6, first, a='1', c='0', b='logic', lut=LUT_ZERO)
    p.nop(p='B')
    p.rep(last - first + 1, dict(rd=R6, rinc=True, p='M', c='carry'))
    p.nop(c='carry')


def call_pack(p, pack_name, result):
    p.ldar(R3, result + 23)
    p.call(pack_name)
    p.ldar(R2, result)
    p.ldar(R4, result)
    p.halt()


# ----------------------------------------------------------------------------
# Add
# ----------------------------------------------------------------------------
def fadd(p, name, L, a, b, result, tests_name, pack_name):
    """result = a + b. The operands are swapped in place so that a holds
    the one of larger magnitude."""
    p.label(name)
    constants(p, L)

    # C = (|a| >= |b|) over bits 0 to 30, then G = (|a| < |b|)
    p.ldar(R0, a, c='1')
    p.ldar(R1, b, rd=R0, rinc=True, a='M')
    p.nop(rd=R1, rinc=True, p='M')
    p.rep(30, dict(rd=R0, rinc=True, a='M', c='carry', pinv=True),
          dict(rd=R1, rinc=True, p='M'))
    p.nop(c='carry', pinv=True)
    p.nop(a='C')
    p.ldar(R0, a, g='logic', lut=NOT_A)

    # swap where G
    p.ldar(R1, b)
    p.rep(32, dict(rd=R0, a='M'),
          dict(rd=R1, p='M', wr=R0, winc=True, src='P', wmask=True),
          dict(wr=R1, winc=True, src='A', wmask=True), {})
    p.call(tests_name)
    p.nop()
    p.nop()

    # exponent difference, ex - ey >= 0; the tests write one word before
    # their return, so the first read waits two words
    p.nop()
    p.ldar(R0, a + 23, c='1')
    p.ldar(R1, b + 23, rd=R0, rinc=True, a='M')
    p.ldar(R7, L.difference, rd=R1, rinc=True, p='M')
    difference = dict(b='sum', c='carry', pinv=True)
    p.rep(7, difference,
          dict(rd=R0, rinc=True, a='M', wr=R7, winc=True),
          dict(rd=R1, rinc=True, p='M'))
    p.nop(**difference)
    p.ldar(R0, a + 31, wr=R7, winc=True)

    # P = ~sub and B = sub for the effective subtraction, small = d < 32
    p.ldar(R1, b + 31, rd=R0, a='M')
    p.ldar(R7, L.not_sub, rd=R1, p='M')
    p.ldar(R0, L.difference + 5, b='logic', lut=LUT_XNOR, g='1')
    p.nop(wr=R7, src='B', p='B')
    p.nop(b='logic', lut=LUT_NOTP)
    p.nop(rd=R0, rinc=True, g='andnM')
    p.nop(rd=R0, rinc=True, g='andnM')
    p.ldar(R7, L.small, rd=R0, g='andnM')
    p.setsr(28, wr=R7, src='G')

    # SR takes the y mantissa xor sub, bit 0 at the tap, where y is not zero
    p.rep(28, dict(sr='B'))
    p.ldar(R0, L.y_zero, g='1')
    p.ldar(R1, b, rd=R0, g='andnM')
    load = dict(mask=True, sr='B')
    p.nop(**load)
    p.nop(rd=R1, rinc=True, a='M', **load)
    p.rep(22, dict(load, rd=R1, rinc=True, a='M', b='logic', lut=LUT_XNOR))
    p.nop(b='logic', lut=LUT_XNOR, **load)
    p.nop(b='logic', lut=LUT_P, **load)
    p.nop(b='logic', lut=LUT_NOTP, **load)
    p.nop(**load)

    # Align by masked shifts that fill with sub. C gathers the bits that
    # leave: OR for an add, AND for a subtract, starting from sub.
    p.nop(a='B')
    p.ldar(R0, L.small, c='carry', pinv=True, g='1')
    p.ldar(R0, L.difference, rd=R0, g='andnM')
    shift = dict(mask=True, a='SR', c='carry', sr='B')
    for count in (28, 1, 2, 4, 8, 16):
        p.rep(count - 1, shift)
        if count == 16:
            p.nop(**shift)
        else:
            p.nop(rd=R0, rinc=True, g='M', **shift)

    # sticky into bit 0, then add the x mantissa while the sum shifts in
    p.nop(a='SR', c='carry', sr='B')
    p.ldar(R0, L.zero, c='carry')
    p.ldar(R1, a, a='B', rd=R0, p='M')
    add = dict(a='SR', c='carry', sr='sum')
    p.ldar(R2, L.one, rd=R0, p='M', **add)
    p.nop(rd=R0, p='M', **add)
    p.rep(23, dict(add, rd=R1, rinc=True, p='M'))
    p.nop(rd=R2, p='M', **add)
    p.nop(rd=R0, p='M', **add)
    p.nop(**add)

    # leading[i] = OR of the top i + 1 bits of the sum, read by moving the
    # SR tap down from the top
    p.ldar(R7, L.leading, a='0', c='0', b='logic', lut=LUT_ONE)
    p.nop(p='B')
    for i in range(28):
        fields = dict(a='SR', c='carry')
        if i:
            fields.update(wr=R7, winc=True, src='C')
        p.setsr(i + 1, **fields)
    p.ldar(R0, a + 23, c='carry', wr=R7, winc=True, src='C')

    # exponent = ex + 1, less one for every leading zero
    p.ldar(R7, L.exponent + 9, c='0')
    p.nop(wr=R7, src='C')
    p.ldar(R7, L.exponent, a='0', c='1')
    p.nop(rd=R0, rinc=True, p='M')
    p.nop()
    p.rep(7, idle_stream(R0, R7, p='M'), {})
    p.nop(b='sum', c='carry', wr=R7, winc=True)
    p.ldar(R6, L.leading)
    p.nop(wr=R7, src='C')

    count = p.fresh('fadd')
    p.loop(27, count)
    p.ldar(R0, L.exponent, rd=R6, rinc=True, p='M', c='0')
    p.ldar(R7, L.exponent)
    p.nop(rd=R0, rinc=True, a='M')
    p.nop()
    p.rep(9, dict(rd=R0, rinc=True, a='M', b='sum', c='carry', pinv=True,
                  wr=R7, winc=True), {})
    p.nop(b='sum', c='carry', pinv=True, wr=R7, winc=True)
    p.label(count)
    p.nop()

    # normalized mantissa: each PE holds its SR readout for as many steps
    # as the sum has leading zeros
    p.ldar(R0, L.leading, a='0')
    p.ldar(R7, L.normal, rd=R0, rinc=True, g='M')
    p.rep(28, dict(mask=True, a='SR', sr='B', rd=R0, rinc=True, g='M',
                   wr=R7, winc=True, src='A'), {})

    # flags; an infinite x gives inf, and nan takes precedence in pack
    s = Straight(p)
    s.chain(L.zero_result, L.leading + 27, (A_OR_NOT_P, L.x_zero),
            (NOT_A_AND_P, L.x_max))
    s.chain(L.nan, L.y_max, (NOT_A_AND_P, L.not_sub),
            (NOT_A_OR_P, L.x_fraction_zero), (LUT_AND, L.x_max),
            step_out=True)
    s.emit('nop', p='A', wr=R7, src='P', write=L.inf)
    s.chain(L.sign, L.zero_result, (A_OR_NOT_P, b + 31), (LUT_AND, a + 31))
    call_pack(p, pack_name, result)


# ----------------------------------------------------------------------------
# Multiply
# ----------------------------------------------------------------------------
def fmul(p, name, L, a, b, result, tests_name, pack_name):
    """result = a * b."""
    p.label(name)
    constants(p, L)

    # x mantissa with the hidden one and a zero plane after it
    p.ldar(R0, a)
    p.ldar(R7, L.x_mantissa)
    copy = dict(rd=R0, rinc=True, b='M', wr=R7, winc=True)
    p.rep(22, copy, {})
    p.nop(**copy)
    p.ldar(R0, L.one)
    p.nop(rd=R0, b='M', wr=R7, winc=True)
    p.nop()
    p.nop(b='logic', lut=LUT_ZERO, wr=R7, winc=True)
    p.call(tests_name)
    p.ldar(R1, L.x_mantissa)
    p.ldar(R2, L.product)

    # The accumulator circulates through SR[22:0] and A. Each multiplier
    # bit adds x_i & y to it and shifts it right by one, and bit 0 of the
    # sum leaves for the low product planes.
    p.setsr(23, a='0', b='logic', lut=LUT_ZERO, c='0')
    p.rep(25, dict(sr='B', p='B'))
    p.ldar(R0, b)
    p.ldar(R3, L.one)

    outer = p.fresh('fmul')
    load_y = dict(mask=True, rd=R0, rinc=True, p='M')
    accumulate = dict(a='SR', sr='sum', c='carry')
    p.loop(24, outer, rd=R1, rinc=True, g='M')
    p.nop(**load_y)
    p.nop(b='sum', **accumulate)
    p.rep(20, load_y, accumulate, timed=True)
    p.nop(**load_y)
    p.nop(wr=R2, winc=True, **accumulate)
    p.nop(**load_y)
    p.nop(**accumulate)
    p.nop(mask=True, rd=R3, p='M')
    p.nop(a='0', sr='sum', c='carry')
    p.nop(mask=True, p='A')
    p.label(outer)
    p.ldar(R0, b, a='SR', sr='sum', c='0', rd=R1, rinc=True, g='M')

    # product planes 24 to 47 from the accumulator
    p.nop(wr=R2, winc=True, src='A')
    p.rep(23, dict(a='SR', sr='B', wr=R2, winc=True, src='A'))

    # sticky: OR of product planes 0 to 21
    p.ldar(R0, L.product, a='1', c='0', b='logic', lut=LUT_ZERO)
    p.nop(p='B')
    p.rep(22, dict(rd=R0, rinc=True, p='M', c='carry'))
    p.ldar(R0, L.product + 47, c='carry')

    # normal = product >> 20 when bit 47 is set, >> 19 otherwise; the
    # plane 22 joins the sticky when bit 47 is set
    p.ldar(R0, L.product + 22, rd=R0, g='M')
    p.ldar(R1, L.product + 23, rd=R0, p='M', mask=True)
    p.ldar(R7, L.normal, c='carry', mask=True)
    p.nop(a='0')
    p.nop(wr=R7, winc=True, src='A')
    p.nop(wr=R7, winc=True, src='A')
    p.nop(wr=R7, winc=True, src='C')
    p.nop(rd=R0, rinc=True, b='M')
    p.nop(rd=R1, rinc=True, b='M', mask=True)
    p.nop(a='B')
    p.rep(24, dict(rd=R0, rinc=True, b='M', wr=R7, winc=True, src='A'),
          dict(rd=R1, rinc=True, b='M', mask=True), dict(a='B'))
    p.nop(wr=R7, winc=True, src='A')

    # exponent = ex + ey + bit 47 - 127, with bit 47 as the carry in
    p.ldar(R0, L.product + 47)
    p.ldar(R0, a + 23, rd=R0, a='M')
    p.ldar(R1, b + 23, p='A')
    p.ldar(R7, L.exponent, c='carry', rd=R0, rinc=True, a='M')
    p.nop(rd=R1, rinc=True, p='M')
    total = dict(b='sum', c='carry')
    p.rep(7, total, dict(rd=R0, rinc=True, a='M', wr=R7, winc=True),
          dict(rd=R1, rinc=True, p='M'))
    p.nop(**total)
    p.nop(wr=R7, winc=True)
    p.nop()
    p.nop(wr=R7, winc=True, src='C')
    p.nop(c='0')
    p.nop(wr=R7, winc=True, src='C')
    add_constant(p, L.exponent, 10, (1 << 10) - 127)

    # flags; nan takes precedence over inf and zero in pack
    s = Straight(p)
    s.chain(L.temp, L.x_fraction_zero, (A_OR_NOT_P, L.y_zero),
            (LUT_AND, L.x_max))
    s.chain(L.sign, a + 31, (LUT_XOR, b + 31))
    s.chain(L.nan, L.y_fraction_zero, (A_OR_NOT_P, L.x_zero),
            (LUT_AND, L.y_max), (LUT_OR, L.temp))
    s.chain(L.inf, L.x_max, (LUT_OR, L.y_max))
    s.chain(L.zero_result, L.x_zero, (LUT_OR, L.y_zero))
    call_pack(p, pack_name, result)


def add_constant(p, field, bits, constant):
    """field += constant in place; P stays 0 and p_inv supplies the bits."""
    p.ldar(R0, field, a='0', c='0', b='logic', lut=LUT_ZERO)
    p.ldar(R7, field, p='B')
    p.nop(rd=R0, rinc=True, a='M')
    p.nop()
    runs = []
    for bit in range(bits):
        value = (constant >> bit) & 1
        if runs and runs[-1][0] == value:
            runs[-1][1] += 1
        else:
            runs.append([value, 1])
    last = runs[-1][0]
    runs[-1][1] -= 1
    for value, count in runs:
        p.rep(count, dict(rd=R0, rinc=True, a='M', b='sum', c='carry',
                          pinv=bool(value), wr=R7, winc=True), {})
    p.nop(b='sum', c='carry', pinv=bool(last), wr=R7, winc=True)
