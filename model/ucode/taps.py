# ============================================================================
# taps.py
# Shift register tap written to PE memory
# ============================================================================

AR_SOURCE, AR_RESULT = 0, 2


def sr_taps(p, name, passes, result, writes=8):
    """For each (length, source), shift the planes from source into the SR
    and write the tap while the next planes shift in, so that each pass
    copies the planes source to source + writes - 1 through a delay of
    length shifts. The last pass makes its last two writes in the word
    before a WAIT that stalls and in the HALT word, so that a bubble
    follows each of them."""
    p.label(name)
    p.ldar(AR_RESULT, result, a='0')
    p.nop(p='A')
    for index, (length, source) in enumerate(passes):
        last = index == len(passes) - 1
        p.ldar(AR_SOURCE, source)
        p.setsr(length)
        p.rep(length - 1, dict(rd=AR_SOURCE, rinc=True, sr='M'))

        # A write in every second word keeps the reads off its port cycle.
        step = dict(rd=AR_SOURCE, rinc=True, sr='M', wr=AR_RESULT, winc=True,
                    src='SR')
        p.rep(writes - 2 if last else writes, step, {})
        if not last:
            # The write takes the tap of the next word, so no SETSR follows
            # it.
            p.nop()
            continue

        # P of ones holds the WAIT on the global-OR for nine cycles.
        p.nop(a='1')
        p.nop(p='A', **step)
        p.wait('gor')
        p.halt(**step)
