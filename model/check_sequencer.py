#!/usr/bin/env python3
# ============================================================================
# check_sequencer.py
# Sequencer and port timing rules on small programs
# ============================================================================

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import asm                  # noqa: E402
import pea_model as pm      # noqa: E402

FULL = pm.FULL
results = []


def check(name, condition, detail=''):
    results.append(bool(condition))
    print('%-4s %s%s' % ('ok' if condition else 'FAIL', name,
                         ' (%s)' % detail if detail and not condition else ''))


def build(emit, collide=False):
    # the tests place every word themselves
    p = asm.Program()
    p.guarding = False
    emit(p)
    if collide:
        p.allow_collision = {i.address for i in p.code if i.writes}
    return p.finish()


def run(program, entry=0, setup=None):
    model = pm.Slice(strict=False)
    model.load_store(program.image())
    if setup:
        setup(model)
    model.control = entry << 16
    model.start(0)
    while model.running or model.done_cycle is not None:
        model.step()
        if model.cycle > 100000:
            raise RuntimeError('no stop')
    model.flush_writes()
    started, done = model.done_cycles[-1]
    return model, done - started


# ----------------------------------------------------------------------------
# Start to done
# ----------------------------------------------------------------------------
def start_to_done():
    for length in (1, 52):
        program = build(lambda p: ([p.nop() for _ in range(length - 1)],
                                   p.halt()))
        _, cycles = run(program)
        check('%d instructions run from start to done in %d cycles'
              % (length, length + 14), cycles == length + 14, cycles)


# ----------------------------------------------------------------------------
# PE-memory port
# ----------------------------------------------------------------------------
def port_latency():
    for distance in (1, 4, 6, 9):
        def emit(p, distance=distance):
            p.ldar(0, 10, c='1')
            p.ldar(1, 20)
            p.nop(wr=0, src='C')
            for _ in range(distance - 1):
                p.nop()
            p.nop(rd=0, b='M')
            p.nop(wr=1, src='B')
            p.halt()
        model, _ = run(build(emit))
        seen = model.mem[20]
        expected = FULL if distance >= 6 else 0
        check('a read %d cycles after a write sees the %s plane'
              % (distance, 'new' if expected else 'old'), seen == expected)

    def collide(p):
        p.ldar(0, 10, c='1')
        p.nop(wr=0, src='C')
        for _ in range(4):
            p.nop()
        p.nop(rd=0, b='M')
        p.halt()
    model, cycles = run(build(collide, collide=True))
    check('a read 5 cycles after a write stops with cause 1 at the read',
          model.error and model.cause == 1 and model.stop_pc == 6,
          (model.cause, model.stop_pc))
    check('the colliding read is not issued and done follows 10 cycles '
          'after it', model.B == 0 and cycles == 4 + 6 + 10, cycles)

    # a WAIT bubble counts like an instruction
    def bubble(p):
        p.ldar(0, 10, c='1', b='logic', lut=asm.LUT_ONE)
        p.nop(wr=0, src='C', p='B')
        p.nop()
        p.nop()
        p.wait('gor')
        p.nop(rd=0, b='M')
        p.halt()
    model, _ = run(build(bubble))
    check('WAIT stalls count as cycles between a write and a read',
          not model.error and model.B == FULL)


# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
def delay_slots():
    def emit(p):
        p.ldar(0, 30, c='1')
        p.jump('target')
        p.nop(wr=0, winc=True, src='C')
        p.nop(wr=0, winc=True, src='C')
        p.nop(wr=0, winc=True, src='C')
        p.label('target')
        p.halt()
    model, _ = run(build(emit))
    check('a jump issues its two delay slots and skips the word after them',
          model.mem[30] == FULL and model.mem[31] == FULL
          and model.mem[32] == 0 and model.ar[0] == 32)

    def call(p):
        p.ldar(0, 40, c='1')
        p.call('sub')
        p.nop()
        p.nop()
        p.nop(wr=0, winc=True, src='C')
        p.halt()
        p.label('sub')
        p.nop(wr=0, winc=True, src='C')
        p.ret()
        p.nop(wr=0, winc=True, src='C')
        p.nop(wr=0, winc=True, src='C')
        p.nop()
    model, _ = run(build(call))
    check('a call returns to the word after its delay slots',
          model.ar[0] == 44 and not model.error, model.ar[0])


