# ============================================================================
# mesh.py
# Mesh transfer and global-OR routines
# ============================================================================

AR_SOURCE, AR_RESULT = 0, 1


def transfers(p, name, source, result, moves):
    """For each (direction, count), load the next source plane into P, move
    it count steps and store it at the next result plane."""
    p.label(name)
    p.ldar(AR_SOURCE, source)
    p.ldar(AR_RESULT, result)
    written = set()
    for direction, count in moves:
        if p.here - 5 in written:
            p.nop()
        p.nop(rd=AR_SOURCE, rinc=True, p='M')
        p.rep(count, dict(p=direction))
        written.add(p.here)
        p.nop(wr=AR_RESULT, winc=True, src='P')
    p.halt()


def gor_loop(p, name, source, result):
    """Move the source plane north until the global-OR of P reads 0,
    storing P after every move."""
    p.label(name)
    clear = p.fresh('gor')
    again = p.fresh('gor')
    p.ldar(AR_SOURCE, source, b='logic', lut=0)
    p.ldar(AR_RESULT, result, p='B')

    # The count must not depend on what P held before, so P is cleared and
    # the loaded plane is awaited before the loop starts.
    p.label(clear)
    p.br('gor', clear)
    p.nop()
    p.nop()
    p.nop(rd=AR_SOURCE, p='M')
    p.wait('gor')

    p.label(again)
    p.br('gor', again, p='S', wr=AR_RESULT, winc=True, src='P')
    p.nop(p='S', wr=AR_RESULT, winc=True, src='P')
    p.nop(p='S', wr=AR_RESULT, winc=True, src='P')
    p.halt()


def gor_probe(p, name, source, marker, distance):
    """Branch on the global-OR exactly distance cycles after P is loaded
    with a plane that has ones, after P has read zero for a long time. The
    marker plane is written with ones when the branch falls through."""
    p.label(name)
    clear = p.fresh('probe')
    taken = p.fresh('probe')
    join = p.fresh('probe')
    p.ldar(AR_SOURCE, source, b='logic', lut=0, c='1')
    p.ldar(AR_RESULT, marker, p='B')
    p.label(clear)
    p.br('gor', clear)
    p.nop()
    p.nop()

    p.nop(rd=AR_SOURCE, p='M')
    for _ in range(distance - 1):
        p.nop()
    p.br('gor', taken)
    p.nop()
    p.nop()
    p.jump(join, wr=AR_RESULT, src='C')
    p.nop()
    p.nop()
    p.label(taken)
    p.nop(c='0')
    p.nop(wr=AR_RESULT, src='C')
    p.label(join)
    p.halt()


def edge_zeros(p, name, result):
    """Load P with ones from A and move it once in each direction, storing
    P after the load from B and A and after every move, so that the rows
    and columns at the array edges must read zero."""
    p.label(name)
    p.ldar(AR_RESULT, result, a='1', b='logic', lut=0)
    p.nop(p='B', wr=AR_RESULT, winc=True, src='P')
    p.nop(p='A', wr=AR_RESULT, winc=True, src='P')
    for direction in 'SNEW':
        p.nop(p='A')
        p.nop(p=direction, wr=AR_RESULT, winc=True, src='P')
    p.halt()
