#!/usr/bin/env python3
# ============================================================================
# gating.py
# Share of flops behind a clock gate
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import Module, cell_outputs, is_spare, SPARE_PREFIX  # noqa: E402
from power import CLOCK_HEADER, clock_rows, expected_clocks, parse, scopes  # noqa: E402

FLOP = re.compile(r"sg13g2_s?df\w+")
GATE = re.compile(r"sg13g2_s?lgcp_\d+")
CLOCK_PASS = re.compile(r"sg13g2_(buf|inv)_\d+")
MIN_SHARE = 95.0


# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------
def clock_source(module, net):
    """Follows a clock net back through buffers; returns (kind, name)."""
    while True:
        if net in module.inputs:
            return "port", net
        driver = module.driver.get(net)
        if driver is None:
            return "open", net
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, pin, _ = driver
        master, connections = module.cells[instance]
        if GATE.fullmatch(master):
            return "gate", instance
        if CLOCK_PASS.fullmatch(master):
            net = connections["A"][0]
            continue
        return "cell", f"{master} {instance}"


def group_of(instance):
    """Register name without bit index and cell suffix, for the report."""
    name = instance.split("$")[0]
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def survey(path, top, blocks):
    module = Module(path, top)
    outputs = {master: cell_outputs(master) for master, _ in module.cells.values()}
    module.index_drivers(outputs)

    flops = 0
    gated = 0
    spare_flops = 0
    spare_gates = 0
    by_port = Counter()
    ungated = Counter()
    for instance, (master, connections) in module.cells.items():
        if module.is_free_spare(instance):
            spare_flops += bool(FLOP.fullmatch(master))
            spare_gates += bool(GATE.fullmatch(master))
            continue
        if not FLOP.fullmatch(master):
            continue
        flops += 1
        kind, name = clock_source(module, connections["CLK"][0])
        if kind == "gate":
            gated += 1
        else:
            ungated[group_of(instance)] += 1
            if kind == "port":
                by_port[name] += 1

    # Flops inside blocks: those behind the block's own gates count, and
    # those on the block's clock port count when the parent gates that pin.
    whole_flops = flops
    whole_gated = gated
    whole_spare_flops = spare_flops
    whole_spare_gates = spare_gates
    for instance, (master, connections) in module.cells.items():
        if master not in blocks:
            continue
        inner = blocks[master]
        whole_flops += inner["flops"]
        whole_gated += inner["gated"]
        whole_spare_flops += inner["spare_flops"]
        whole_spare_gates += inner["spare_gates"]
        for port, count in inner["by_port"].items():
            kind, _ = clock_source(module, connections[port][0])
            if kind == "gate":
                whole_gated += count

    return {
        "module": module, "flops": flops, "gated": gated, "by_port": by_port, "ungated": ungated,
        "whole_flops": whole_flops, "whole_gated": whole_gated,
        "spare_flops": spare_flops, "spare_gates": spare_gates,
        "whole_spare_flops": whole_spare_flops, "whole_spare_gates": whole_spare_gates,
    }


# ----------------------------------------------------------------------------
# Clocks seen in a run
# ----------------------------------------------------------------------------
def toggles(entry):
    for value in entry:
        if value[0] == "TC":
            return int(value[1])
    return None


def stopped_flops(module, nets, found, blocks, inner):
    """Counts flops whose clock net did not toggle in the run, blocks included."""
    flops = 0
    stopped = 0
    unseen = 0
    for instance, (master, connections) in module.cells.items():
        if master in blocks:
            inner_nets = inner.get(instance)
            if inner_nets is None:
                unseen += blocks[master]["flops"]
                flops += blocks[master]["flops"]
                continue
            counts = stopped_flops(blocks[master]["module"], inner_nets, found, {}, {})
            flops += counts[0]
            stopped += counts[1]
            unseen += counts[2]
            found.append((instance, *counts))
            continue
        if not FLOP.fullmatch(master) or module.is_free_spare(instance):
            continue
        flops += 1
        entry = nets.get(connections["CLK"][0])
        count = toggles(entry) if entry is not None else None
        if count is None:
            unseen += 1
        elif count == 0:
            stopped += 1
    return flops, stopped, unseen


def idle_survey(path, scope, top, blocks):
    wanted = tuple(scope.split("/"))
    nets = None
    inner = {}
    for name, found in scopes(parse(Path(path).read_text())):
        if name == wanted:
            nets = found
        elif name[:-1] == wanted:
            inner[name[-1]] = found
    if nets is None:
        return None
    found = []
    total = stopped_flops(blocks[top]["module"], nets, found, blocks, inner)
    own = [value - sum(row[position + 1] for row in found) for position, value in enumerate(total)]
    return [("whole", *total), ("own flops", *own)] + found


