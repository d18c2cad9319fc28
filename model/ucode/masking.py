# ============================================================================
# masking.py
# Masked register loads stored to PE memory
# ============================================================================

from asm import LUT_A, lut

LUT_NOTA = lut(lambda a, p: 1 ^ a)

AR_MASK, AR_FIRST, AR_SECOND, AR_RESULT = 0, 1, 2, 3

SOURCES = ('G', 'A', 'P', 'B', 'C', 'SR')


def holds(p, name, mask, data, result):
    """Two passes, G from the mask plane and then from its complement. Each
    pass sets A, P, B, C and SR[0] from the planes E = data and D = data + 1,
    gives them the complement of what they hold in one masked word, and
    stores G, A, P, B, C and the SR tap at length 1 from result on, in the
    order of SOURCES. A PE with G = 0 keeps the values of the setup."""
    p.label(name)
    p.ldar(AR_MASK, mask)
    p.ldar(AR_FIRST, data)
    p.ldar(AR_SECOND, data + 1)
    p.ldar(AR_RESULT, result)
    p.setsr(1)

    for complement in (False, True):
        if complement:
            p.nop(g='1')
            p.nop(rd=AR_MASK, g='andnM')
        else:
            p.nop(rd=AR_MASK, g='M')

        # registers from E and D
        p.nop(rd=AR_FIRST, a='M')
        p.nop(b='logic', lut=LUT_NOTA)
        p.nop(rd=AR_SECOND, a='M', p='M', sr='B')
        p.nop(b='logic', lut=LUT_NOTA, c='carry')
        p.nop(a='B', b='M')

        # A = ~D, P = D, B = D, C = D and SR[0] = ~E here, and every select
        # of the masked word loads the complement of the value held.
        p.nop(rd=AR_FIRST, mask=True, a='P', p='A', b='logic', lut=LUT_A,
              c='carry', pinv=True, sr='M')

        for source in SOURCES:
            p.nop(wr=AR_RESULT, winc=True, src=source)

    # an SR write must be followed by an issued word
    p.nop()
    p.halt()


def expected(mask, first, second, full):
    """Planes stored by holds, pass by pass, in the order of SOURCES."""
    loaded = {'A': second, 'P': second ^ full, 'B': second ^ full,
              'C': second ^ full, 'SR': first}
    planes = []
    for g in (mask, mask ^ full):
        planes.append(g)
        for source in SOURCES[1:]:
            value = loaded[source]
            planes.append((value & g) | (value ^ full) & ~g & full)
    return planes
