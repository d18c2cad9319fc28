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

import check_float       # noqa: E402
import check_sequencer   # noqa: E402
import gen_cases         # noqa: E402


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


if __name__ == '__main__':
    unittest.main()
