# ============================================================================
# current_density.py
# Supply current density against the process limits
# ============================================================================

import csv
import math
import os
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

import odb

CHECK = "current_density"
NETS = ("VDD", "VSS")
BIN_UM = 20.0

# The solver puts the two nodes of a via step on its own node grid, which can
# lie up to a few um outside the via, so a step is matched to the nearest via
# within this distance when no via holds either of its nodes.
VIA_REACH_UM = 10.0

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# SG13G2 Process Specification, Rev. 1.2, section 2.15, in mA. A wire up to
# narrow_um wide may carry narrow_ma, a wider one per_um times its width.
# The figures hold for 11 years at 105 C (attachment A.v), as the kit gives
# none at 125 C.
WIRE_LIMITS = {
    "Metal1":    {"per_um": 1.0,  "narrow_ma": 0.36, "narrow_um": 0.36},
    "Metal2":    {"per_um": 2.0,  "narrow_ma": 0.6,  "narrow_um": 0.3},
    "Metal3":    {"per_um": 2.0,  "narrow_ma": 0.6,  "narrow_um": 0.3},
    "Metal4":    {"per_um": 2.0,  "narrow_ma": 0.6,  "narrow_um": 0.3},
    "Metal5":    {"per_um": 2.0,  "narrow_ma": 0.6,  "narrow_um": 0.3},
    "TopMetal1": {"per_um": 15.0, "narrow_ma": None, "narrow_um": 0.0},
    "TopMetal2": {"per_um": 16.0, "narrow_ma": None, "narrow_um": 0.0},
}
CUT_LIMITS = {
    "Cont":    0.3,
    "Via1":    0.4,
    "Via2":    0.4,
    "Via3":    0.4,
    "Via4":    0.4,
    "TopVia1": 1.4,
    "TopVia2": 10.0,
}
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SETTINGS = {"ir": None, "db": "", "report": "", "nets": " ".join(NETS),
            "limit_scale": "1.0", "feed_tolerance": "0.05", "list": "5"}


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings and inputs
# ----------------------------------------------------------------------------
def read_settings(arguments):
    settings = dict(SETTINGS)
    for argument in arguments:
        name, equals, value = argument.partition("=")
        name = name.split(".", 1)[1] if name.startswith(CHECK + ".") else name
        if not equals or name not in settings:
            raise CannotRun(f"settings  unknown setting '{argument}'")
        settings[name] = value
    if not settings["ir"]:
        raise CannotRun("settings  ir=<folder of the ir check> is not given")
    return settings


def readable(path):
    found = Path(path)
    if found.is_file():
        return found
    raise CannotRun(f"input  {path} cannot be read")


def read_script(path):
    """Database, volts and source boxes that the ir check gave the solver."""
    text = readable(path).read_text()
    database = re.search(r'^set ::so::odb "([^"]+)"', text, re.M)
    volts = re.search(r'^set ::so::volts "([^"]+)"', text, re.M)
    line = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not (database and volts and line):
        raise CannotRun(f"input  {path} lacks ::so::odb, ::so::volts or ::so::sources")
    pattern = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'
    sources = [(layer, tuple(int(value) for value in box)) for layer, *box in re.findall(pattern, line.group(1))]
    if not sources or line.group(1).count('[list "') != 2 * len(sources):
        raise CannotRun(f"input  {path}: the sources line is not a list of layer and box")
    return database.group(1), float(volts.group(1)), sources


def read_power(path):
    match = re.search(r"^Total power\s*:\s*(\S+) W", readable(path).read_text(), re.M)
    if not match:
        raise CannotRun(f"input  {path} gives no total power")
    return float(match.group(1))


def read_currents(path):
    rows = []
    with open(readable(path), newline="") as source:
        reader = csv.reader(source)
        if next(reader, None) != HEADER:
            raise CannotRun(f"input  {path}: the header is not the ir check's current table")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                current = float(row[6])
                if not all(math.isfinite(value) for value in (*first[1:], *second[1:], current)):
                    raise ValueError
            except ValueError:
                raise CannotRun(f"input  {path} line {number} is not understood: {','.join(row)}")
            rows.append((first, second, abs(current)))
    if not rows:
        raise CannotRun(f"input  {path} holds no segment")
    return rows


