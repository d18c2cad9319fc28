#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain lengths from netlists and shift results
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Cells that a chain may pass through, with their input and output pins
PASS_CELLS = {
    "buf":      ("A", "X", False),
    "dlygate":  ("A", "X", False),
    "inv":      ("A", "Y", True),
}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
FLOP = re.compile(r"sg13g2_s?df\w+")
GATE = re.compile(r"sg13g2_s?lgcp_\d+")
MAX_LENGTH = 800

# Spare cells for metal-only changes are tied off and belong to no chain
# until a change puts them to use, when they count as the level's own
SPARE_PREFIX = "spare"

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


class Module:
    def __init__(self, path, top):
        source = Path(path).read_text()
        match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), source, re.S | re.M)
        if not match:
            sys.exit(f"scan: no module {top} in {path}")
        body = match.group(1)
        self.name = top
        self.inputs = set()
        self.outputs = set()
        for direction, msb, lsb, name in PORT.findall(body):
            group = self.inputs if direction == "input" else self.outputs
            if msb:
                for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    group.add(f"{name}[{index}]")
            else:
                group.add(name)
        self.cells = {}
        self.driver = {}
        for master, instance, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, expression in PIN.findall(pins):
                connections[pin] = bits(expression)
            self.cells[net_name(instance)] = (master, connections)
        for target, source in ASSIGN.findall(body):
            self.driver[net_name(target)] = ("assign", net_name(source))

    def index_drivers(self, output_pins):
        self.output_pins = output_pins
        self.read = set(self.outputs)
        for instance, (master, connections) in self.cells.items():
            for pin, nets in connections.items():
                if pin in output_pins.get(master, ()):
                    width = len(nets)
                    for position, net in enumerate(nets):
                        self.driver[net] = (instance, pin, width - 1 - position)
                else:
                    self.read.update(nets)
        self.read.update(source for kind, source, *_ in self.driver.values() if kind == "assign")

    def is_free_spare(self, instance):
        """A spare whose outputs drive nothing; index_drivers must have run."""
        if not is_spare(instance):
            return False
        master, connections = self.cells[instance]
        return not any(net in self.read for pin, nets in connections.items()
                       if pin in self.output_pins.get(master, ()) for net in nets)


def cell_outputs(master):
    if master.startswith("sg13g2_"):
        return ("Q", "X", "Y", "GCLK", "L_HI", "L_LO")
    return ()


def is_spare(instance):
    return instance.startswith(SPARE_PREFIX)


def pass_cell(master):
    for kind, rule in PASS_CELLS.items():
        if master.startswith(f"sg13g2_{kind}"):
            return rule
    return None


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
def trace(module, start_net, blocks, members):
    """Walks back from a net to a scan input port; returns length, port, faults.

    The scan flops of the module met on the way are added to members."""
    length = 0
    inverted = False
    net = start_net
    seen = set()
    while True:
        if net in module.inputs:
            return length, net, inverted, None
        if net in seen:
            return length, None, inverted, f"loop at {net}"
        seen.add(net)
        if re.fullmatch(r"\d*'[bh][01xz]+", net):
            return length, None, inverted, f"tied to {net} after {length} flops"
        driver = module.driver.get(net)
        if driver is None:
            return length, None, inverted, f"undriven net {net}"
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, pin, bit = driver
        master, connections = module.cells[instance]
        if SCAN_FLOP.fullmatch(master):
            length += 1
            members.add(instance)
            net = connections["SCD"][0]
            continue
        rule = pass_cell(master)
        if rule:
            inverted ^= rule[2]
            net = connections[rule[0]][0]
            continue
        if master in blocks:
            chain = bit
            inner = blocks[master]
            if pin != "scan_out" or chain not in inner:
                return length, None, inverted, f"{instance}.{pin}[{bit}] is no chain end"
            length += inner[chain][0]
            inverted ^= inner[chain][2]
            inputs = connections["scan_in"]
            net = inputs[len(inputs) - 1 - chain]
            continue
        return length, None, inverted, f"logic cell {master} {instance} in the chain"


def chains(netlists):
    """Traces every scan output of each (path, top) pair, lowest level first.

    Returns the chains of each top and the flops of the last top's own
    netlist: functional flops on no chain, spare flops on a chain, and the
    counts of functional flops, spare flops and spare clock gates."""
    blocks = {}
    results = {}
    flops = {}
    for path, top in netlists:
        module = Module(path, top)
        outputs = {master: cell_outputs(master) for master, _ in module.cells.values()}
        for master in blocks:
            outputs[master] = ("scan_out",)
        module.index_drivers(outputs)
        found = {}
        members = set()
        for port in sorted(module.outputs):
            match = re.fullmatch(r"scan_out\[(\d+)\]", port)
            if not match:
                continue
            length, source, inverted, fault = trace(module, port, blocks, members)
            found[int(match.group(1))] = (length, source, inverted, fault)
        blocks[top] = found
        results[top] = found

        functional = [name for name, (master, _) in module.cells.items()
                      if FLOP.fullmatch(master) and not module.is_free_spare(name)]
        spare_flops = [name for name, (master, _) in module.cells.items()
                       if FLOP.fullmatch(master) and module.is_free_spare(name)]
        spare_gates = [name for name, (master, _) in module.cells.items()
                       if GATE.fullmatch(master) and module.is_free_spare(name)]
        flops = {
            "functional": len(functional),
            "off_chain": sorted(set(functional) - members),
            "spare_flops": len(spare_flops),
            "spare_on_chain": sorted(set(spare_flops) & members),
            "spare_gates": len(spare_gates),
            "used_spares": sorted(name for name in functional if is_spare(name)),
        }
    return results, flops


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def command_trace(args):
    netlists = []
    for item in args.netlist:
        top, path = item.split("=", 1)
        netlists.append((path, top))
    results, flops = chains(netlists)
    found = results[netlists[-1][1]]
    faults = 0
    for chain, (length, source, inverted, fault) in sorted(found.items()):
        expected = f"scan_in[{chain}]"
        if fault is None and source != expected:
            fault = f"starts at {source}, {expected} expected"
        if fault is None and inverted:
            fault = "odd number of inverters"
        if fault:
            faults += 1
            print(f"scan: chain {chain} fault: {fault}")

    # Every functional flop of the level's own netlist is on a chain, and no
    # spare flop is
    off_chain = flops["off_chain"]
    on_chain = flops["spare_on_chain"]
    if off_chain:
        faults += 1
        print(f"scan: flop fault: {len(off_chain)} of {flops['functional']} flops on no chain, "
              f"first {off_chain[0]}")
    if on_chain:
        faults += 1
        print(f"scan: flop fault: {len(on_chain)} spare flops on a chain, first {on_chain[0]}")
    print(f"scan: flops {flops['functional'] - len(off_chain)} of {flops['functional']} on chains, "
          f"set apart {flops['spare_flops']} spare flops and {flops['spare_gates']} spare clock gates")
    for name in flops["used_spares"]:
        print(f"scan: used spare flop {name} counted as the level's own")
    lengths = ",".join(str(found[chain][0]) for chain in sorted(found))
    Path(args.output).write_text(lengths + "\n")
    print(f"scan: {len(found)} chains traced, lengths {lengths}")
    return 1 if faults else 0


