#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# The slice top's own power by part of its clock network and kind of cell
# ============================================================================
#
# Reads the slice netlist and the per-instance power tables of the flat
# analysis (one for each run), sorts every top cell into a part, and reports
# each part's internal, switching, leakage and total power in each run. The
# tiles are left out: their cells lie below the tile instances.
#
# Parts of the top's free clock network (the buffers and inverters that run
# whenever clk runs) are named by the clock sinks that lie behind each
# buffer: the four tile root gates, the leaf gates of the top's units, the
# SRAM clock pins, the top's ungated flops, or several of these (the shared
# trunk). A buffer's power includes the switching of the net it drives, so
# the clock pins of gates, SRAMs and flops are charged to the buffer in
# front of them.
#
# Spare cells (spare*) off the clock network are a part of their own, with
# those whose output drives a net counted as in use, so that a metal-only
# change shows what it woke. The hold repair's cells (hold*) and the tie
# cells are also parts of their own.

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import Module, cell_outputs  # noqa: E402

FLOP = re.compile(r"sg13g2_s?df\w+")
GATE = re.compile(r"sg13g2_s?lgcp_\d+")
CLOCK_PASS = re.compile(r"sg13g2_(buf|inv)_\d+")
SRAM = re.compile(r"RM_IHPSG13_\w+")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)\w*")
TIE = re.compile(r"sg13g2_tie(lo|hi)")
DELAY = re.compile(r"sg13g2_dlygate\w+")
NO_POWER = ("fill, decap and antenna cells", "tie cells", "spare cells, tie")
ROW = re.compile(r"^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$")

SINK_NAMES = {
    "tile": "tile root gates",
    "leaf": "leaf gates",
    "unit": "unit gates",
    "sram": "SRAM clock pins",
    "flop": "ungated flops",
    "other": "other clock loads",
}


def unit_of(instance):
    """The top unit that holds an instance: u_seq, u_ctin and so on."""
    name = instance.lstrip("\\")
    head = name.split(".")[0]
    return head if "." in name else "(top)"


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
class ClockNetwork:
    def __init__(self, module, roots, tile_master):
        self.module = module
        self.loads = defaultdict(list)
        for instance, (master, connections) in module.cells.items():
            outputs = cell_outputs(master)
            for pin, nets in connections.items():
                if pin in outputs:
                    continue
                for net in nets:
                    self.loads[net].append((instance, pin))
        self.tile_master = tile_master
        self.buffer_owner = {}      # clock buffer -> gate in front of it, or None
        self.gate_owner = {}        # clock gate -> gate in front of it, or None
        self.flop_owner = {}        # flop -> gate in front of its clock, or None
        self.children = defaultdict(list)   # free buffer or root -> free loads
        self.gate_drives_tile = set()
        self.gate_drives_gate = set()
        self.root_of = {}           # free buffer or gate -> clock root
        for root in roots:
            self.walk(root)

    def output_net(self, instance):
        master, connections = self.module.cells[instance]
        for pin in cell_outputs(master):
            if pin in connections:
                return connections[pin][0]
        return None

    def walk(self, root):
        stack = [(root, None, root)]
        seen = set()
        while stack:
            net, owner, parent = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, ()):
                master, _ = self.module.cells[instance]
                if owner is None:
                    self.root_of[instance] = root
                if CLOCK_PASS.fullmatch(master) and pin == "A":
                    self.buffer_owner[instance] = owner
                    if owner is None:
                        self.children[parent].append(("buffer", instance))
                    stack.append((self.output_net(instance), owner, instance))
                elif GATE.fullmatch(master) and pin == "CLK":
                    self.gate_owner[instance] = owner
                    if owner is not None:
                        self.gate_drives_gate.add(owner)
                    if owner is None:
                        self.children[parent].append(("gate", instance))
                    stack.append((self.output_net(instance), instance, instance))
                elif FLOP.fullmatch(master) and pin == "CLK":
                    self.flop_owner[instance] = owner
                    if owner is None:
                        self.children[parent].append(("flop", instance))
                elif SRAM.fullmatch(master):
                    if owner is None:
                        self.children[parent].append(("sram", instance))
                elif master == self.tile_master:
                    if owner is None:
                        self.children[parent].append(("tile", instance))
                    else:
                        self.gate_drives_tile.add(owner)
                elif owner is None:
                    self.children[parent].append(("other", instance))

    def sinks(self, node, memo):
        """Kinds of clock sink behind a free buffer (or the root)."""
        if node in memo:
            return memo[node]
        found = set()
        for kind, instance in self.children.get(node, ()):
            if kind == "buffer":
                found |= self.sinks(instance, memo)
            elif kind == "gate":
                if instance in self.gate_drives_tile:
                    found.add("tile")
                elif instance in self.gate_drives_gate:
                    found.add("unit")
                else:
                    found.add("leaf")
            else:
                found.add(kind)
        memo[node] = found
        return found