def loops():
    def emit(p, outer=3, inner=4):
        p.ldar(0, 100)
        p.loop(outer, 'outer_end')
        p.loop(inner, 'inner_end')
        p.nop()
        p.nop()
        p.label('inner_end')
        p.nop(wr=0, winc=True)
        p.label('outer_end')
        p.nop(wr=0, winc=True)
        p.halt()
    model, cycles = run(build(emit))
    check('nested loops of 3 and 4 run the inner body 12 times',
          model.ar[0] == 100 + 12 + 3, model.ar[0])
    check('loops cost no cycle at their ends',
          cycles == 2 + 3 * (1 + 4 * 3 + 1) + 1 + 14, cycles)

    def once(p):
        p.ldar(0, 100)
        p.loop(1, 'end')
        p.nop()
        p.nop()
        p.label('end')
        p.nop(wr=0, winc=True)
        p.halt()
    model, _ = run(build(once))
    check('a loop of count 1 runs its body once', model.ar[0] == 101)

    rejected = []
    for bad in ('short', 'shared'):
        def emit_bad(p, bad=bad):
            if bad == 'short':
                p.loop(2, 'end')
                p.nop()
                p.label('end')
                p.nop()
            else:
                p.loop(2, 'end')
                p.loop(2, 'end')
                p.nop()
                p.nop()
                p.nop()
                p.label('end')
                p.nop()
            p.halt()
        try:
            build(emit_bad)
        except asm.AsmError:
            rejected.append(bad)
    check('the assembler rejects short loops and shared loop ends',
          rejected == ['short', 'shared'], rejected)


def stacks():
    def deep(p, depth):
        for level in range(depth):
            p.label('level%d' % level)
            if level + 1 < depth:
                p.call('level%d' % (level + 1))
                p.nop()
                p.nop()
            p.ret()
            p.nop()
            p.nop()

    def emit(p, depth):
        p.call('level0')
        p.nop()
        p.nop()
        p.halt()
        deep(p, depth)

    for depth, error in ((4, False), (5, True)):
        program = asm.Program()
        emit(program, depth)
        for instr in program.code:
            instr.word = instr.encode(program.symbols)
        model, _ = run(program)
        check('%d nested calls %s' % (depth, 'stop with cause 3' if error
                                      else 'run'),
              model.error == error and (not error or model.cause == 3))

    model, _ = run(build(lambda p: (p.nop(), p.ret(), p.nop(), p.nop(),
                                    p.halt())))
    check('a return with an empty call stack stops with cause 3 at the '
          'return', model.cause == 3 and model.stop_pc == 1)

    program = asm.Program()
    for level in range(5):
        program.loop(2, 'end%d' % level)
    for level in reversed(range(5)):
        for _ in range(3):
            program.nop()
        program.label('end%d' % level)
        program.nop()
    program.halt()
    for instr in program.code:
        instr.word = instr.encode(program.symbols)
    model, _ = run(program)
    check('a fifth nested loop stops with cause 3', model.cause == 3
          and model.stop_pc == 4, (model.cause, model.stop_pc))


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
def address_registers():
    def emit(p):
        p.ldar(0, 50, c='1')
        p.ldar(0, 60, wr=0, src='C')
        p.nop(rd=0, rinc=True, wr=0, winc=True, src='C')
        p.halt()
    model, _ = run(build(emit))
    check('LDAR leaves the old value to the same word, and two increments '
          'of one register add 2', model.mem[50] == FULL
          and model.mem[60] == FULL and model.ar[0] == 62, model.ar[0])


