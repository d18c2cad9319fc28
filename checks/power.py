#!/usr/bin/env python3
# ============================================================================
# power.py
# Pin activity, idle against full-load power, stream figures
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import Module  # noqa: E402

MAX_RATIO = 15.0
MAX_TOP_RATIO = 15.0
MIN_ANNOTATED = 100.0
MIN_RATE = 1000
STREAM_FIGURES = ("in_samples_per_kcycle", "out_samples_per_kcycle")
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
# Clock activity
# ----------------------------------------------------------------------------
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
CLOCK_TOLERANCE = 1.0


def clock_activity(path, scope, names):
    """Toggle count of each named net of the scope, and the run's length in ns."""
    tree = parse(Path(path).read_text())
    wanted = tuple(scope.split("/"))
    found = {}
    for name, nets in scopes(tree):
        if name == wanted:
            for net in names:
                if net in nets:
                    counts = [int(value[1]) for value in nets[net] if value[0] == "TC"]
                    found[net] = counts[0] if counts else None
            break
    length = None
    timescale = re.fullmatch(r"(\d+(?:\.\d+)?)\s*([a-z]+)", header(tree, "TIMESCALE") or "")
    duration = header(tree, "DURATION")
    if timescale and timescale.group(2) in TIME_UNITS and duration:
        length = float(duration) * float(timescale.group(1)) * TIME_UNITS[timescale.group(2)] * 1e9
    return found, length


CLOCK_HEADER = f"{'run':<10} {'clock':<6} {'toggles':>9} {'period ns':>10} {'bench ns':>10} {'MHz':>9}  result"


def clock_rows(path, scope, expected, failed, label, check):
    """Report lines of each clock's period in the activity against the bench's."""
    if not Path(path).exists():
        failed.append(f"no activity file {path}")
        print(f"{check}: {label} run has no activity file {path}, FAIL")
        return [f"{label:<10} no activity file {path}"]
    counts, length = clock_activity(path, scope, set(expected))
    lines = []
    for name, period in expected.items():
        count = counts.get(name)
        if length is None or not count:
            failed.append(f"{label} {name} has no toggle count in {path}")
            print(f"{check}: {label} run clock {name} has no toggle count, FAIL")
            lines.append(f"{label:<10} {name:<6} {'-':>9} {'-':>10} {period:>10.3f} {'-':>9}  FAIL")
            continue
        measured = 2 * length / count
        verdict = "pass" if abs(measured / period - 1) * 100 <= CLOCK_TOLERANCE else "FAIL"
        if verdict != "pass":
            failed.append(f"{label} {name} period {measured:.3f} ns, not {period:.3f} ns")
        print(f"{check}: {label} run clock {name} {count} toggles, period {measured:.3f} ns "
              f"({1e3 / measured:.2f} MHz), bench {period:.3f} ns, {verdict}")
        lines.append(f"{label:<10} {name:<6} {count:>9} {measured:>10.3f} {period:>10.3f} "
                     f"{1e3 / measured:>9.2f}  {verdict}")
    return lines


def expected_clocks(items):
    clocks = {}
    for item in items:
        name, _, period = item.partition("=")
        clocks[name] = float(period)
    return clocks


# ----------------------------------------------------------------------------
# Pin activity
# ----------------------------------------------------------------------------
def instance_entries(module, nets, inner_scopes, modules):
    """SAIF lines of every cell pin on a net with activity; blocks nest."""
    lines = []
    pins = 0
    missing = 0
    for instance, (master, connections) in sorted(module.cells.items()):
        if master in modules:
            inner = inner_scopes.get(instance)
            if inner is None:
                missing += 1
                continue
            body, count, lost = instance_entries(modules[master], inner, {}, modules)
            lines += [f"(INSTANCE {escape(instance)}"] + body + [")"]
            pins += count
            missing += lost
            continue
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
    return lines, pins, missing


