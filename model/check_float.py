#!/usr/bin/env python3
# ============================================================================
# check_float.py
# Microcode arithmetic against exact reference results
# ============================================================================

import argparse
import os
import random
import struct
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import asm                          # noqa: E402
import pea_model as pm              # noqa: E402
import reference                    # noqa: E402
from ucode import float32, int16    # noqa: E402

PES = pm.PES

# ----------------------------------------------------------------------------
# Operands
# ----------------------------------------------------------------------------
SPECIALS = (0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000,
            0x80800000, 0x00800001, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000,
            0xFF800000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0x3F800000,
            0xBF800000, 0x3F800001, 0x33800000, 0x4B000000, 0x3F7FFFFF)

DIRECTED = (
    # ties and near ties in the add
    (0x3F800000, 0x33800000), (0x3F800001, 0x33800000),
    (0x3F800000, 0x33C00000), (0x3F800000, 0xB3800000),
    (0x4B000000, 0x3F000000), (0x4B000001, 0x3F000000),
    (0x4B000001, 0xBF000000), (0x3F800000, 0xB3000001),
    # overflow and results that underflow
    (0x7F7FFFFF, 0x7F7FFFFF), (0x7F7FFFFF, 0x73000000),
    (0x7F7FFFFF, 0x72FFFFFF), (0xFF7FFFFF, 0xF3000000),
    (0x00800001, 0x80800000), (0x80800001, 0x00800000),
    (0x00C00000, 0x80800001), (0x01000000, 0x80FFFFFF),
    # cancellation to a power of two and to zero
    (0x3F800001, 0xBF800000), (0x40000000, 0xBFFFFFFF),
    (0x4B7FFFFF, 0xCB7FFFFE), (0x12345678, 0x92345678),
    # products at the ends of the exponent range
    (0x3F7FFFFF, 0x00800000), (0x3F7FFFFE, 0x00800000),
    (0x3F800001, 0x00800000), (0x3FFFFFFF, 0x00800000),
    (0x5F800000, 0x5F800000), (0x5F7FFFFF, 0x5F800000),
    (0x1F800000, 0x1F800000), (0x20000000, 0x1F800000),
    (0x3F800800, 0x3F800800), (0x3F801000, 0x3F800800),
    (0x7F800000, 0x00000000), (0xFF800000, 0x00000001),
    (0x7F800000, 0xBF800000), (0x7FC00000, 0x00000000),
)


def random_float(rnd):
    kind = rnd.random()
    if kind < 0.4:
        return rnd.getrandbits(32)
    sign = rnd.getrandbits(1) << 31
    if kind < 0.7:
        exponent = rnd.choice((0, 1, 2, 3, 63, 64, 125, 126, 127, 128, 129,
                               190, 191, 252, 253, 254, 255))
    else:
        exponent = rnd.randrange(256)
    return sign | (exponent << 23) | rnd.getrandbits(23)


def float_operands(rnd, edges=True):
    """Two lists of PES operands: specials and directed pairs first when
    edges is set, then random pairs, some with the same magnitude class."""
    pairs = []
    if edges:
        pairs += [(x, y) for x in SPECIALS[:16] for y in SPECIALS[:16]]
        pairs += list(DIRECTED)
        pairs += [(y, x) for x, y in DIRECTED]
    while len(pairs) < PES:
        x = random_float(rnd)
        choice = rnd.random()
        if choice < 0.3:
            # close magnitudes, either sign: deep cancellation
            y = (x ^ (rnd.getrandbits(1) << 31)) ^ rnd.getrandbits(rnd.randrange(1, 25))
        elif choice < 0.5:
            # exponents that sum to the ends of the range in a product
            e = rnd.choice((1, 2, 63, 64, 65, 126, 127, 128, 190, 191, 192))
            x = (x & 0x807FFFFF) | (e << 23)
            f = max(0, min(255, rnd.choice((127, 128, 126, 254, 253)) - e + rnd.randrange(-2, 3)))
            y = (rnd.getrandbits(1) << 31) | (f << 23) | rnd.getrandbits(23)
        else:
            y = random_float(rnd)
        pairs.append((x & 0xFFFFFFFF, y & 0xFFFFFFFF))
    pairs = pairs[:PES]
    return [x for x, _ in pairs], [y for _, y in pairs]