# ----------------------------------------------------------------------------
# Geometry of each net
# ----------------------------------------------------------------------------
def bins(x_min, y_min, x_max, y_max, size):
    for column in range(int(x_min // size), int(x_max // size) + 1):
        for row in range(int(y_min // size), int(y_max // size) + 1):
            yield column, row


class Geometry:
    """Wire shapes and vias of one supply net, in um."""

    def __init__(self, block, net_name):
        self.net = block.findNet(net_name)
        if self.net is None:
            raise CannotRun(f"input  the database has no net {net_name}")
        self.scale = 1.0 / block.getDefUnits()
        self.shapes = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.wire_layers = set()
        self.cut_layers = set()
        self.via_count = 0

        # Special wires and their vias
        for wire in self.net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    self.add_via(box)
                else:
                    self.add_shape(box.getTechLayer().getName(), box)
                    self.wire_layers.add(box.getTechLayer().getName())

        # Pins of the net and of its instances, which the solver meshes too
        for port in self.net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    self.add_shape(box.getTechLayer().getName(), box)
        for term in self.net.getITerms():
            transform = term.getInst().getTransform()
            for pin in term.getMTerm().getMPins():
                for box in pin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is None or layer.getType() != "ROUTING":
                        continue
                    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    xs = sorted(corner.x() for corner in corners)
                    ys = sorted(corner.y() for corner in corners)
                    self.add_shape(layer.getName(), odb.Rect(xs[0], ys[0], xs[1], ys[1]))

    def add_shape(self, layer, box):
        shape = tuple(value * self.scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        width = min(shape[2] - shape[0], shape[3] - shape[1])
        for key in bins(*shape, BIN_UM):
            self.shapes[layer][key].append((*shape, width))

    def add_via(self, box):
        via = box.getBlockVia() or box.getTechVia()
        cuts = [cut for cut in via.getBoxes() if cut.getTechLayer().getType() == "CUT"]
        if not cuts:
            raise CannotRun(f"input  via {via.getName()} of {self.net.getName()} has no cut")
        layer = cuts[0].getTechLayer().getName()
        shape = [value * self.scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        entry = {"box": shape, "cuts": len(cuts), "current": 0.0, "rows": 0,
                 "centre": ((shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2)}
        for key in bins(*shape, BIN_UM):
            self.vias[layer][key].append(entry)
        self.cut_layers.add(layer)
        self.via_count += 1

    def width(self, layer, first, second):
        """Widest shape holding both ends, else the narrower of the widest shapes at each end."""
        def holding(point):
            key = (int(point[0] // BIN_UM), int(point[1] // BIN_UM))
            return [shape for shape in self.shapes[layer].get(key, ())
                    if shape[0] - 1e-4 <= point[0] <= shape[2] + 1e-4 and shape[1] - 1e-4 <= point[1] <= shape[3] + 1e-4]
        at_first = holding(first)
        at_second = holding(second)
        if not at_first or not at_second:
            return None
        both = set(at_first) & set(at_second)
        if both:
            return max(shape[4] for shape in both)
        return min(max(shape[4] for shape in at_first), max(shape[4] for shape in at_second))

    def via(self, layer, first, second):
        """The via of the cut layer that holds an end of the step, else the nearest within VIA_REACH_UM."""
        middle = ((first[0] + second[0]) / 2, (first[1] + second[1]) / 2)
        column, row = int(middle[0] // BIN_UM), int(middle[1] // BIN_UM)
        near = {id(entry): entry for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                for entry in self.vias[layer].get((column + dx, row + dy), ())}.values()
        holding = [entry for entry in near if any(
            entry["box"][0] - 1e-4 <= point[0] <= entry["box"][2] + 1e-4 and
            entry["box"][1] - 1e-4 <= point[1] <= entry["box"][3] + 1e-4 for point in (first, second))]
        found = holding or [entry for entry in near if math.dist(entry["centre"], middle) <= VIA_REACH_UM]
        if not found:
            return None
        return min(found, key=lambda entry: math.dist(entry["centre"], middle))


def cut_between(tech, lower, upper):
    below = tech.findLayer(lower)
    above = tech.findLayer(upper)
    if below is None or above is None:
        return None
    if below.getRoutingLevel() > above.getRoutingLevel():
        below, above = above, below
    cut = below.getUpperLayer()
    if cut is None or cut.getType() != "CUT" or cut.getUpperLayer() is None:
        return None
    return cut.getName() if cut.getUpperLayer().getName() == above.getName() else None


# ----------------------------------------------------------------------------
# Densities of one net
# ----------------------------------------------------------------------------
def wire_allowance(layer, width, scale):
    """Current in mA that a wire of the layer and width may carry."""
    limit = WIRE_LIMITS[layer]
    if limit["narrow_ma"] is not None and width <= limit["narrow_um"]:
        return limit["narrow_ma"] * scale
    return limit["per_um"] * width * scale


def keep_peak(peaks, layer, current, size, allowed, unit, size_text, place):
    """Keep the step of the layer that uses most of its allowance, as density per um or per cut."""
    ratio = current / allowed
    if layer not in peaks or ratio > peaks[layer]["ratio"]:
        peaks[layer] = {"ratio": ratio, "value": current / size, "limit": allowed / size, "unit": unit,
                        "size": size_text, "current": current, "place": place}


def inside(point, layer, source):
    box = source[1]
    return point[0] == layer and box[0] - 1e-4 <= point[1] <= box[2] + 1e-4 and box[1] - 1e-4 <= point[2] <= box[3] + 1e-4


def check_net(name, folder, tech, block, scale, feed_tolerance):
    database, volts, sources = read_script(folder / f"{name}.tcl")
    power = read_power(folder / f"{name}.log")
    rows = read_currents(folder / f"{name}.current.csv")
    geometry = Geometry(block, name)
    units = block.getDefUnits()
    sources = [(layer, [value / units for value in box]) for layer, box in sources]

    peaks = {}
    seen = set()
    off_geometry = []
    feeds = [0.0] * len(sources)
    vias = []
    for first, second, current in rows:
        milliamps = current * 1e3
        ends = (first[1:], second[1:])

        # Currents that cross the edge of a source box feed the net
        for index, source in enumerate(sources):
            if inside(first, source[0], source) != inside(second, source[0], source):
                feeds[index] += milliamps

        wire = first[0] == second[0]
        layer = first[0] if wire else cut_between(tech, first[0], second[0])
        if layer is None:
            raise CannotRun(f"layers  {name} has a step from {first[0]} to {second[0]}, which are no neighbours")
        if layer not in (WIRE_LIMITS if wire else CUT_LIMITS):
            raise CannotRun(f"layers  {name} has current on {layer}, which has no limit")
        seen.add(layer)
        found = geometry.width(layer, *ends) if wire else geometry.via(layer, *ends)
        place = f"{first[1]:.3f},{first[2]:.3f} to {second[1]:.3f},{second[2]:.3f}"
        if found is None:
            off_geometry.append(f"{layer} {place}")
        elif wire:
            keep_peak(peaks, layer, milliamps, found, wire_allowance(layer, found, scale), "mA/um",
                      f"width {found:.3f} um", place)
        else:
            found["current"] += milliamps
            found["rows"] += 1
            vias.append((layer, found))

    # Steps that land on one via share its cuts
    shared = 0
    for layer, via in {id(via): (layer, via) for layer, via in vias}.values():
        shared += via["rows"] > 1
        keep_peak(peaks, layer, via["current"], via["cuts"], CUT_LIMITS[layer] * scale * via["cuts"], "mA/cut",
                  f"{via['cuts']} cut{'' if via['cuts'] == 1 else 's'}", f"{via['centre'][0]:.3f},{via['centre'][1]:.3f}")

    if off_geometry:
        raise CannotRun(f"geometry  {len(off_geometry)} segments of {name} lie off its shapes in "
                        f"{database}, first {off_geometry[0]}")
    missing = sorted((geometry.wire_layers | geometry.cut_layers) - seen)
    if missing:
        raise CannotRun(f"layers  {name} has shapes on {' '.join(missing)} but no current there")

    # The feeds must carry the load that the solver was given
    total = sum(feeds)
    load = power / volts * 1e3
    if load <= 0 or abs(total / load - 1) > feed_tolerance:
        raise CannotRun(f"feeds  the {len(sources)} sources of {name} carry {total:.3f} mA against a load of "
                        f"{load:.3f} mA ({power:.3e} W at {volts} V)")
    pins = [(source[0], source[1], feed) for source, feed in zip(sources, feeds)]
    return {"database": database, "peaks": peaks, "pins": pins, "total": total, "load": load,
            "rows": len(rows), "vias": len({id(via) for _, via in vias}), "shared": shared,
            "idle": geometry.via_count - len({id(via) for _, via in vias})}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def layer_order(tech):
    return {layer.getName(): index for index, layer in enumerate(tech.getLayers())}


def main():
    start = time.time()
    settings = read_settings(sys.argv[1:])
    folder = Path(settings["ir"])
    scale = float(settings["limit_scale"])
    feed_tolerance = float(settings["feed_tolerance"])
    listed = int(settings["list"])
    names = settings["nets"].split()

    database = settings["db"] or read_script(folder / f"{names[0]}.tcl")[0]
    db = odb.dbDatabase.create()
    db = odb.read_db(db, str(readable(database)))
    if db is None or db.getChip() is None:
        raise CannotRun(f"input  {database} holds no design")
    block = db.getChip().getBlock()
    tech = db.getTech()
    order = layer_order(tech)

    lines = [f"ir         {folder}", f"database   {database}",
             f"limits     SG13G2 Process Specification Rev. 1.2, section 2.15, times {scale}", ""]
    failures = []
    for name in names:
        result = check_net(name, folder, tech, block, scale, feed_tolerance)
        lines.append(f"{name}: {result['rows']} segments, {result['vias']} vias "
                     f"({result['shared']} with more than one step, "
                     f"{result['idle']} vias of the database without one)")
        lines.append(f"  {'layer':<10} {'peak':>10} {'limit':>8} {'unit':<7} {'use':>7}  {'current mA':>10}  "
                     f"{'size':<18} place um")
        for layer in sorted(result["peaks"], key=lambda item: order.get(item, 99)):
            peak = result["peaks"][layer]
            verdict = "FAIL" if peak["ratio"] > 1 else "pass"
            lines.append(f"  {layer:<10} {peak['value']:>10.4g} {peak['limit']:>8.4g} {peak['unit']:<7} "
                         f"{peak['ratio'] * 100:>6.2f}%  {peak['current']:>10.4g}  {peak['size']:<18} {peak['place']}")
            print(f"{CHECK}: {verdict}  {name} {layer} peak {peak['value']:.4g} {peak['unit']} "
                  f"of {peak['limit']:.4g} ({peak['ratio'] * 100:.2f}%) at {peak['place']}, {peak['size']}")
            if peak["ratio"] > 1:
                failures.append(f"{name} {layer}")
        feeds = sorted(result["pins"], key=lambda pin: pin[2])
        lines.append(f"  feeds: {len(feeds)} pins, min {feeds[0][2]:.4f} mA, max {feeds[-1][2]:.4f} mA, "
                     f"total {result['total']:.4f} mA, load {result['load']:.4f} mA")
        for layer, box, feed in result["pins"]:
            lines.append(f"    {layer:<10} {box[0]:10.3f} {box[1]:10.3f} {box[2]:10.3f} {box[3]:10.3f}  {feed:10.4f} mA")
        lines.append("")
        print(f"{CHECK}: pass  {name} feeds {len(feeds)} pins, min {feeds[0][2]:.4f} mA, "
              f"max {feeds[-1][2]:.4f} mA, total {result['total']:.4f} mA of a {result['load']:.4f} mA load")
        idle = [pin for pin in feeds if pin[2] < 1e-6]
        if idle:
            print(f"{CHECK}: note  {name} {len(idle)} of {len(feeds)} pins feed no current, "
                  f"first {idle[0][0]} {idle[0][1][0]:.3f},{idle[0][1][1]:.3f}")
            lines.insert(len(lines) - 1, f"  {len(idle)} pins feed no current")
        for layer, box, feed in feeds[::-1][:listed]:
            print(f"{CHECK}: pin  {name} {layer} {box[0]:.3f},{box[1]:.3f} {box[2]:.3f},{box[3]:.3f} {feed:.4f} mA")

    seconds = time.time() - start
    result = "FAIL" if failures else "pass"
    summary = (f"{len(names)} nets, " + (f"over the limit: {', '.join(failures)}" if failures else "every layer within its limit")
               + f", {seconds:.1f} s")
    report = Path(settings["report"] or os.path.join(os.environ.get("CHECK_REPORTS", "build/checks"), CHECK + ".rpt"))
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(f"{CHECK}: {result}  {summary}\n\n" + "\n".join(lines) + "\n")
    print(f"{CHECK}: {result}  {summary}, report {report}")
    return 1 if failures else 0


# A script error must not end with status 1, which means a limit is missed
try:
    status = main()
except CannotRun as error:
    print(f"{CHECK}: FAIL  {error}")
    status = 2
except Exception as error:
    print(f"{CHECK}: FAIL  error  {type(error).__name__}: {error}")
    status = 2
sys.stdout.flush()
os._exit(status)
