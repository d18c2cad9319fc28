# ============================================================================
# errors.py
# Routines that stop the sequencer on purpose
# ============================================================================

AR_PLANE = 0


def h_order(p, name, sink):
    """An H write with no exchange pending stops with cause 2."""
    p.label(name)
    p.ldar(AR_PLANE, sink)
    p.nop(wr=AR_PLANE, src='H')
    p.halt()


def collision(p, name, plane, code=None):
    """A read issued five cycles after a write stops with cause 1. The jump
    hides the pair from the assembler's static check. With an illegal code
    the reading word is illegal, and the write of zeros before it lands."""
    p.label(name)
    target = p.fresh('collide')
    p.ldar(AR_PLANE, plane, c='0')
    p.nop(wr=AR_PLANE, src='C')
    p.jump(target)
    p.nop()
    p.nop()
    p.label(target)
    p.nop()
    if code is None:
        p.nop(rd=AR_PLANE, b='M')
    else:
        p.illegal(code, rd=AR_PLANE, b='M')
    p.halt()


def stack(p, name):
    """A return with nothing on the call stack stops with cause 3."""
    p.label(name)
    p.nop()
    p.ret()
    p.nop()
    p.nop()
    p.halt()
