#!/usr/bin/env python3
# ============================================================================
# scale_spef.py
# Corner copy of a SPEF with scaled capacitance
# ============================================================================

import sys


def scale(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py NOMINAL.spef CORNER.spef FACTOR")
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

    nets = 0
    caps = 0
    section = ""
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                section = fields[0]
                if section == "*D_NET":
                    if len(fields) != 3:
                        sys.exit(f"scale_spef: unread net header: {line.strip()}")
                    line = f"*D_NET {fields[1]} {scale(fields[2], factor)}\n"
                    nets += 1
            elif section == "*CAP" and fields:
                if len(fields) not in (3, 4):
                    sys.exit(f"scale_spef: unread capacitance line: {line.strip()}")
                fields[-1] = scale(fields[-1], factor)
                line = " ".join(fields) + "\n"
                caps += 1
            out.write(line)

    if nets == 0:
        sys.exit(f"scale_spef: no net in {source}")
    print(f"scale_spef: {nets} nets, {caps} capacitances times {factor} in {target}")


if __name__ == "__main__":
    main()