# ----------------------------------------------------------------------------
# Model runs
# ----------------------------------------------------------------------------
A_BASE, B_BASE, SUM_BASE, PRODUCT_BASE, SCRATCH = 0, 32, 64, 96, 160
X16, K16, Z16, Y16, DIFFERENCE16, PRODUCT16 = 320, 336, 352, 384, 432, 448


def build():
    p = asm.Program()
    layout = float32.Layout(SCRATCH)
    float32.operand_tests(p, layout, 'tests', A_BASE, B_BASE)
    float32.pack(p, layout, 'pack')
    float32.fadd(p, 'fadd', layout, A_BASE, B_BASE, SUM_BASE, 'tests', 'pack')
    float32.fmul(p, 'fmul', layout, A_BASE, B_BASE, PRODUCT_BASE, 'tests',
                 'pack')
    floats = p.finish()

    q = asm.Program()
    int16.add16(q, 'add16', X16, Y16, Z16, K16)
    int16.sub16(q, 'sub16', X16, Y16, DIFFERENCE16)
    int16.mul16(q, 'mul16', X16, Y16, PRODUCT16)
    return floats, q.finish()


def to_planes(values, bits):
    return [sum(((v >> b) & 1) << n for n, v in enumerate(values))
            for b in range(bits)]


def from_planes(planes):
    values = [0] * PES
    for b, plane in enumerate(planes):
        n = 0
        while plane:
            if plane & 1:
                values[n] |= 1 << b
            plane >>= 1
            n += 1
    return values


def store(model, base, values, bits):
    for b, plane in enumerate(to_planes(values, bits)):
        model.mem[base + b] = plane


def run_floats(program, a, b):
    model = pm.Slice()
    model.load_store(program.image())
    store(model, A_BASE, a, 32)
    store(model, B_BASE, b, 32)
    add_cycles = model.run(program.symbols['fadd'])
    sums = from_planes(model.mem[SUM_BASE:SUM_BASE + 32])
    mul_cycles = model.run(program.symbols['fmul'])
    products = from_planes(model.mem[PRODUCT_BASE:PRODUCT_BASE + 32])
    return sums, products, add_cycles, mul_cycles


def run_integers(program, x, y, k, w):
    model = pm.Slice()
    model.load_store(program.image())
    for base, values in ((X16, x), (Y16, y), (K16, k), (Z16, w)):
        store(model, base, values, 16)
    cycles = {}
    cycles['add16'] = model.run(program.symbols['add16'])
    cycles['sub16'] = model.run(program.symbols['sub16'])
    cycles['mul16'] = model.run(program.symbols['mul16'])
    results = {
        'add16': from_planes(model.mem[Z16:Z16 + 16]),
        'sub16': from_planes(model.mem[DIFFERENCE16:DIFFERENCE16 + 16]),
        'mul16': from_planes(model.mem[PRODUCT16:PRODUCT16 + 32]),
    }
    return results, cycles


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def platform_round(value):
    """binary32 rounding of an exactly held double by the platform, with a
    subnormal result flushed."""
    try:
        bits = struct.unpack('<I', struct.pack('<f', value))[0]
    except OverflowError:
        bits = reference.INFINITY | (reference.SIGN if value < 0 else 0)
    if (bits >> 23) & 0xFF == 0:
        bits &= reference.SIGN
    return bits


def as_double(bits):
    return struct.unpack('<f', struct.pack('<I', bits))[0]


def reference_differences(a, b):
    """Pairs where the exact reference and the platform's rounding of an
    exact double result disagree; products of two floats are always exact in
    a double, sums only sometimes."""
    count = 0
    for x, y in zip(a, b):
        if any(reference.is_nan(v) or reference.is_inf(v) or reference.flushed(v)
               for v in (x, y)):
            continue
        product = as_double(x) * as_double(y)
        if product != 0 and platform_round(product) != reference.multiply(x, y):
            count += 1
        total = as_double(x) + as_double(y)
        exact = Fraction(as_double(x)) + Fraction(as_double(y))
        if total != 0 and Fraction(total) == exact \
                and platform_round(total) != reference.add(x, y):
            count += 1
    return count


