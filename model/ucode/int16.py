# ============================================================================
# int16.py
# Sixteen-bit add, subtract and multiply routines
# ============================================================================

AR_X, AR_Y, AR_Z, AR_K = 0, 1, 2, 3


def add16(p, name, x, y, z, k):
    """Z = X + Y where bit 0 of K is 1, the old Z elsewhere."""
    p.label(name)
    p.ldar(AR_K, k)

    # G from K, then X into A and Y into P, one bit every third word
    p.ldar(AR_X, x, rd=AR_K, g='M')
    p.ldar(AR_Y, y, rd=AR_X, rinc=True, a='M', c='0')
    p.ldar(AR_Z, z, rd=AR_Y, rinc=True, p='M')

    # The sum of bit i is written by the word that loads bit i + 1, so the
    # write lands in the port cycle of the following sum word.
    total = dict(b='sum', c='carry')
    load_x = dict(rd=AR_X, rinc=True, a='M', wr=AR_Z, winc=True, wmask=True)
    load_y = dict(rd=AR_Y, rinc=True, p='M')
    end = p.fresh('add')
    p.loop(15, end, **total)
    p.nop(**load_x)
    p.nop(**load_y)
    p.label(end)
    p.nop(**total)
    p.nop(wr=AR_Z, winc=True, wmask=True)
    p.halt()


def sub16(p, name, x, y, z):
    """Z = X - Y."""
    p.label(name)
    p.ldar(AR_X, x)
    p.ldar(AR_Y, y, rd=AR_X, rinc=True, a='M', c='1')
    p.ldar(AR_Z, z, rd=AR_Y, rinc=True, p='M')

    difference = dict(b='sum', c='carry', pinv=True)
    load_x = dict(rd=AR_X, rinc=True, a='M', wr=AR_Z, winc=True)
    load_y = dict(rd=AR_Y, rinc=True, p='M')
    end = p.fresh('sub')
    p.loop(15, end, **difference)
    p.nop(**load_x)
    p.nop(**load_y)
    p.label(end)
    p.nop(**difference)
    p.nop(wr=AR_Z, winc=True)
    p.halt()


def mul16(p, name, x, y, product):
    """Signed product of X and Y in 32 planes from product, low bit first.

    The planes y - 16 to y - 1 and y + 16 to y + 31 are overwritten with
    zeros and copies of the sign of Y, so that pass i can read the shifted
    multiplicand Y << i as 32 consecutive planes from y - i.
    """
    p.label(name)

    # zero block below Y and sign block above it
    p.ldar(AR_K, y + 15)
    p.ldar(AR_Z, y - 16, rd=AR_K, b='M', c='0')
    p.rep(16, dict(wr=AR_Z, winc=True, src='C'))
    p.ldar(AR_Z, y + 16)
    p.rep(16, dict(wr=AR_Z, winc=True, src='B'))

    # The accumulator circulates through SR[30:0] and A, 32 bits in all, so
    # a pass of 32 shifts brings every bit back to its place.
    p.setsr(31, a='0', b='logic', lut=0)
    p.rep(31, dict(sr='B'))
    p.ldar(AR_X, x)
    p.ldar(AR_Y, y, rd=AR_X, rinc=True, g='M')

    # one masked pass per multiplier bit, the last one subtracts
    for i in range(16):
        last = i == 15
        step = dict(mask=True, a='SR', sr='sum', c='carry', pinv=last)
        p.nop(mask=True, rd=AR_Y, rinc=True, p='M', c='1' if last else '0')
        p.rep(31, dict(step, rd=AR_Y, rinc=True, p='M'))
        if last:
            p.nop(**step)
        else:
            p.ldar(AR_Y, y - i - 1, rd=AR_X, rinc=True, g='M', **step)

    # bit 0 sits in A, the rest leave at the SR tap
    p.ldar(AR_Z, product)
    p.nop(wr=AR_Z, winc=True, src='A')
    p.rep(31, dict(a='SR', sr='B', wr=AR_Z, winc=True, src='A'))
    p.halt()