def shift_register():
    def emit(p):
        p.setsr(5, b='logic', lut=asm.LUT_ONE)
        p.nop(sr='B', b='logic', lut=asm.LUT_ZERO)
        for _ in range(4):
            p.nop(sr='B')
        p.nop(a='SR')
        p.setsr(4, p='A')
        p.nop(a='SR')
        p.halt()
    model, _ = run(build(emit))
    check('sr_out taps SR[length - 1], and SETSR applies to its own word',
          model.P == FULL and model.A == 0)

    def tap_write(p):
        p.setsr(32, b='logic', lut=asm.LUT_ONE)
        p.nop(sr='B', b='logic', lut=asm.LUT_ZERO)
        p.rep(30, dict(sr='B'))
        p.ldar(0, 110)
        p.nop(sr='B', wr=0, winc=True, src='SR')
        p.nop()
        p.setsr(31)
        p.nop(wr=0, winc=True, src='SR')
        p.halt()
    model, _ = run(build(tap_write))
    check('an SR write stores the tap after its own shift, at lengths 32 '
          'and 31', model.mem[110] == FULL and model.mem[111] == 0)

    def tap_change(p):
        p.setsr(8)
        p.nop(wr=0, src='SR')
        p.setsr(4)
        p.halt()
    try:
        build(tap_change)
        rejected = False
    except asm.AsmError:
        rejected = True
    program = asm.Program()
    program.guarding = False
    tap_change(program)
    for instr in program.code:
        instr.word = instr.encode(program.symbols)
    strict = pm.Slice()
    strict.load_store(program.image())
    try:
        strict.run(0)
        stopped = False
    except pm.TapChange:
        stopped = True
    check('a SETSR right after an SR write is rejected by the assembler '
          'and stops the model', rejected and stopped)


def masking():
    def emit(p):
        p.ldar(0, 70, b='logic', lut=asm.LUT_ONE, g='1')
        p.nop(rd=0, g='M')
        p.nop(mask=True, a='1', b='logic', lut=asm.LUT_ZERO, c='1', g='1')
        p.halt()

    def setup(model):
        model.mem[70] = 0xF
    model, _ = run(build(emit), setup=setup)
    check('a masked word keeps A, B and C where G = 0 and still loads G',
          model.A & FULL == 0xF and model.C == 0xF
          and model.B == FULL ^ 0xF and model.G == FULL)


def global_or():
    for distance, taken in ((9, False), (10, True)):
        def emit(p, distance=distance):
            p.ldar(0, 80, b='logic', lut=asm.LUT_ZERO, c='1')
            p.ldar(1, 90, p='B')
            p.label('clear')
            p.br('gor', 'clear')
            p.nop()
            p.nop()
            p.nop(rd=0, p='M')
            for _ in range(distance - 1):
                p.nop()
            p.br('gor', 'taken')
            p.nop()
            p.nop()
            p.nop(wr=1, src='C')
            p.label('taken')
            p.halt()

        def setup(model):
            model.mem[80] = 1 << 300
        model, _ = run(build(emit), setup=setup)
        check('a branch %d cycles after P is loaded %s the new P'
              % (distance, 'sees' if taken else 'does not see'),
              (model.mem[90] == 0) == taken)


def h_order():
    for name, fields, cause in (('an H write in RELEASED', dict(wr=0, src='H'), 2),
                                ('a release in RELEASED', dict(h='release'), 0),
                                ('a reload in RELEASED', dict(rd=0, h='reload'), 0)):
        model, _ = run(build(lambda p: (p.nop(**fields), p.halt())))
        check('%s %s' % (name, 'stops with cause 2' if cause
                         else 'is accepted'), model.cause == cause)


def main():
    for test in (start_to_done, port_latency, delay_slots, loops, stacks,
                 address_registers, shift_register, masking, global_or,
                 h_order):
        test()
    failed = results.count(False)
    print('check: %d passed, %d failed' % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