def command_pins(args):
    tree = parse(Path(args.saif).read_text())
    wanted = tuple(args.scope.split("/"))
    nets = None
    inner_scopes = {}
    for path, found in scopes(tree):
        if path == wanted:
            nets = found
        elif path[:-1] == wanted:
            inner_scopes[path[-1]] = found
    if nets is None:
        print(f"power: no scope {args.scope} in {args.saif}")
        return 1

    # The last netlist is the level. Instances of the others are written
    # as nested scopes from the activity seen inside them.
    modules = {}
    for item in args.netlist:
        name, netlist = item.split("=", 1)
        modules[name] = Module(netlist, name)
    top = name
    module = modules.pop(top)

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
    body, pins, missing = instance_entries(module, nets, inner_scopes, modules)
    lines += body + [")", ")"]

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


def cells_power(path):
    return sum(cell["total"] for cell in json.loads(Path(path).read_text()))


def annotated_share(path):
    text = Path(path).read_text()
    counts = dict((key, int(value)) for key, value in re.findall(r"^(\w+)\s+(\d+)\s*$", text, re.M))
    unannotated = counts.pop("unannotated", 0)
    annotated = sum(counts.values())
    total = annotated + unannotated
    return 100.0 * annotated / total if total else 0.0


def unannotated_drivers(folder):
    """Drivers on a net without parasitics, or None when the report is missing or unread."""
    path = Path(folder) / "parasitics.txt"
    if not path.exists():
        return None
    text = path.read_text()
    whole = re.search(r"Found (\d+) unannotated drivers", text)
    partial = re.search(r"Found (\d+) partially unannotated drivers", text)
    no_net = re.search(r"Found (\d+) drivers on no net among the unannotated", text)
    if not whole or not partial or not no_net:
        return None
    return int(whole.group(1)) + int(partial.group(1)) - int(no_net.group(1))


def run_record(folder, name):
    record = {"test": "?", "window": ["?", "?"], "seconds": ["?", "?"], "netlists": []}
    path = Path(folder) / f"{name}.run"
    if not path.exists():
        return None
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if key == "netlist":
            record["netlists"].append(value)
        elif key in ("window", "seconds"):
            record[key] = value.split()
        else:
            record[key] = value
    return record


def stream_figures(log):
    """The bench's stream figures of a run, each None when not printed once as a number."""
    text = Path(log).read_text() if Path(log).exists() else ""
    figures = {}
    for name in STREAM_FIGURES:
        found = re.findall(rf"^FIGURE {name} (\S+)\s*$", text, re.M)
        figures[name] = int(found[0]) if len(found) == 1 and found[0].isdigit() else None
    return figures


def run_pair(folder, stem, level, scope, failed):
    """Workload and idle power of one scope, with the share of annotated pins."""
    folder = Path(folder)
    full = folder / f"workload{stem}.json"
    idle = folder / f"idle{stem}.json"
    if not full.exists() or not idle.exists():
        failed.append(f"{level} {scope} lacks a workload or idle run")
        return None
    share = min(annotated_share(full.with_suffix(".annotation")),
                annotated_share(idle.with_suffix(".annotation")))
    return [level, scope, cell_power(full), cell_power(idle), share]