def classify(module, network):
    """Part of every top cell, as {instance: part}."""
    memo = {}
    parts = {}
    for instance, (master, _) in module.cells.items():
        if master == network.tile_master:
            continue
        name = instance.lstrip("\\")
        if name.startswith("spare") and instance not in network.buffer_owner \
                and instance not in network.gate_owner and instance not in network.flop_owner:
            if TIE.fullmatch(master):
                part = "spare cells, tie"
            elif network.loads.get(network.output_net(instance)):
                part = "spare cells, in use"
            else:
                part = "spare cells"
        elif instance in network.buffer_owner:
            owner = network.buffer_owner[instance]
            if owner is None:
                kinds = network.sinks(instance, memo)
                tree = f"{network.root_of[instance]} tree"
                if len(kinds) == 1:
                    part = f"{tree}, branch to " + SINK_NAMES[next(iter(kinds))]
                else:
                    part = f"{tree}, shared trunk (" + ", ".join(
                        SINK_NAMES[k] for k in sorted(kinds)) + ")"
            elif owner in network.gate_drives_tile:
                part = "gated tree behind tile root gates"
            elif owner in network.gate_drives_gate:
                part = "gated tree behind unit gates"
            else:
                part = "gated tree behind leaf gates"
        elif instance in network.gate_owner:
            if instance in network.gate_drives_tile:
                part = "clock gates, tile root"
            elif instance in network.gate_drives_gate:
                part = "clock gates, unit"
            else:
                part = "clock gates, leaf"
        elif FLOP.fullmatch(master):
            owner = network.flop_owner.get(instance)
            part = "flops, gated" if owner is not None else "flops, ungated"
        elif SRAM.fullmatch(master):
            part = "SRAM macros (not standard cells)"
        elif PHYSICAL.fullmatch(master):
            part = "fill, decap and antenna cells"
        elif TIE.fullmatch(master):
            part = "tie cells"
        elif name.startswith("hold"):
            part = "hold repair, delay cells" if DELAY.fullmatch(master) else "hold repair, buffers"
        elif DELAY.fullmatch(master):
            part = "delay cells, other"
        else:
            part = "data cells"
        parts[instance] = part
    return parts


