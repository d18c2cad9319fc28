# ============================================================================
# taps.py
# Shift register tap written to PE memory
# ============================================================================

AR_SOURCE, AR_RESULT = 0, 2


def sr_taps(p, name, passes, result, writes=8):
    """For each (length, source), shift the planes from source into the SR
    and write the tap while the next planes shift in, so that each pass
    copies the planes source to source + writes - 1 through a delay of
    length shifts."""
    p.label(name)
    p.ldar(AR_RESULT, result)
    for length, source in passes:
        p.ldar(AR_SOURCE, source)
        p.setsr(length)
        p.rep(length - 1, dict(rd=AR_SOURCE, rinc=True, sr='M'))

        # A write in every second word keeps the reads off its port cycle.
        p.rep(writes, dict(rd=AR_SOURCE, rinc=True, sr='M', wr=AR_RESULT,
                           winc=True, src='SR'), {})

        # The write takes the tap of the next word, so no SETSR follows it.
        p.nop()
    p.halt()
