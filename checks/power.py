#!/usr/bin/env python3
# ============================================================================
# power.py
# Pin activity and idle against full-load power
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import Module  # noqa: E402

MAX_RATIO = 15.0
MIN_ANNOTATED = 95.0
TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+")


# ----------------------------------------------------------------------------
# SAIF reading
# ----------------------------------------------------------------------------
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def parse(text):
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        position += 1
        items = []
        while tokens[position] != ")":
            if tokens[position] == "(":
                items.append(group())
            else:
                items.append(tokens[position])
                position += 1
        position += 1
        return items

    return group()


def scopes(tree, path=()):
    """Yields (path, nets) for every INSTANCE of the file."""
    for item in tree:
        if isinstance(item, list) and item and item[0] == "INSTANCE":
            name = unescape(item[1])
            nets = {}
            for part in item[2:]:
                if isinstance(part, list) and part and part[0] in ("NET", "PORT"):
                    for entry in part[1:]:
                        nets[unescape(entry[0])] = entry[1:]
            yield path + (name,), nets
            yield from scopes(item[2:], path + (name,))


def header(tree, key):
    for item in tree:
        if isinstance(item, list) and item and item[0] == key:
            return " ".join(item[1:])
    return None


def durations(values):
    return " ".join(f"({' '.join(value)})" for value in values)


# ----------------------------------------------------------------------------
# Pin activity
# ----------------------------------------------------------------------------
def command_pins(args):
    tree = parse(Path(args.saif).read_text())
    wanted = tuple(args.scope.split("/"))
    nets = None
    for path, found in scopes(tree):
        if path == wanted:
            nets = found
    if nets is None:
        print(f"power: no scope {args.scope} in {args.saif}")
        return 1

    top, netlist = args.netlist.split("=", 1)
    module = Module(netlist, top)

    # Ports first, then every cell pin on a net with activity
    lines = [
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        f'(DESIGN "{top}")',
        "(DIVIDER / )",
        f"(TIMESCALE {header(tree, 'TIMESCALE')})",
        f"(DURATION {header(tree, 'DURATION')})",
        f"(INSTANCE {escape(top)}",
        "(NET",
    ]
    for port in sorted(module.inputs | module.outputs):
        if port in nets:
            lines.append(f"({escape(port)} {durations(nets[port])})")
    lines.append(")")

    pins = 0
    missing = 0
    for instance, (master, connections) in sorted(module.cells.items()):
        entries = []
        for pin, bits in connections.items():
            for position, net in enumerate(bits):
                name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                if net in nets:
                    entries.append(f"({escape(name)} {durations(nets[net])})")
                elif net and not net.startswith(("1'b", "0'b")):
                    missing += 1
        if entries:
            pins += len(entries)
            lines += [f"(INSTANCE {escape(instance)}", "(NET"] + entries + [")", ")"]
    lines += [")", ")"]

    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"power: {pins} pins of {top} from {args.scope}, {missing} pins on nets without activity")
    return 0


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def cell_power(path):
    """Standard-cell power of a report in watts, macros and pads left out."""
    groups = json.loads(Path(path).read_text())
    return groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]


def annotated_share(path):
    text = Path(path).read_text()
    counts = dict((key, int(value)) for key, value in re.findall(r"^(\w+)\s+(\d+)\s*$", text, re.M))
    unannotated = counts.pop("unannotated", 0)
    annotated = sum(counts.values())
    total = annotated + unannotated
    return 100.0 * annotated / total if total else 0.0