def command_report(args):
    failed = []
    records = {name: run_record(args.activity, name) for name in ("workload", "idle")}
    for name, record in records.items():
        if record is None:
            failed.append(f"no record of the {name} run")

    # Runs of each level, the tile once for each place
    rows = []
    tiles = []
    analyses = []
    for item in args.level:
        level, folder = item.split("=", 1)
        analyses.append((f"{level} run", folder))
        for full in sorted(Path(folder).glob("workload*.json")):
            stem = full.stem[len("workload"):]
            scope = stem.lstrip("_") or "own cells"
            row = run_pair(folder, stem, level, scope, failed)
            if row:
                rows.append(row)
                if level == "pea_tile":
                    tiles.append(row)
    own = [row for row in rows if row[0] == "pea_slice"]
    judged = None
    if own and len(tiles) == 4:
        judged = ["pea_slice", "sum of runs", own[0][2] + sum(row[2] for row in tiles),
                  own[0][3] + sum(row[3] for row in tiles), min(row[4] for row in own + tiles)]
        rows.append(judged)

    # One flat analysis of the slice with the tile netlists and parasitics
    if args.flat:
        analyses.append(("flat slice", args.flat))
        whole = run_pair(args.flat, "", "flat", "whole", failed)
        if whole:
            blocks = []
            for full in sorted(Path(args.flat).glob("workload_cells_*.json")):
                instance = full.stem[len("workload_cells_"):]
                idle = full.with_name(f"idle_cells_{instance}.json")
                if not idle.exists():
                    failed.append(f"flat {instance} lacks an idle run")
                    continue
                blocks.append(["flat", instance, cells_power(full), cells_power(idle), whole[4]])
            if len(blocks) != 4:
                failed.append(f"flat analysis has {len(blocks)} tiles, not 4")
            top = ["flat", "top cells", whole[2] - sum(row[2] for row in blocks),
                   whole[3] - sum(row[3] for row in blocks), whole[4]]
            rows += [whole, top] + blocks
            judged = whole
    if judged is None:
        failed.append("no slice figure to judge")

    # Parasitics of every analysis
    parasitics = []
    for name, folder in analyses:
        count = unannotated_drivers(folder)
        parasitics.append((name, count))
        if count is None:
            failed.append(f"{name} has no parasitic annotation report")
        elif count > 0:
            failed.append(f"{name} has {count} drivers without parasitics")

    lines = [
        "idle against full-load power and stream check",
        f"limit       idle standard-cell power of the slice as a whole at most {args.max_ratio:.1f}% "
        "of full load, macros excluded",
        f"limit       idle standard-cell power of the top's own cells at most {args.max_top_ratio:.1f}% "
        "of their full load, in the flat analysis",
        f"limit       each stream at least {args.min_rate} samples per 1000 cycles in the workload run",
        f"limit       activity on at least {args.min_annotated:.1f}% of pins, parasitics on every driver",
        f"limit       each clock's period in the activity within {CLOCK_TOLERANCE:.0f}% of the bench setting",
        f"grade       {args.grade}",
        f"corner      {args.corner}",
        "",
        f"{'run':<10} {'test':<10} {'window (ns)':<20} {'whole run (s)':>13} {'activity (s)':>13}",
    ]
    netlists = []
    for name, record in records.items():
        if record:
            window = f"{record['window'][0]} to {record['window'][1]}"
            lines.append(f"{name:<10} {record['test']:<10} {window:<20} {record['seconds'][0]:>13} "
                         f"{record['seconds'][1]:>13}")
            netlists += [netlist for netlist in record["netlists"] if netlist not in netlists]
    lines += ["", "netlists simulated (file, sum)"] + [f"  {netlist}" for netlist in netlists]

    # Clocks as the activity of each window saw them
    clocks = expected_clocks(args.clock)
    lines += ["", CLOCK_HEADER]
    for name in ("workload", "idle"):
        lines += clock_rows(Path(args.activity) / f"{name}.saif", args.scope, clocks, failed, name, "check-power")
    lines += ["", f"{'analysis':<14} {'drivers without parasitics':>26}"]
    lines += [f"{name:<14} {'unread' if count is None else count:>26}" for name, count in parasitics]

    lines += ["", f"{'analysis':<10} {'scope':<12} {'workload (mW)':>13} {'idle (mW)':>10} {'ratio':>8} "
                  f"{'annotated':>10}  result"]
    for row in rows:
        level, scope, full, idle, share = row
        ratio = 100.0 * idle / full if full > 0 else float("inf")
        verdict = ""
        if share < args.min_annotated:
            verdict = "FAIL"
            failed.append(f"{level} {scope} activity on {share:.1f}% of pins")
        if row is judged:
            if ratio > args.max_ratio:
                verdict = "FAIL"
                failed.append(f"{level} {scope} ratio {ratio:.2f}%")
            verdict = verdict or "pass"
            print(f"check-power: pea_slice whole idle {1e3 * idle:.3f} mW of {1e3 * full:.3f} mW, "
                  f"{ratio:.2f}% (limit {args.max_ratio:.1f}%), {verdict}")
        elif level == "flat" and scope == "top cells":
            if ratio > args.max_top_ratio:
                verdict = "FAIL"
                failed.append(f"{level} {scope} ratio {ratio:.2f}%")
            verdict = verdict or "pass"
            print(f"check-power: pea_slice top's own cells idle {1e3 * idle:.3f} mW of "
                  f"{1e3 * full:.3f} mW, {ratio:.2f}% (limit {args.max_top_ratio:.1f}%), {verdict}")
        elif scope == "own cells" and not args.flat:
            print(f"check-power: pea_slice {scope} ({level}) idle {1e3 * idle:.3f} mW of "
                  f"{1e3 * full:.3f} mW, {ratio:.2f}%, reported only")
        lines.append(f"{level:<10} {scope:<12} {1e3 * full:>13.3f} {1e3 * idle:>10.3f} "
                     f"{ratio:>7.2f}% {share:>9.1f}%  {verdict}")

    # Stream figures of the same workload run on the final netlists
    lines += ["", f"{'stream figure':<24} {'value':>6} {'limit':>6}  result"]
    for name, value in stream_figures(Path(args.activity) / "workload.log").items():
        if value is None:
            verdict = "FAIL"
            failed.append(f"no single FIGURE {name} line in the workload run")
        else:
            verdict = "pass" if value >= args.min_rate else "FAIL"
            if verdict != "pass":
                failed.append(f"{name} {value}")
        shown = "none" if value is None else value
        lines.append(f"{name:<24} {shown:>6} {args.min_rate:>6}  {verdict}")
        print(f"check-power: stream {name} {shown} (limit {args.min_rate}), {verdict}")

    lines += ["", "databases (stage, content sum)"] + [f"  {source}" for source in args.source]
    lines += ["", "result      " + ("FAIL " + ", ".join(failed) if failed else "pass")]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")

    if failed:
        print(f"check-power: FAIL, {', '.join(failed)}, see {args.output}")
        return 1
    return 0


