# ============================================================================
# resets.py
# Routines run across a core reset
# ============================================================================

from asm import LUT_NOTP, LUT_ONE, lut

LUT_NOTA = lut(lambda a, p: 1 ^ a)

AR_SOURCE, AR_TARGET, AR_RESULT = 0, 1, 2

SOURCES = ('A', 'P', 'B', 'SR', 'G', 'C')


def writer(p, name, source, target):
    """Load A with the source plane, P with it and B with its complement,
    then write A to the target plane in every cycle until a reset stops the
    program. Every word repeats one element operation that turns (P, B)
    into (B, not P), takes G from B and shifts B into the SR, so the
    registers count the operations that complete, modulo 4, and a word
    carried out once too often or too few times changes them. The write
    repeats what the plane holds."""
    p.label(name)
    top = name + '_loop'
    p.ldar(AR_SOURCE, source)
    p.ldar(AR_TARGET, target, rd=AR_SOURCE, a='M')
    p.nop(p='A', b='logic', lut=LUT_NOTA, c='1')
    steady = dict(wr=AR_TARGET, src='A', p='B', b='logic', lut=LUT_NOTP,
                  g='B', sr='B')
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


def gor_probe(p, name, result):
    """Branch on the global-OR in the first word, and store ones in the
    result plane when it holds, else zeros."""
    p.label(name)
    taken, join = p.fresh('gor_taken'), p.fresh('gor_join')
    p.br('gor', taken, a='0')
    p.nop()
    p.nop()
    p.jump(join)
    p.nop()
    p.nop()
    p.label(taken)
    p.nop(a='1')
    p.label(join)
    p.ldar(AR_RESULT, result)
    p.nop(wr=AR_RESULT, src='A')
    p.halt()


def clear_p(p, name):
    """Clear P and stop."""
    p.label(name)
    p.nop(a='0')
    p.nop(p='A')
    p.halt()