def command_report(args):
    windows = {}
    for test in ("workload", "idle"):
        window = Path(args.activity) / f"{test}.window"
        windows[test] = window.read_text().split() if window.exists() else ["?", "?"]

    rows = []
    tiles = {}
    failed = []
    for item in args.level:
        level, folder = item.split("=", 1)
        folder = Path(folder)
        for full in sorted(folder.glob("workload*.json")):
            scope = full.stem[len("workload"):].lstrip("_") or "own cells"
            idle = folder / full.name.replace("workload", "idle", 1)
            if not idle.exists():
                failed.append(f"{level} {scope} has no idle run")
                continue
            share = min(annotated_share(full.with_suffix(".annotation")),
                        annotated_share(idle.with_suffix(".annotation")))
            row = [level, scope, cell_power(full), cell_power(idle), share]
            rows.append(row)
            if level == "pea_tile":
                tiles[scope] = row

    # The slice as a whole adds each tile at the activity of its own place
    slice_rows = [row for row in rows if row[0] == "pea_slice"]
    judged = []
    if slice_rows and len(tiles) == 4:
        own = slice_rows[0]
        whole = ["pea_slice", "whole", own[2] + sum(row[2] for row in tiles.values()),
                 own[3] + sum(row[3] for row in tiles.values()),
                 min([own[4]] + [row[4] for row in tiles.values()])]
        rows.append(whole)
        judged = [whole]
    elif "u_tile0" in tiles:
        judged = [tiles["u_tile0"]]
    else:
        failed.append("no level to judge")

    lines = [
        "idle against full-load power check",
        f"limit       idle standard-cell power at most {args.max_ratio:.1f}% of full load, macros excluded",
        f"corner      {args.corner}",
        f"workload    {windows['workload'][0]} to {windows['workload'][1]} ns of +test=workload, steady part",
        f"idle        {windows['idle'][0]} to {windows['idle'][1]} ns of +test=idle",
        "",
        f"{'level':<10} {'scope':<10} {'workload (mW)':>13} {'idle (mW)':>10} {'ratio':>8} "
        f"{'annotated':>10}  result",
    ]
    for row in rows:
        level, scope, full, idle, share = row
        ratio = 100.0 * idle / full if full > 0 else float("inf")
        verdict = ""
        if row in judged:
            verdict = "pass"
            if ratio > args.max_ratio:
                verdict = "FAIL"
                failed.append(f"{level} {scope} ratio {ratio:.2f}%")
            if share < args.min_annotated:
                verdict = "FAIL"
                failed.append(f"{level} {scope} activity on {share:.1f}% of pins")
            print(f"check-power: {level} {scope} idle {1e3 * idle:.3f} mW of {1e3 * full:.3f} mW, "
                  f"{ratio:.2f}% (limit {args.max_ratio:.1f}%), {verdict}")
        lines.append(f"{level:<10} {scope:<10} {1e3 * full:>13.3f} {1e3 * idle:>10.3f} "
                     f"{ratio:>7.2f}% {share:>9.1f}%  {verdict}")

    lines += ["", "databases (stage, content sum)"] + [f"  {source}" for source in args.source]
    lines += ["", "result      " + ("FAIL " + ", ".join(failed) if failed else "pass")]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")

    if failed:
        print(f"check-power: FAIL, {', '.join(failed)}, see {args.output}")
        return 1
    return 0


def command_tiles(args):
    for full in sorted(Path(args.folder).glob("workload_*.json")):
        print(f"{full.stem[len('workload_'):]} {cell_power(full):.6e}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--saif", required=True, help="net activity of the simulation")
    pins.add_argument("--scope", required=True, help="instance path of the level, such as tb/dut/u_tile0")
    pins.add_argument("--netlist", required=True, metavar="TOP=FILE")
    pins.add_argument("--output", required=True)
    report = commands.add_parser("report")
    report.add_argument("--level", action="append", required=True, metavar="LEVEL=FOLDER")
    report.add_argument("--activity", required=True, help="folder of the bench runs")
    report.add_argument("--max-ratio", type=float, default=MAX_RATIO)
    report.add_argument("--min-annotated", type=float, default=MIN_ANNOTATED)
    report.add_argument("--source", action="append", default=[], help="stage checked and its sum")
    report.add_argument("--corner", default="typical, 1.20 V, 25 C")
    report.add_argument("--output", required=True)
    tiles = commands.add_parser("tiles", help="full-load power of each tile run")
    tiles.add_argument("--folder", required=True)
    args = parser.parse_args()
    return {"pins": command_pins, "report": command_report, "tiles": command_tiles}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
