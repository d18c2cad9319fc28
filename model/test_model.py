# ============================================================================
# test_model.py
# Model, microcode and case file checks
# ============================================================================

import contextlib
import filecmp
import io
import os
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import asm               # noqa: E402
import check_float       # noqa: E402
import check_sequencer   # noqa: E402
import gen_cases         # noqa: E402
import pea_model as pm   # noqa: E402


def quietly(function, *args):
    with contextlib.redirect_stdout(io.StringIO()):
        return function(*args)


class ModelTest(unittest.TestCase):

    def test_sequencer_rules(self):
        check_sequencer.results.clear()
        self.assertEqual(quietly(check_sequencer.main), 0)

    def test_arithmetic_matches_reference(self):
        self.assertEqual(quietly(check_float.main, ['--rounds', '4']), 0)

    def test_broken_reference_is_caught(self):
        self.assertEqual(quietly(check_float.main,
                                 ['--rounds', '2', '--broken-reference']), 1)

    def test_case_files_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            quietly(gen_cases.main, ['--out', folder])
            for case in sorted(os.listdir(folder)):
                names = sorted(os.listdir(os.path.join(folder, case)))
                match, differ, missing = filecmp.cmpfiles(
                    os.path.join(folder, case),
                    os.path.join(gen_cases.CASES, case), names, shallow=False)
                self.assertEqual(differ + missing, [], case)


def run_program(emit, setup=None, collide=False):
    """Run a program at word 0 from start in cycle 0; return the model and
    the start-to-done count."""
    program = asm.Program()
    program.guarding = False
    emit(program)
    if collide:
        program.allow_collision = {i.address for i in program.code
                                   if i.writes}
    program.finish()
    model = pm.Slice(strict=False)
    model.load_store(program.image())
    if setup:
        setup(model)
    model.start(0)
    while model.running or model.done_cycle is not None:
        model.step()
    model.flush_writes()
    started, done = model.done_cycles[-1]
    return model, done - started


ILLEGAL_STATUS = 0x22


class IllegalOperationTest(unittest.TestCase):
    """Release 1.3: op 11 to 15 stops the run as an error stop."""

    def test_every_code_stops_in_the_first_word(self):
        for code in asm.ILLEGAL_OPS:
            model, cycles = run_program(lambda p, code=code: (
                p.illegal(code, imm=0xFFFFF), p.halt()))
            self.assertEqual(model.status(), ILLEGAL_STATUS, code)
            self.assertEqual(cycles, pm.FIRST_DECODE + pm.ERROR_DONE_MIN, code)
            self.assertEqual(model.issued, 0, code)

    def test_done_one_cycle_before_a_halt_in_its_place(self):
        def emit(p, last):
            p.nop()
            p.nop()
            last(p)
        _, halted = run_program(lambda p: emit(p, lambda q: q.halt()))
        model, stopped = run_program(lambda p: emit(
            p, lambda q: (q.illegal(13), q.halt())))
        self.assertEqual(stopped, halted - 1)
        self.assertEqual(model.status(), ILLEGAL_STATUS | (2 << 16))

    def test_nothing_of_the_word_takes_effect(self):
        def emit(p):
            p.ldar(1, 20)
            p.ldar(2, 21, a='0', c='0', b='logic', lut=asm.LUT_ZERO)
            p.nop(p='A', g='C')
            p.illegal(14, imm=0x1FF, rd=1, rinc=True, wr=2, winc=True,
                      src='C', a='1', p='M', b='logic', lut=asm.LUT_ONE,
                      c='1', g='1', sr='B', h='reload')
            p.halt()

        def setup(model):
            model.mem[20] = 0x1234
            model.mem[21] = 0x5678
            model.SR = [pm.FULL] * pm.SR_BITS
        model, _ = run_program(emit, setup)
        self.assertEqual(model.status(), ILLEGAL_STATUS | (3 << 16))
        self.assertEqual(model.ar[1:3], [20, 21])
        self.assertEqual((model.mem[20], model.mem[21]), (0x1234, 0x5678))
        self.assertEqual((model.A, model.P, model.B, model.C, model.G),
                         (0, 0, 0, 0, 0))
        self.assertEqual(model.SR, [pm.FULL] * pm.SR_BITS)
        self.assertEqual(model.streams.state, pm.RELEASED)
        self.assertEqual(model.sr_len, 32)

    def test_illegal_ahead_of_the_other_rules(self):
        def collision(p):
            target = p.fresh()
            p.ldar(0, 10, c='1')
            p.nop(wr=0, src='C')
            p.jump(target)
            p.nop()
            p.nop()
            p.label(target)
            p.nop()
            p.illegal(15, rd=0, b='M')
            p.halt()
        model, _ = run_program(collision, collide=True)
        self.assertEqual(model.status(), ILLEGAL_STATUS | (6 << 16))
        self.assertEqual(model.mem[10], pm.FULL)

        model, _ = run_program(lambda p: (p.nop(), p.illegal(12, wr=0,
                                                              src='H'),
                                          p.halt()))
        self.assertEqual(model.status(), ILLEGAL_STATUS | (1 << 16))

    def test_delay_slot_stops_before_the_target(self):
        def emit(p):
            p.ldar(0, 30, c='1')
            p.jump('target')
            p.nop(wr=0, winc=True, src='C')
            p.illegal(11, wr=0, winc=True, src='C')
            p.halt()
            p.label('target')
            p.nop(wr=0, winc=True, src='C')
            p.halt()
        model, cycles = run_program(emit)
        self.assertEqual(model.status(), ILLEGAL_STATUS | (3 << 16))
        self.assertEqual(model.ar[0], 31)
        self.assertEqual((model.mem[30], model.mem[31]), (pm.FULL, 0))
        self.assertEqual(cycles, 4 + 3 + 10)

    def test_start_clears_illegal(self):
        program = asm.Program()
        program.illegal(11)
        program.label('halt')
        program.halt()
        program.finish()
        model = pm.Slice()
        model.load_store(program.image())
        model.start(0)
        model.advance(40)
        self.assertEqual(model.status(), ILLEGAL_STATUS)
        self.assertEqual(model.run(program.symbols['halt']), 15)
        self.assertEqual(model.status(), 1 << 16)

    def test_exact_status_and_status_write(self):
        program = asm.Program()
        program.illegal(12)
        program.finish()
        bench = pm.Bench(program.image())
        bench.command(pm.SCR_START << 28)
        bench.command((pm.SCR_DONE << 28) | pm.DONE_EXACT
                      | (pm.FIRST_DECODE + pm.ERROR_DONE_MIN))
        bench.command((pm.SCR_STATUS << 28) | pm.STATUS_EXACT
                      | ILLEGAL_STATUS)
        with self.assertRaises(pm.BenchError):
            bench.command((pm.SCR_STATUS << 28) | pm.STATUS_EXACT | 0x02)
        bench.slice.streams.frame_error = True
        bench.command((pm.SCR_CLRERR << 28) | 0x0FFFFFEF)
        self.assertEqual(bench.slice.status() & 0x3F, 0x32)
        bench.command(pm.SCR_CLRERR << 28)
        self.assertEqual(bench.slice.status() & 0x3F, ILLEGAL_STATUS)


if __name__ == '__main__':
    unittest.main()
