# ============================================================================
# stream.py
# Stream service routines for the H register
# ============================================================================

AR_FRAME, AR_SINK, AR_K, AR_IN = 4, 5, 6, 7


def load(p, name, base, frames, sr_length=None):
    """Store the next frames at base, 16 planes each, frame 0 first.

    Each frame starts at a plane that carries IN_FIRST, so planes of a
    broken frame ahead of it are written and dropped. A given sr_length is
    set first and left set.
    """
    p.label(name)
    frame_end = p.fresh('load')
    plane_end = p.fresh('load')
    first = p.fresh('load')
    plane = p.fresh('load')
    if sr_length is not None:
        p.setsr(sr_length)
    p.ldar(AR_FRAME, base)
    p.loop(frames, frame_end)

    # plane 0 of a frame
    p.label(first)
    p.wait('ex', wr=AR_FRAME, src='H')
    p.brn('in_first', first, h='release')
    p.nop()
    p.nop()
    p.nop(rd=AR_FRAME, rinc=True)

    # planes 1 to 15
    p.loop(15, plane_end)
    p.label(plane)
    p.wait('ex', wr=AR_FRAME, src='H')
    p.brn('in_valid', plane, h='release')
    p.nop()
    p.nop()
    p.label(plane_end)
    p.nop(rd=AR_FRAME, rinc=True)
    p.label(frame_end)
    p.nop()
    p.halt()


def unload(p, name, base, frames, sink):
    """Send 16 * frames planes from base as output frames."""
    p.label(name)
    end = p.fresh('unload')
    p.ldar(AR_FRAME, base)
    p.ldar(AR_SINK, sink)

    # the first reload starts from RELEASED
    p.nop(rd=AR_FRAME, rinc=True, h='reload')
    p.loop(16 * frames - 1, end)
    p.wait('ex', wr=AR_SINK, src='H')
    p.nop()
    p.label(end)
    p.nop(rd=AR_FRAME, rinc=True, h='reload')

    # the last result moves to S, then leaves
    for _ in range(2):
        p.wait('ex', wr=AR_SINK, src='H')
        p.nop(h='release')
    p.halt()


def workload(p, name, k, scratch):
    """Stream service: every input plane b comes back as plane b of in + K,
    with the carry held in C from one window to the next."""
    p.label(name)
    top = p.fresh('work')
    invalid = p.fresh('work')
    first = p.fresh('work')
    p.ldar(AR_IN, scratch)
    p.ldar(AR_K, k)

    p.label(top)
    p.wait('ex', wr=AR_IN, src='H')
    p.brn('in_valid', invalid)
    p.nop()
    p.nop()
    p.br('in_first', first)
    p.nop()
    p.nop(rd=AR_IN, p='M')
    add_and_send(p, top)

    # plane 0 of a frame restarts K and the carry
    p.label(first)
    p.ldar(AR_K, k, c='0')
    add_and_send(p, top)

    p.label(invalid)
    p.jump(top, h='release')
    p.nop()
    p.nop()


def add_and_send(p, top=None):
    p.nop(rd=AR_K, rinc=True, a='M')
    p.nop(b='sum', c='carry', wr=AR_IN, src='B')
    for _ in range(5):
        p.nop()
    if top is None:
        p.ret(rd=AR_IN, h='reload')
    else:
        p.jump(top, rd=AR_IN, h='reload')
    p.nop()
    p.nop()


def late_service(p, name, k, scratch, delays):
    """The workload service with delays[i] extra cycles between the H write
    of window i and the rest of its service, the list repeating."""
    p.label(name)
    top = p.fresh('late')
    tail = p.fresh('late')
    first = p.fresh('late')
    invalid = p.fresh('late')
    longest = max(delays)
    entries = [p.fresh('late') for _ in range(longest)] + [tail]
    p.ldar(AR_IN, scratch)
    p.ldar(AR_K, k)

    # one block per window
    p.label(top)
    for delay in delays:
        p.wait('ex', wr=AR_IN, src='H')
        p.call(entries[longest - delay])
        p.nop()
        p.nop()
    p.jump(top)
    p.nop()
    p.nop()

    # Entered longest - delay words in, so that exactly delay NOPs run
    # before the tail.
    for entry in entries[:-1]:
        p.label(entry)
        p.nop()

    # rest of the service
    p.label(tail)
    p.brn('in_valid', invalid)
    p.nop()
    p.nop()
    p.br('in_first', first)
    p.nop()
    p.nop(rd=AR_IN, p='M')
    add_and_send(p)

    p.label(first)
    p.ldar(AR_K, k, c='0')
    add_and_send(p)

    p.label(invalid)
    p.ret(h='release')
    p.nop()
    p.nop()