# ----------------------------------------------------------------------------
# Power tables
# ----------------------------------------------------------------------------
def read_table(path, known):
    """Per-instance power rows; every row of the table must be read, and
    only cells without power (fill, tap and the like) may be missing."""
    rows = {}
    started = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("----"):
            started = True
            continue
        if not started or not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            sys.exit(f"power-breakdown: unread line in {path}: {line}")
        name = match.group(5).replace("\\", "")
        rows[name] = tuple(float(match.group(i)) for i in range(1, 5))
    missing = [name for name, part in known.items()
               if name.replace("\\", "") not in rows and part not in NO_POWER]
    if missing:
        sys.exit(f"power-breakdown: {len(missing)} top cells missing from {path}, "
                 f"such as {missing[0]}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, metavar="TOP=FILE")
    parser.add_argument("--tile-master", default="pea_tile")
    parser.add_argument("--clock", action="append", default=[], help="clock root net, once each")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=TABLE")
    parser.add_argument("--source", action="append", default=[], help="stage and its sum")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    top, path = args.netlist.split("=", 1)
    module = Module(path, top)
    network = ClockNetwork(module, args.clock or ["clk"], args.tile_master)
    parts = classify(module, network)

    runs = []
    for item in args.run:
        name, table = item.split("=", 1)
        rows = read_table(table, parts)
        runs.append((name, rows))

    counts = defaultdict(int)
    sums = {name: defaultdict(lambda: [0.0, 0.0, 0.0, 0.0]) for name, _ in runs}
    units = {name: defaultdict(float) for name, _ in runs}
    unit_totals = {name: defaultdict(float) for name, _ in runs}
    unit_counts = defaultdict(int)
    for instance, part in parts.items():
        counts[part] += 1
        if not part.startswith(("SRAM", "fill")):
            unit_counts[unit_of(instance)] += 1
        for name, rows in runs:
            values = rows.get(instance.replace("\\", ""), (0.0, 0.0, 0.0, 0.0))
            for position in range(4):
                sums[name][part][position] += values[position]
            if not part.startswith(("SRAM", "fill")):
                unit_totals[name][unit_of(instance)] += values[3]
            if part.startswith(("clock gates", "gated tree", "flops")):
                units[name][(unit_of(instance), part)] += values[3]

    order = sorted(counts, key=lambda part: -sums[runs[-1][0]][part][3])
    lines = ["power breakdown of the slice top's own cells (tiles excluded)",
             "clocks      " + ", ".join(args.clock or ["clk"]),
             "corner      typical, 1.20 V, 25 C, flat analysis with parasitics",
             "clock tree  buffers and inverters named by the sinks behind them; each",
             "            buffer carries the switching of the net that it drives"]
    for source in args.source:
        lines.append(f"source      {source}")
    for name, _ in runs:
        std = sum(v[3] for p, v in sums[name].items() if not p.startswith("SRAM"))
        lines += ["", f"run {name}: standard cells {std * 1e3:.3f} mW",
                  f"{'part':<66} {'cells':>6} {'internal':>9} {'switching':>9} "
                  f"{'leakage':>9} {'total mW':>9} {'share':>6}"]
        for part in order:
            values = sums[name][part]
            share = 100.0 * values[3] / std if std and not part.startswith("SRAM") else 0.0
            lines.append(f"{part:<66} {counts[part]:>6} {values[0] * 1e3:>9.3f} "
                         f"{values[1] * 1e3:>9.3f} {values[2] * 1e3:>9.4f} "
                         f"{values[3] * 1e3:>9.3f} {share:>5.1f}%")
    for name, _ in runs:
        lines += ["", f"run {name}: gates, gated clock trees and flops by unit (mW)"]
        for (unit, part), value in sorted(units[name].items(), key=lambda item: -item[1]):
            lines.append(f"  {unit:<14} {part:<40} {value * 1e3:>8.3f}")

    # Every standard cell by unit
    lines += ["", "standard cells by unit (mW); (top) holds the clock tree, the hold "
              "repair and the other cells placed at the top"]
    lines.append(f"  {'unit':<14} {'cells':>7} " + " ".join(f"{name:>9}" for name, _ in runs))
    for unit in sorted(unit_counts, key=lambda unit: -unit_totals[runs[-1][0]][unit]):
        lines.append(f"  {unit:<14} {unit_counts[unit]:>7} "
                     + " ".join(f"{unit_totals[name][unit] * 1e3:>9.3f}" for name, _ in runs))
    text = "\n".join(lines) + "\n"
    Path(args.output).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
