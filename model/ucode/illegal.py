# ============================================================================
# illegal.py
# Routines that stop on an illegal operation
# ============================================================================

from asm import LUT_ONE, LUT_ZERO
from ucode.stream import AR_FRAME, AR_SINK

AR_PLANE, AR_READ, AR_WRITE, AR_RESULT = 0, 1, 2, 3

# An illegal word with every element select set, so that any part of it
# that took effect would change a register that is stored afterwards
EVERY_SELECT = dict(a='1', p='M', b='logic', lut=LUT_ONE, c='1', g='1',
                    sr='B')


def first(p, name, code):
    """The first word after start is illegal."""
    p.label(name)
    p.illegal(code, imm=0xFFFFF)
    p.halt()


def delay_slot(p, name, code, slot, branch):
    """An illegal word in delay slot 1 or 2 of a taken JUMP or BR."""
    p.label(name)
    target = p.fresh('slot')
    if branch == 'jump':
        p.jump(target)
    else:
        p.br('always', target)
    for index in (1, 2):
        if index == slot:
            p.illegal(code, imm=0x12345 * slot)
        else:
            p.nop()
    p.halt()
    p.label(target)
    p.halt()


def call_target(p, name, code):
    """A call whose target is illegal, which leaves the call pushed."""
    p.label(name)
    target = p.fresh('target')
    p.call(target)
    p.nop()
    p.nop()
    p.halt()
    p.label(target)
    p.illegal(code, imm=0x80000)
    p.halt()


def loop_end(p, name, code):
    """Four nested loops, the innermost ending on an illegal word, which
    leaves the loop stack full."""
    p.label(name)
    ends = [p.fresh('end') for _ in range(4)]
    for end in ends:
        p.loop(2, end)
    p.nop()
    p.nop()
    p.label(ends[-1])
    p.illegal(code, imm=0x0ABCD)
    for end in reversed(ends[:-1]):
        p.label(end)
        p.nop()
    p.halt()


def stacks(p, name):
    """A loop and then a return, which stops with cause 3 at the return
    when both stacks are empty at start. A loop stack left full stops at
    the loop, and a call left pushed lets the return go through."""
    p.label(name)
    end = p.fresh('end')
    p.nop()
    p.loop(1, end)
    p.nop()
    p.nop()
    p.label(end)
    p.nop()
    p.ret()
    p.nop()
    p.nop()
    p.halt()


def after_wait(p, name, code):
    """Clear P, then load it with ones and wait for the global-OR, which
    stalls the WAIT for nine cycles, and the illegal word follows it."""
    p.label(name)
    p.nop(a='0')
    p.nop(p='A')
    for _ in range(9):
        p.nop()
    p.nop(a='1')
    p.nop(p='A')
    p.wait('gor')
    p.illegal(code, imm=0x5A5A5)
    p.halt()


def chain(p, name, length, code):
    """length NOPs ahead of an illegal word. Entering at name + k leaves
    length - k words before the stop."""
    p.label(name)
    for _ in range(length):
        p.nop()
    p.illegal(code, imm=0xC3C3C)
    p.halt()


def halt_ahead(p, name, code):
    """A HALT with an illegal word behind it, which is fetched into the
    instruction register but never decoded."""
    p.label(name)
    p.nop()
    p.halt()
    p.illegal(code, imm=0xFFFFF)


def prepare(p, name, read, write):
    """Point AR_READ and AR_WRITE at two planes, clear A, P, B, C and G,
    and leave SR[0] = 1 and SR[1] = 0 at an SR length of 2."""
    p.label(name)
    p.ldar(AR_READ, read)
    p.ldar(AR_WRITE, write)
    p.setsr(2, b='logic', lut=LUT_ZERO)
    p.nop(sr='B', b='logic', lut=LUT_ONE)
    p.nop(sr='B', b='logic', lut=LUT_ZERO, a='0', c='0')
    p.nop(p='A', g='C')
    p.halt()


def port_word(p, name, code):
    """An illegal word that reads and writes with increments and sets every
    element select."""
    p.label(name)
    p.illegal(code, imm=0x0F0F0, rd=AR_READ, rinc=True, wr=AR_WRITE,
              winc=True, src='C', **EVERY_SELECT)
    p.halt()


def inspect(p, name, result):
    """Store A, P, B, C, G and the SR tap from result on, then copy the
    planes that AR_WRITE and AR_READ point at into the next two planes."""
    p.label(name)
    p.ldar(AR_RESULT, result)
    for source in ('A', 'P', 'B', 'C', 'G', 'SR'):
        p.nop(wr=AR_RESULT, winc=True, src=source)
    for register in (AR_WRITE, AR_READ):
        p.nop(rd=register, b='M')
        p.nop(wr=AR_RESULT, winc=True, src='B')
    p.halt()


def h_write(p, name, code):
    """An illegal H write with no exchange pending, which alone would stop
    with cause 2."""
    p.label(name)
    p.nop()
    p.illegal(code, imm=0x33333, wr=AR_PLANE, src='H')
    p.halt()


def h_reload(p, name, code):
    """An illegal H reload in RELEASED, where a reload is legal."""
    p.label(name)
    p.illegal(code, imm=0x11111, h='reload')
    p.halt()


def unload_stop(p, name, tail, base, sink, code):
    """Send 16 planes from base, stopping on an illegal H release in
    EXCHANGED after the exchange that sends the last plane. The run at tail
    gives the H write and release of that exchange, which are legal only
    if the state stayed EXCHANGED."""
    p.label(name)
    end = p.fresh('unload')
    p.ldar(AR_FRAME, base)
    p.ldar(AR_SINK, sink)
    p.nop(rd=AR_FRAME, rinc=True, h='reload')
    p.loop(15, end)
    p.wait('ex', wr=AR_SINK, src='H')
    p.nop()
    p.label(end)
    p.nop(rd=AR_FRAME, rinc=True, h='reload')
    p.wait('ex', wr=AR_SINK, src='H')
    p.nop(h='release')
    p.wait('ex')
    p.illegal(code, imm=0x22222, h='release')
    p.halt()

    p.label(tail)
    p.nop(wr=AR_SINK, src='H')
    p.nop(h='release')
    p.halt()