def command_report(args):
    rows = []
    apart = []
    failed = []
    for item in args.level:
        level, folder = item.split("=", 1)
        folder = Path(folder)
        trace_log = folder / "trace.log"
        shift_log = folder / "shift.log"
        trace = trace_log.read_text() if trace_log.exists() else ""
        shift = shift_log.read_text() if shift_log.exists() else ""
        faults = re.findall(r"^scan: ((?:chain \d+|flop) fault: .*)$", trace, re.M)
        counted = re.search(r"^scan: flops (\d+) of (\d+) on chains, "
                            r"set apart (\d+) spare flops and (\d+) spare clock gates$", trace, re.M)
        if counted is None:
            faults.append(f"no flop count in {trace_log}")
            on_chains, functional, spare_flops, spare_gates = 0, 0, 0, 0
        else:
            on_chains, functional, spare_flops, spare_gates = (int(value) for value in counted.groups())
        apart.append((level, functional, on_chains, spare_flops, spare_gates))
        measured = {}
        for chain, length, expected, verdict in re.findall(
                r"^SCAN chain (\d+) length (-?\d+) expected (-?\d+) (\w+)", shift, re.M):
            measured[int(chain)] = (int(length), int(expected), verdict)
        passed = bool(measured) and "SCAN PASS" in shift and not faults
        for chain, (length, expected, verdict) in sorted(measured.items()):
            if length > args.max_length:
                verdict = "long"
            if verdict != "pass":
                passed = False
            rows.append((level, chain, length, expected, verdict))
        if not passed:
            failed.append(level)
        longest = max((value[0] for value in measured.values()), default=0)
        print(f"check-scan: {level} {len(measured)} chains, longest {longest} "
              f"(limit {args.max_length}), {on_chains} of {functional} own flops on chains, "
              f"{spare_flops} spare flops and {spare_gates} spare clock gates set apart, "
              f"{'pass' if passed else 'FAIL'}")
        for fault in faults:
            print(f"check-scan: {level} {fault}")
        for level_name, chain, length, expected, verdict in rows:
            if level_name == level and verdict != "pass":
                print(f"check-scan: {level} chain {chain} {verdict}, "
                      f"length {length}, netlist {expected}")

    report = [
        "scan shift check",
        f"limit       at most {args.max_length} flops a chain, every pattern out unchanged "
        "after exactly the chain length",
        f"            every own flop of a level on a chain, used spares among them, and no free",
        f"            spare flop ({SPARE_PREFIX}* driving nothing) on one",
        "",
        f"{'level':<10} {'chain':>5} {'length':>7} {'netlist':>8}  result",
    ]
    for level, chain, length, expected, verdict in rows:
        report.append(f"{level:<10} {chain:>5} {length:>7} {expected:>8}  {verdict}")
    report += ["", "own flops of each level, free spare cells set apart (not on a chain, not required)",
               f"{'level':<10} {'flops':>7} {'on chains':>10} {'spare flops':>12} {'spare gates':>12}"]
    for level, functional, on_chains, spare_flops, spare_gates in apart:
        report.append(f"{level:<10} {functional:>7} {on_chains:>10} {spare_flops:>12} {spare_gates:>12}")
    report += ["", "databases (stage, content sum)"] + [f"  {source}" for source in args.source]
    report += ["", "result      " + ("FAIL " + " ".join(failed) if failed else "pass")]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(report) + "\n")
    if failed:
        print(f"check-scan: FAIL on {' '.join(failed)}, see {args.output}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--netlist", action="append", required=True, metavar="TOP=FILE")
    tracing.add_argument("--output", required=True)
    reporting = commands.add_parser("report")
    reporting.add_argument("--level", action="append", required=True, metavar="LEVEL=FOLDER")
    reporting.add_argument("--max-length", type=int, default=MAX_LENGTH)
    reporting.add_argument("--source", action="append", default=[], help="stage checked and its sum")
    reporting.add_argument("--output", required=True)
    args = parser.parse_args()
    return command_trace(args) if args.command == "trace" else command_report(args)


if __name__ == "__main__":
    sys.exit(main())