def share(gated, flops):
    return 100.0 * gated / flops if flops else 0.0


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, metavar="TOP=FILE",
                        help="lowest level first; a level's blocks must come before it")
    parser.add_argument("--min-share", type=float, default=MIN_SHARE)
    parser.add_argument("--activity", help="net activity of the idle run")
    parser.add_argument("--scope", default="pea_slice_tb/dut", help="instance path of the top level")
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=PERIOD_NS",
                        help="clock of the bench and its period, measured in the idle run")
    parser.add_argument("--source", action="append", default=[], help="stage checked and its sum")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    blocks = {}
    rows = []
    details = []
    apart = []
    for item in args.netlist:
        top, path = item.split("=", 1)
        result = survey(path, top, blocks)
        blocks[top] = result
        rows.append((f"{top}", "own flops", result["flops"], result["gated"], path))
        apart.append((top, "own flops", result["spare_flops"], result["spare_gates"]))
        if result["whole_flops"] != result["flops"]:
            rows.append((f"{top}", "whole", result["whole_flops"], result["whole_gated"], path))
            apart.append((top, "whole", result["whole_spare_flops"], result["whole_spare_gates"]))
        details.append((top, result["ungated"]))

    failed = []
    lines = [
        "clock gating check",
        f"limit       at least {args.min_share:.1f}% of flops clocked through "
        "sg13g2_slgcp_1 or sg13g2_lgcp_1",
        f"            free spare flops and clock gates ({SPARE_PREFIX}* driving nothing) set apart",
        "            and not counted, spares put to use counted as the level's own",
        "",
        f"{'level':<10} {'scope':<10} {'flops':>7} {'gated':>7} {'share':>8}  result",
    ]
    for top, scope, flops, gated, path in rows:
        value = share(gated, flops)
        verdict = "pass" if value >= args.min_share else "FAIL"
        if verdict != "pass":
            failed.append(f"{top} {scope}")
        lines.append(f"{top:<10} {scope:<10} {flops:>7} {gated:>7} {value:>7.2f}%  {verdict}")
        print(f"check-gating: {top} {scope} {gated} of {flops} flops gated, {value:.2f}% "
              f"(limit {args.min_share:.1f}%), {verdict}")

    lines += ["", "spare cells set apart",
              f"{'level':<10} {'scope':<10} {'flops':>7} {'gates':>7}"]
    for top, scope, spare_flops, spare_gates in apart:
        lines.append(f"{top:<10} {scope:<10} {spare_flops:>7} {spare_gates:>7}")
        print(f"check-gating: {top} {scope} set apart {spare_flops} spare flops "
              f"and {spare_gates} spare clock gates")

    # Flops whose clock stood still through the idle run
    if args.activity:
        top = args.netlist[-1].split("=", 1)[0]
        seen = idle_survey(args.activity, args.scope, top, blocks)
        lines += ["", f"clocks in the idle run, {args.activity}",
                  f"{'level':<10} {'scope':<10} {'flops':>7} {'stopped':>7} {'share':>8} {'unseen':>7}  result"]
        if seen is None:
            failed.append(f"no scope {args.scope} in the idle run")
            print(f"check-gating: no scope {args.scope} in {args.activity}, FAIL")
            seen = []
        for scope, flops, stopped, unseen in seen:
            value = share(stopped, flops)
            verdict = ""
            if scope == "whole":
                verdict = "pass" if value >= args.min_share and unseen == 0 else "FAIL"
                if verdict != "pass":
                    failed.append(f"{top} idle run")
                print(f"check-gating: {top} idle run {stopped} of {flops} flops with a stopped clock, "
                      f"{value:.2f}%, {unseen} unseen (limit {args.min_share:.1f}%), {verdict}")
            lines.append(f"{top:<10} {scope:<10} {flops:>7} {stopped:>7} {value:>7.2f}% {unseen:>7}  {verdict}")
        if args.clock:
            lines += ["", CLOCK_HEADER]
            lines += clock_rows(args.activity, args.scope, expected_clocks(args.clock), failed, "idle",
                                "check-gating")

    lines += ["", "ungated flops by register"]
    for top, ungated in details:
        for name, count in ungated.most_common():
            lines.append(f"{top:<10} {count:>6}  {name}")
    lines += ["", "databases (stage, content sum)"] + [f"  {source}" for source in args.source]
    lines += ["", "result      " + ("FAIL " + ", ".join(failed) if failed else "pass")]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    if failed:
        print(f"check-gating: FAIL on {', '.join(failed)}, see {args.output}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