def command_tiles(args):
    found = sorted(Path(args.folder).glob("workload_cells_*.json"))
    if not found:
        print(f"power: no tile figures in {args.folder}", file=sys.stderr)
        return 1
    for full in found:
        print(f"{full.stem[len('workload_cells_'):]} {cells_power(full):.6e}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--saif", required=True, help="net activity of the simulation")
    pins.add_argument("--scope", required=True, help="instance path of the level, such as tb/dut/u_tile0")
    pins.add_argument("--netlist", action="append", required=True, metavar="TOP=FILE",
                      help="the level last, blocks to be written flat before it")
    pins.add_argument("--output", required=True)
    report = commands.add_parser("report")
    report.add_argument("--level", action="append", required=True, metavar="LEVEL=FOLDER")
    report.add_argument("--activity", required=True, help="folder of the bench runs")
    report.add_argument("--flat", help="folder of the flat analysis of the slice")
    report.add_argument("--min-rate", type=int, default=MIN_RATE, help="samples per 1000 cycles")
    report.add_argument("--max-ratio", type=float, default=MAX_RATIO)
    report.add_argument("--max-top-ratio", type=float, default=MAX_TOP_RATIO,
                        help="idle share of the top's own cells in the flat analysis")
    report.add_argument("--min-annotated", type=float, default=MIN_ANNOTATED)
    report.add_argument("--source", action="append", default=[], help="stage checked and its sum")
    report.add_argument("--corner", default="typical, 1.20 V, 25 C")
    report.add_argument("--grade", default="125 MHz")
    report.add_argument("--clock", action="append", required=True, metavar="NAME=PERIOD_NS",
                        help="clock of the bench and its period, measured in each activity file")
    report.add_argument("--scope", default="pea_slice_tb/dut", help="instance path of the slice in the activity")
    report.add_argument("--output", required=True)
    tiles = commands.add_parser("tiles", help="full-load power of each tile instance")
    tiles.add_argument("--folder", required=True, help="folder of the flat analysis")
    args = parser.parse_args()
    return {"pins": command_pins, "report": command_report, "tiles": command_tiles}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