def compare(name, operands, got, expected, shown):
    failures = 0
    for args, g, e in zip(operands, got, expected):
        if g != e:
            failures += 1
            if failures <= shown:
                print('  %s %s: model %08x, reference %08x'
                      % (name, ' '.join('%08x' % v for v in args), g, e))
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(
        description='Check the microcode arithmetic on the model.')
    parser.add_argument('--rounds', type=int, default=16,
                        help='rounds of %d operand pairs (16)' % PES)
    parser.add_argument('--seed', default='check', help='random seed')
    parser.add_argument('--broken-reference', action='store_true',
                        help='round ties away from zero and wrap the integer '
                             'product, to show that the check can fail')
    args = parser.parse_args(argv)

    rnd = random.Random(args.seed)
    floats, integers = build()
    print('float image %d words, integer image %d words'
          % (len(floats.code), len(integers.code)))
    broken = args.broken_reference
    counts = {}
    cycles = {}

    for round_index in range(args.rounds):
        a, b = float_operands(rnd, edges=round_index == 0)
        counts['reference'] = (counts.get('reference', 0)
                               + reference_differences(a, b))
        sums, products, add_cycles, mul_cycles = run_floats(floats, a, b)
        cycles['fadd'], cycles['fmul'] = add_cycles, mul_cycles
        expected = [reference.add(x, y, ties_away=broken) for x, y in zip(a, b)]
        counts['fadd'] = counts.get('fadd', 0) + compare(
            'fadd', zip(a, b), sums, expected, 5)
        expected = [reference.multiply(x, y, ties_away=broken)
                    for x, y in zip(a, b)]
        counts['fmul'] = counts.get('fmul', 0) + compare(
            'fmul', zip(a, b), products, expected, 5)

    for round_index in range(max(1, args.rounds // 2)):
        x = [rnd.randrange(1 << 16) for _ in range(PES)]
        y = [rnd.randrange(1 << 16) for _ in range(PES)]
        k = [rnd.randrange(1 << 16) for _ in range(PES)]
        w = [rnd.randrange(1 << 16) for _ in range(PES)]
        if round_index == 0:
            edges = (0, 1, 0x7FFF, 0x8000, 0x8001, 0xFFFF)
            for i, (u, v) in enumerate((u, v) for u in edges for v in edges):
                x[i], y[i] = u, v
        results, int_cycles = run_integers(integers, x, y, k, w)
        cycles.update(int_cycles)
        expected = {
            'add16': [(u + v) & 0xFFFF if m & 1 else old
                      for u, v, m, old in zip(x, y, k, w)],
            'sub16': [(u - v) & 0xFFFF for u, v in zip(x, y)],
            'mul16': [(reference.signed16(u) * reference.signed16(v))
                      & (0xFFFF if broken else 0xFFFFFFFF)
                      for u, v in zip(x, y)],
        }
        for name in ('add16', 'sub16', 'mul16'):
            operands = [(u, v) for u, v in zip(x, y)]
            counts[name] = counts.get(name, 0) + compare(
                name, operands, results[name], expected[name], 5)

    tested = {'fadd': args.rounds * PES, 'fmul': args.rounds * PES}
    for name in ('add16', 'sub16', 'mul16'):
        tested[name] = max(1, args.rounds // 2) * PES
    failed = 0
    for name in ('fadd', 'fmul', 'add16', 'sub16', 'mul16'):
        print('%-6s %6d operand pairs, %4d differ, %5d cycles'
              % (name, tested[name], counts[name], cycles[name]))
        failed += counts[name]
    print('reference against the platform rounding: %d differ'
          % counts['reference'])
    failed += counts['reference']
    total = sum(tested.values())
    print('check: %d passed, %d failed' % (total - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
