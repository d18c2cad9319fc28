# ============================================================================
# liberty_equal.py
# Two Liberty views equal but for rounding
# ============================================================================
"""Usage: liberty_equal.py A.lib B.lib [tolerance]

The first line of each file, which names its source, is left out. Every
other line must be equal once its numbers are taken as numbers, and each
pair of numbers may differ by the tolerance (default 0.0001). Exits 1 on
the first difference and 2 on an unreadable file."""

import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def split(line):
    return NUMBER.split(line), [float(value) for value in NUMBER.findall(line)]


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    tolerance = float(sys.argv[3]) if len(sys.argv) == 4 else 1e-4
    try:
        with open(sys.argv[1]) as first, open(sys.argv[2]) as second:
            left = first.read().splitlines()[1:]
            right = second.read().splitlines()[1:]
    except OSError as error:
        print(f"liberty_equal: FAIL  input  {error}")
        return 2
    if len(left) != len(right):
        print(f"liberty_equal: FAIL  {len(left)} against {len(right)} lines")
        return 1
    largest = 0.0
    for number, (one, other) in enumerate(zip(left, right), start=2):
        if one == other:
            continue
        text_one, values_one = split(one)
        text_other, values_other = split(other)
        gaps = [abs(a - b) for a, b in zip(values_one, values_other)]
        if text_one != text_other or len(values_one) != len(values_other) or max(gaps) > tolerance:
            print(f"liberty_equal: FAIL  line {number} differs: {one.strip()[:80]} against {other.strip()[:80]}")
            return 1
        largest = max(largest, max(gaps))
    print(f"liberty_equal: pass  {len(left)} lines equal, numbers within {largest:g} of {tolerance:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
