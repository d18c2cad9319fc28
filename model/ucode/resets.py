# ============================================================================
# resets.py
# Routines run across a core reset
# ============================================================================

from asm import LUT_ONE, lut

LUT_NOTA = lut(lambda a, p: 1 ^ a)

AR_SOURCE, AR_TARGET, AR_RESULT = 0, 1, 2

SOURCES = ('A', 'P', 'B', 'SR', 'G', 'C')


def writer(p, name, source, target):
    """Load A with the source plane and B with its complement, and write A
    to the target plane in every cycle until a reset stops the program.
    Every word repeats the same element control, so the words in flight at
    the reset change nothing. A write replayed with the write source that
    the reset restores (B) leaves the complement in the target plane."""
    p.label(name)
    top = p.fresh('writer')
    p.ldar(AR_SOURCE, source)
    p.ldar(AR_TARGET, target, rd=AR_SOURCE, a='M')
    steady = dict(wr=AR_TARGET, src='A', b='logic', lut=LUT_NOTA, p='A',
                  g='B', c='1', sr='B')
    p.label(top)
    p.jump(top, **steady)
    p.nop(**steady)
    p.nop(**steady)


def registers(p, name, result):
    """Change B and C in the first word, then store A, P, B, the SR tap at
    length 32, G and C from result on, in the order of SOURCES."""
    p.label(name)
    p.nop(b='logic', lut=LUT_ONE, c='0')
    p.ldar(AR_RESULT, result)
    p.setsr(32)
    for source in SOURCES:
        p.nop(wr=AR_RESULT, winc=True, src=source)
    p.nop()
    p.halt()
