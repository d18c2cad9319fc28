# ============================================================================
# arrangement.py
# Eight slices in folded rows, with channel estimate
# ============================================================================

import math
import os
import re
import sys
import time
from bisect import bisect_left
from pathlib import Path

import odb

CHECK = "arrangement"
NETS = ("VDD", "VSS")

# DEF orientation and the odb name of the same transform. LEF/DEF 5.8
# Language Reference, DEF COMPONENTS "orient" and LEF MACRO SYMMETRY: FN
# mirrors x about the Y axis and needs SYMMETRY Y, FS mirrors y about the X
# axis and needs X, and S (both mirrors) needs X and Y.
ORIENTS = {
    "N":  ("R0",   set()),
    "FN": ("MY",   {"Y"}),
    "FS": ("MX",   {"X"}),
    "S":  ("R180", {"X", "Y"}),
}

# Link pins as (pin on the east edge of slice k, pin on the west edge of
# slice k+1, bits, direction of the data)
LINKS = [
    ("mesh_e_out",    "mesh_w_in",     16, "east"),
    ("m_axis_tdata",  "s_axis_tdata",  32, "east"),
    ("m_axis_tvalid", "s_axis_tvalid", 0,  "east"),
    ("m_axis_tlast",  "s_axis_tlast",  0,  "east"),
    ("mesh_e_in",     "mesh_w_out",    16, "west"),
    ("m_axis_tready", "s_axis_tready", 0,  "west"),
]

# North-edge signals that a chip can bus to every slice of a channel. The
# rest (APB select, read data, ready and error, scan data, done) need a
# track for each slice.
SHARED = re.compile(r"^(apb_addr|apb_wdata)\[\d+\]$|^(apb_enable|apb_write|scan_en|test_mode|clk|pclk|rst_n|presetn|start)$")

SETTINGS = {
    "run": "AR1", "abstract": "views/pea_slice/pea_slice.lef", "tech_lef": "",
    "rows": "4", "per_row": "2", "orients": "N,FN,N,FN", "order": "",
    "channel_um": "220", "band_um": "", "snap": "1",
    "fold_layers": "Metal2 Metal4", "fold_clearance_um": "10",
    "pad_um": "500", "field_um": "26000 33000",
    "currents": "", "limits": "checks/current_density.py",
    "full_load_mw": "30.89", "supply_v": "1.20", "drop_pct": "1.0", "slit_share": "0.06",
    "track_layers": "Metal3 Metal5", "track_case": "bused",
    "def": "", "report": "",
}


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings and inputs
# ----------------------------------------------------------------------------
def read_settings(arguments):
    given = {}
    for argument in arguments:
        key, _, value = argument.partition("=")
        key = key.removeprefix(CHECK + ".")
        if "=" not in argument or key not in SETTINGS:
            raise CannotRun(f"settings  unknown setting '{argument}'")
        given[key] = value
    settings = {**SETTINGS, **given}
    if not settings["tech_lef"]:
        raise CannotRun("settings  tech_lef=<technology LEF of the kit> is not given")
    if settings["track_case"] not in ("bused", "worst"):
        raise CannotRun("settings  track_case is bused or worst")
    try:
        for name in ("rows", "per_row", "snap"):
            settings[name] = int(settings[name])
        for name in ("channel_um", "fold_clearance_um", "pad_um", "full_load_mw", "supply_v", "drop_pct", "slit_share"):
            settings[name] = float(settings[name])
        settings["band_um"] = float(settings["band_um"]) if settings["band_um"] else settings["channel_um"]
        settings["field_um"] = [float(value) for value in settings["field_um"].replace(",", " ").split()]
    except ValueError as error:
        raise CannotRun(f"settings  {error}")
    settings["orients"] = settings["orients"].replace(",", " ").split()
    if len(settings["orients"]) != settings["rows"]:
        raise CannotRun(f"settings  {settings['rows']} rows need as many orients, not {settings['orients']}")
    unknown = [orient for orient in settings["orients"] if orient not in ORIENTS]
    if unknown:
        raise CannotRun(f"settings  orientation {unknown[0]} is not one of {' '.join(ORIENTS)}")
    if len(settings["field_um"]) != 2:
        raise CannotRun("settings  field_um is a width and a height")
    return settings


def readable(path):
    if not os.path.isfile(path):
        raise CannotRun(f"input  {path} cannot be read")
    return Path(path)


def chain_order(settings):
    """Slice index at each place, rows from the south, places from the west."""
    rows, per_row = settings["rows"], settings["per_row"]
    if settings["order"]:
        try:
            order = [int(value) for value in settings["order"].replace(",", " ").split()]
        except ValueError:
            raise CannotRun(f"settings  order {settings['order']} is not a list of slice numbers")
        if sorted(order) != list(range(rows * per_row)):
            raise CannotRun(f"settings  order must name slices 0 to {rows * per_row - 1} once each")
        return [order[row * per_row:(row + 1) * per_row] for row in range(rows)]

    # Serpentine: odd rows run east to west
    places = []
    for row in range(rows):
        slices = list(range(row * per_row, (row + 1) * per_row))
        places.append(slices[::-1] if row % 2 else slices)
    return places


def read_limits(path):
    """TopMetal1 and TopMetal2 in mA/um and TopVia2 in mA a cut, as the current density check takes them."""
    text = readable(path).read_text()
    found = {}
    for name, pattern in (("TopMetal1", r'"TopMetal1":\s*\{"per_um":\s*([\d.]+)'),
                          ("TopMetal2", r'"TopMetal2":\s*\{"per_um":\s*([\d.]+)'),
                          ("TopVia2", r'"TopVia2":\s*([\d.]+)')):
        match = re.search(pattern, text)
        if not match:
            raise CannotRun(f"input  {path} gives no {name} limit")
        found[name] = float(match.group(1))
    return found


def read_currents(path):
    """Feed current of every supply pin in mA, keyed by net and the west x and south and north y of its box in um."""
    lines = readable(path).read_text().splitlines()
    if not lines or not lines[0].startswith("current_density: "):
        raise CannotRun(f"input  {path} is not a current density report")
    currents = {net: {} for net in NETS}
    totals = {}
    net = None
    listing = False
    pin = re.compile(r"^ {4}(\w+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\d.]+) mA$")
    for number, line in enumerate(lines, 1):
        header = re.match(r"^(\w+): \d+ segments", line)
        feeds = re.match(r"^  feeds: (\d+) pins, .* total ([\d.]+) mA, load ([\d.]+) mA$", line)
        if header:
            net = header.group(1) if header.group(1) in NETS else None
            listing = False
        elif feeds and net:
            totals[net] = {"pins": int(feeds.group(1)), "total": float(feeds.group(2)), "load": float(feeds.group(3))}
            listing = True
        elif listing and net:
            match = pin.match(line)
            if match:
                x0, y0, y1 = (round(float(match.group(index)), 3) for index in (2, 3, 5))
                currents[net][(x0, y0, y1)] = float(match.group(6))
            elif not line.strip():
                listing = False
            elif not re.match(r"^  \d+ pins feed no current$", line):
                raise CannotRun(f"input  {path} line {number} is not understood: {line.strip()}")
    for net in NETS:
        if net not in totals or len(currents[net]) != totals[net]["pins"]:
            raise CannotRun(f"input  {path} lists no complete pin table of {net}")
    return currents, totals


# ----------------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------------
def master_pins(master):
    """Signal and supply pin boxes of the master, in its own frame."""
    pins = {}
    for term in master.getMTerms():
        boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for pin in term.getMPins() for box in pin.getGeometry() if box.getTechLayer() is not None]
        pins[term.getName()] = {"sig": term.getSigType(), "boxes": boxes}
    return pins


def link_pairs(pins):
    pairs = []
    for east, west, bits, direction in LINKS:
        for suffix in ([f"[{bit}]" for bit in range(bits)] if bits else [""]):
            for name in (east + suffix, west + suffix):
                if name not in pins or len(pins[name]["boxes"]) != 1:
                    raise CannotRun(f"input  the abstract has no single pin box of {name}")
            pairs.append((east + suffix, west + suffix, direction))
    return pairs


def placed(inst, box):
    transform = inst.getTransform()
    corners = [odb.Point(box[1], box[2]), odb.Point(box[3], box[4])]
    for corner in corners:
        transform.apply(corner)
    xs = sorted(corner.x() for corner in corners)
    ys = sorted(corner.y() for corner in corners)
    return (box[0], xs[0], ys[0], xs[1], ys[1])


def gap(first, second):
    dx = max(0, second[1] - first[3], first[1] - second[3])
    dy = max(0, second[2] - first[4], first[2] - second[4])
    return math.hypot(dx, dy)


def centre(box):
    return ((box[1] + box[3]) / 2, (box[2] + box[4]) / 2)


def up(value, grid):
    return -(-value // grid) * grid


# ----------------------------------------------------------------------------
# Arrangement
# ----------------------------------------------------------------------------
def build(settings, db, master, pairs):
    tech = db.getTech()
    units = tech.getDbUnitsPerMicron()
    width, height = master.getWidth(), master.getHeight()
    rows, per_row = settings["rows"], settings["per_row"]
    places = chain_order(settings)
    where = {index: (row, column) for row, line in enumerate(places) for column, index in enumerate(line)}

    # Grids of the pin layers, for the snap
    x_grid = tech.findLayer("Metal2").getPitch()
    y_grid = tech.findLayer("Metal3").getPitch()
    snap_x = (lambda value: up(value, x_grid)) if settings["snap"] else (lambda value: value)
    snap_y = (lambda value: up(value, y_grid)) if settings["snap"] else (lambda value: value)

    # Folds and the space they take at the row ends
    folds = []
    for index in range(rows * per_row - 1):
        (row, column), (next_row, next_column) = where[index], where[index + 1]
        if row != next_row:
            side = "east" if column == next_column == per_row - 1 else "west" if column == next_column == 0 else "none"
            folds.append({"from": index, "to": index + 1, "side": side})
    fold_layers = [tech.findLayer(name) for name in settings["fold_layers"].split()]
    if not fold_layers or None in fold_layers:
        raise CannotRun(f"settings  fold_layers {settings['fold_layers']} are not layers of the technology LEF")
    fold_pitch = max(layer.getPitch() for layer in fold_layers)
    fold_tracks = math.ceil(len(pairs) / len(fold_layers))
    clearance = round(settings["fold_clearance_um"] * units)
    fold_space = snap_x(2 * clearance + fold_tracks * fold_pitch)
    sides = {fold["side"] for fold in folds}
    west_space = fold_space if "west" in sides else 0
    east_space = fold_space if "east" in sides else 0

    channel = snap_y(round(settings["channel_um"] * units))
    band = snap_y(round(settings["band_um"] * units))
    pad_x = snap_x(round(settings["pad_um"] * units))
    pad_y = snap_y(round(settings["pad_um"] * units))
    core = (pad_x, pad_y,
            pad_x + west_space + per_row * width + east_space,
            pad_y + 2 * band + rows * height + (rows - 1) * channel)

    chip = odb.dbChip.create(db, tech)
    block = odb.dbBlock.create(chip, "pea_chip")
    block.setDefUnits(units)
    block.setDieArea(odb.Rect(0, 0, core[2] + pad_x, core[3] + pad_y))
    odb.dbBox.create(odb.dbRegion.create(block, "core"), *core)
    instances = {}
    row_y = []
    for row, line in enumerate(places):
        y = core[1] + band + row * (height + channel)
        row_y.append(y)
        for column, index in enumerate(line):
            inst = odb.dbInst.create(block, master, f"u_slice{index}")
            inst.setOrient(ORIENTS[settings["orients"][row]][0])
            inst.setLocation(core[0] + west_space + column * width, y)
            inst.setPlacementStatus("FIRM")
            instances[index] = inst
    return {"block": block, "instances": instances, "places": places, "where": where, "folds": folds,
            "fold": {"space": fold_space, "tracks": fold_tracks, "pitch": fold_pitch, "clearance": clearance,
                     "layers": [layer.getName() for layer in fold_layers]},
            "core": core, "channel": channel, "band": band, "row_y": row_y, "units": units,
            "width": width, "height": height}


# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------
def check_symmetry(settings, master):
    given = {axis for axis, has in (("X", master.getSymmetryX()), ("Y", master.getSymmetryY()),
                                    ("R90", master.getSymmetryR90())) if has}
    used = sorted(set(settings["orients"]), key=list(ORIENTS).index)
    missing = {orient: sorted(ORIENTS[orient][1] - given) for orient in used if ORIENTS[orient][1] - given}
    text = f"SYMMETRY {' '.join(sorted(given)) or 'none'} in the abstract, orientations used {' '.join(used)}"
    if missing:
        text += ", lacking " + ", ".join(f"{orient} needs {' '.join(axes)}" for orient, axes in missing.items())
    return not missing, text, []


def check_abutment(arrangement, pins, pairs):
    units = arrangement["units"]
    count = misses = 0
    largest = 0.0
    lines = [f"{'boundary':<18} {'pairs':>5} {'touching':>8} {'largest gap um':>14}"]
    where = arrangement["where"]
    for index in range(len(where) - 1):
        if where[index][0] != where[index + 1][0]:
            continue
        first = arrangement["instances"][index]
        second = arrangement["instances"][index + 1]
        touching = 0
        worst = 0.0
        for east, west, _ in pairs:
            a = placed(first, pins[east]["boxes"][0])
            b = placed(second, pins[west]["boxes"][0])
            distance = gap(a, b) / units
            touching += distance == 0 and (a[2], a[4]) == (b[2], b[4])
            worst = max(worst, distance)
        count += len(pairs)
        misses += len(pairs) - touching
        largest = max(largest, worst)
        lines.append(f"slice {index} to {index + 1:<6} {len(pairs):>5} {touching:>8} {worst:>14.3f}")
    text = f"{count - misses} of {count} link pin pairs touch, largest gap {largest:.3f} um"
    return misses == 0 and count > 0, text, lines


def check_folds(arrangement, pins, pairs):
    units = arrangement["units"]
    fold = arrangement["fold"]
    lines = []
    misses = 0
    summary = []
    for entry in arrangement["folds"]:
        first = arrangement["instances"][entry["from"]]
        second = arrangement["instances"][entry["to"]]
        bound = {"east": lambda inst: inst.getBBox().xMax(), "west": lambda inst: inst.getBBox().xMin()}.get(entry["side"])
        lines.append(f"fold slice {entry['from']} to {entry['to']}, {entry['side']} end")
        lines.append(f"  {'driver':<30} {'load':<30} {'manhattan um':>12}")
        distances = []
        for east, west, direction in pairs:
            # Partners on the own east edge of slice k and the own west edge of k+1
            a = placed(first, pins[east]["boxes"][0])
            b = placed(second, pins[west]["boxes"][0])
            facing = bound is not None and bound(first) == bound(second) and \
                all(bound(inst) in (box[1], box[3]) for box, inst in ((a, first), (b, second)))
            misses += not facing
            (ax, ay), (bx, by) = centre(a), centre(b)
            distance = (abs(ax - bx) + abs(ay - by)) / units
            distances.append(distance)
            driver, load = (f"u_slice{entry['from']}/{east}", f"u_slice{entry['to']}/{west}") if direction == "east" \
                else (f"u_slice{entry['to']}/{west}", f"u_slice{entry['from']}/{east}")
            lines.append(f"  {driver:<30} {load:<30} {distance:>12.2f}{'' if facing else '  not at the fold'}")

        # Each route leaves its pin into the fold space, takes a vertical
        # track of its own there and comes back to its partner
        least = min(distances) + 2 * (fold["clearance"] + fold["pitch"] / 2) / units
        most = max(distances) + 2 * (fold["clearance"] + (fold["tracks"] - 0.5) * fold["pitch"]) / units
        entry.update(least=least, most=most, manhattan=(min(distances), max(distances)), pairs=len(distances))
        lines.append(f"  manhattan {min(distances):.2f} to {max(distances):.2f} um, route {least:.2f} to {most:.2f} um")
        summary.append(f"{entry['from']}-{entry['to']} {entry['side']} {min(distances):.2f}-{max(distances):.2f} um")
    lines.insert(0, f"fold space {fold['space'] / units:.2f} um: {fold['tracks']} vertical tracks a layer on "
                    f"{' '.join(fold['layers'])} at {fold['pitch'] / units:.2f} um and "
                    f"{fold['clearance'] / units:.2f} um clear on each side")
    text = f"{len(arrangement['folds'])} folds, {misses} link pins not at their fold, " + \
           ("manhattan " + ", ".join(summary) if summary else "none")
    return misses == 0, text, lines


def check_tracks(arrangement, tech, pins):
    units = arrangement["units"]
    counted = off = 0
    first_off = ""
    for index, inst in sorted(arrangement["instances"].items()):
        for name, pin in pins.items():
            if pin["sig"] != "SIGNAL":
                continue
            for box in pin["boxes"]:
                layer = tech.findLayer(box[0])
                x, y = centre(placed(inst, box))
                along = x if layer.getDirection() == "VERTICAL" else y
                counted += 1
                if (along - layer.getOffset()) % layer.getPitch():
                    off += 1
                    first_off = first_off or f"u_slice{index}/{name} {box[0]} at {along / units:.3f} um"
    origins = []
    for index, inst in sorted(arrangement["instances"].items()):
        box = inst.getBBox()
        if box.xMin() % tech.findLayer("Metal2").getPitch() or box.yMin() % tech.findLayer("Metal3").getPitch():
            origins.append(f"u_slice{index}")
    text = (f"{counted - off} of {counted} signal pin centres on the Metal2 (x) or Metal3 (y) grid, "
            f"{len(arrangement['instances']) - len(origins)} of {len(arrangement['instances'])} slice corners on both grids")
    if first_off:
        text += f", first off the grid {first_off}"
    return off == 0, text, []


def edge_pins(arrangement, pins, index, facing):
    """Supply pins of a slice on its chip-facing edge (up or down), as (x, net, slice edge, box)."""
    inst = arrangement["instances"][index]
    bbox = inst.getBBox()
    found = []
    for net in NETS:
        for box in pins[net]["boxes"]:
            if box[0] != "TopMetal1":
                continue
            chip_box = placed(inst, box)
            touches = chip_box[4] == bbox.yMax() if facing == "up" else chip_box[2] == bbox.yMin()
            if touches:
                edge = "north" if box[4] == inst.getMaster().getHeight() else "south"
                found.append((centre(chip_box)[0], net, edge, box))
    return found


def signal_pins(arrangement, pins, index, facing):
    inst = arrangement["instances"][index]
    bbox = inst.getBBox()
    found = []
    for name, pin in pins.items():
        if pin["sig"] != "SIGNAL":
            continue
        box = placed(inst, pin["boxes"][0])
        if (facing == "up" and box[4] == bbox.yMax()) or (facing == "down" and box[2] == bbox.yMin()):
            found.append(name)
    return found


def channels_of(arrangement, pins):
    """Each channel and outer band with the pins that face it."""
    rows = len(arrangement["places"])
    height, units = arrangement["height"], arrangement["units"]
    found = []
    for gap_index in range(rows + 1):
        below = arrangement["places"][gap_index - 1] if gap_index > 0 else []
        above = arrangement["places"][gap_index] if gap_index < rows else []
        if gap_index == 0:
            name, bottom, top = "band south", arrangement["core"][1], arrangement["row_y"][0]
        elif gap_index == rows:
            name, bottom, top = "band north", arrangement["row_y"][-1] + height, arrangement["core"][3]
        else:
            name, bottom, top = f"channel {gap_index}", arrangement["row_y"][gap_index - 1] + height, \
                arrangement["row_y"][gap_index]
        sides = {"below": [pin for index in below for pin in edge_pins(arrangement, pins, index, "up")],
                 "above": [pin for index in above for pin in edge_pins(arrangement, pins, index, "down")]}
        signals = {"below": [(index, pin) for index in below for pin in signal_pins(arrangement, pins, index, "up")],
                   "above": [(index, pin) for index in above for pin in signal_pins(arrangement, pins, index, "down")]}
        edges = "+".join(sorted({pin[2] for pin in sides["below"]}) + sorted({pin[2] for pin in sides["above"]}))
        found.append({"name": name, "bottom": bottom, "top": top, "width": (top - bottom) / units,
                      "sides": sides, "signals": signals, "edges": edges,
                      "slices": {"below": below, "above": above}})
    return found


def check_supply(arrangement, tech, channels):
    units = arrangement["units"]
    spacing = tech.findLayer("TopMetal1").getSpacing()
    lines = [f"{'channel':<12} {'edges':<13} {'pins below':>12} {'pins above':>12} {'first x below':>14} "
             f"{'first x above':>14} {'least other-net x um':>21} {'edge gap um':>12}"]
    worst = None
    kinds = set()
    for channel in channels:
        below, above = channel["sides"]["below"], channel["sides"]["above"]
        kinds.add(channel["edges"])
        least = None
        if below and above:
            for net in NETS:
                others = sorted(pin[0] for pin in above if pin[1] != net)
                for pin in below:
                    if pin[1] != net:
                        continue
                    place = bisect_left(others, pin[0])
                    for other in others[max(0, place - 1):place + 1]:
                        distance = abs(other - pin[0])
                        half = (pin[3][3] - pin[3][1]) / 2
                        if least is None or distance < least[0]:
                            least = (distance, distance - 2 * half, pin[0], other)
        channel["least"] = least
        count = lambda side: "/".join(str(sum(pin[1] == net for pin in side)) for net in NETS)
        first = lambda side: f"{min(pin[0] for pin in side) / units:.2f}" if side else "-"
        lines.append(f"{channel['name']:<12} {channel['edges']:<13} {count(below):>12} {count(above):>12} "
                     f"{first(below):>14} {first(above):>14} "
                     f"{(f'{least[0] / units:.2f}' if least else '-'):>21} {(f'{least[1] / units:.2f}' if least else '-'):>12}")
        if least and (worst is None or least[1] < worst[1]):
            worst = (*least, channel["name"])
    lines.append("pins as VDD/VSS, x of pin centres from the chip origin, edge gap = centre distance less the pin width")
    shared = [kind for kind in kinds if kind in ("north+north", "south+south")]
    text = (f"{sum(len(channel['sides']['below']) + len(channel['sides']['above']) for channel in channels)} "
            f"TopMetal1 pins in {len(channels)} channels and bands, ")
    if worst:
        text += (f"least gap to the other net across a channel {worst[1] / units:.2f} um in {worst[4]} "
                 f"(x {worst[2] / units:.2f} and {worst[3] / units:.2f}), spacing {spacing / units:.2f} um")
    else:
        text += "no channel with pins on both sides"
    text += ", channels of " + (" and ".join(sorted(shared)) + " edges appear" if shared
                                else "one north and one south edge only")
    return worst is None or worst[1] >= spacing, text, lines


def check_outline(settings, arrangement):
    units = arrangement["units"]
    core = arrangement["core"]
    core_w, core_h = (core[2] - core[0]) / units, (core[3] - core[1]) / units
    chip_w, chip_h = core_w + 2 * settings["pad_um"], core_h + 2 * settings["pad_um"]
    field_w, field_h = settings["field_um"]
    upright = chip_w <= field_w and chip_h <= field_h
    turned = chip_h <= field_w and chip_w <= field_h
    how = "as placed" if upright else "turned 90 degrees in the field" if turned else "in neither direction"
    text = (f"core {core_w:.2f} x {core_h:.2f} um, chip with {settings['pad_um']:.0f} um pad ring a side "
            f"{chip_w:.2f} x {chip_h:.2f} um, fits the {field_w / 1000:.0f} x {field_h / 1000:.0f} mm field {how}")
    lines = [f"core           {core_w:.2f} x {core_h:.2f} um",
             f"slices         {settings['per_row']} x {arrangement['width'] / units:.2f} by "
             f"{settings['rows']} x {arrangement['height'] / units:.2f} um",
             f"channels       {settings['rows'] - 1} x {arrangement['channel'] / units:.2f} um",
             f"bands          2 x {arrangement['band'] / units:.2f} um",
             f"fold space     {(core[2] - core[0] - settings['per_row'] * arrangement['width']) / units:.2f} um in all",
             f"chip           {chip_w:.2f} x {chip_h:.2f} um",
             f"field margin   {min(field_w - chip_w, field_h - chip_h) if upright else min(field_w - chip_h, field_h - chip_w):.2f} um"]
    return upright or turned, text, lines


# ----------------------------------------------------------------------------
# Channel estimate
# ----------------------------------------------------------------------------
def via_cuts(tech, stub_width, rail_width):
    """Cuts of the kit's TopVia2 array rule in the crossing of a stub and a rail."""
    rule = tech.findViaGenerateRule("viaTop2Array")
    if rule is None:
        raise CannotRun("input  the technology LEF has no via rule viaTop2Array")
    cut = enclosure = pitch = None
    for index in range(rule.getViaLayerRuleCount()):
        layer = rule.getViaLayerRule(index)
        if layer.hasRect():
            cut = layer.getRect().dx()
            pitch = layer.getSpacing()[0]
        elif layer.hasEnclosure():
            enclosure = max(enclosure or 0, *layer.getEnclosure())
    if None in (cut, enclosure, pitch):
        raise CannotRun("input  via rule viaTop2Array lacks its cut, pitch or enclosure")
    fit = lambda size: max(0, int((size - 2 * enclosure - cut) // pitch) + 1)
    return fit(stub_width) * fit(rail_width)


def estimate(settings, arrangement, tech, pins, channels, currents, totals, limits):
    units = arrangement["units"]
    core = arrangement["core"]
    length = (core[2] - core[0]) / units
    ohms = tech.findLayer("TopMetal2").getResistance()
    rail_spacing = tech.findLayer("TopMetal2").findV55Spacing(100 * units, 100 * units) / units
    budget = settings["drop_pct"] / 100 * settings["supply_v"]
    full_ma = settings["full_load_mw"] / settings["supply_v"]
    scale = {net: full_ma / totals[net]["total"] for net in NETS}
    layers = [tech.findLayer(name) for name in settings["track_layers"].split()]
    if not layers or None in layers:
        raise CannotRun(f"settings  track_layers {settings['track_layers']} are not layers of the technology LEF")
    track_pitch = max(layer.getPitch() for layer in layers) / units

    # The IR step's source box can stop short of the pin's inner end, so a
    # pin takes the row of its net with the same west x that overlaps it
    def current(pin):
        x0, y0, y1 = round(pin[3][1] / units, 3), pin[3][2] / units, pin[3][4] / units
        found = [value for (x, bottom, top), value in currents[pin[1]].items() if x == x0 and bottom < y1 and top > y0]
        if len(found) != 1:
            raise CannotRun(f"input  the current report has {len(found)} {pin[1]} pins at {x0:.3f},{y0:.3f}")
        return found[0]

    lines = [f"TopMetal2 {ohms} ohm/sq, rails {length:.2f} um long fed at both ends, drop I R / 8 within "
             f"{settings['drop_pct']}% of {settings['supply_v']} V ({budget * 1000:.1f} mV), full load "
             f"{settings['full_load_mw']} mW ({full_ma:.2f} mA a net a slice, "
             f"{' '.join(f'{net} x{scale[net]:.4f}' for net in NETS)} on the workload's feeds), "
             f"rail spacing {rail_spacing:.2f} um, rails widened for {settings['slit_share'] * 100:.0f}% of slits",
             f"limits from the current density check: TopMetal1 {limits['TopMetal1']} mA/um, TopMetal2 "
             f"{limits['TopMetal2']} mA/um, TopVia2 {limits['TopVia2']} mA a cut", ""]
    header = (f"{'channel':<12} {'net':<4} {'pins':>5} {'work mA':>8} {'full mA':>8} {'rail um':>8} "
              f"{'end mA/um':>9} {'pin max mA':>10} {'stub use':>8} {'cuts':>9}")
    lines.append(header)
    for channel in channels:
        pins_here = channel["sides"]["below"] + channel["sides"]["above"]
        rails = {}
        for net in NETS:
            mine = [pin for pin in pins_here if pin[1] == net]
            work = sum(current(pin) for pin in mine)
            full = work * scale[net]
            # A TopMetal2 plate wider than 35 um needs slits over 6% of its
            # area (rule Slt.i of the kit's DRC deck), so the rail is made
            # wider by that share.
            width = full / 1000 * ohms * length / (8 * budget) / (1 - settings["slit_share"]) if full else 0.0
            pin_max = max((current(pin) for pin in mine), default=0.0) * scale[net]
            stub = (mine[0][3][3] - mine[0][3][1]) / units if mine else 0.0
            cuts_needed = math.ceil(pin_max / limits["TopVia2"]) if pin_max else 0
            cuts_fit = via_cuts(tech, stub * units, width * units) if mine else 0
            rails[net] = {"pins": len(mine), "work": work, "full": full, "width": width, "pin_max": pin_max,
                          "cuts": (cuts_needed, cuts_fit)}
            end = full / 2 / width if width else 0.0
            stub_use = pin_max / (limits["TopMetal1"] * stub) if stub else 0.0
            lines.append(f"{channel['name']:<12} {net:<4} {len(mine):>5} {work:>8.2f} {full:>8.2f} {width:>8.1f} "
                         f"{end:>9.3f} {pin_max:>10.3f} {stub_use * 100:>7.2f}% {cuts_needed:>3}/{cuts_fit:<5}")
            if width and end > limits["TopMetal2"]:
                raise CannotRun(f"rails  the {net} rail of {channel['name']} carries {end:.2f} mA/um at its ends")

        # Signal tracks along the channel
        names = channel["signals"]["below"] + channel["signals"]["above"]
        worst = len(names)
        bused = len({name for _, name in names if SHARED.match(name)}) + sum(not SHARED.match(name) for _, name in names)
        per_layer = {case: math.ceil(count / len(layers)) for case, count in (("worst", worst), ("bused", bused))}
        track_um = {case: (count + 1) * track_pitch if count else 0.0 for case, count in per_layer.items()}
        rail_um = sum(rail["width"] for rail in rails.values())
        stack = rail_um + 3 * rail_spacing if rail_um else 0.0
        need = max(stack, track_um[settings["track_case"]])
        channel.update(rails=rails, tracks={"worst": worst, "bused": bused}, track_um=track_um, stack=stack, need=need)
    lines.append("")
    lines.append(f"{'channel':<12} {'edges':<13} {'signal pins':>11} {'tracks bused':>12} {'tracks um':>17} "
                 f"{'rail stack um':>13} {'needed um':>9} {'width um':>8}")
    for channel in channels:
        lines.append(f"{channel['name']:<12} {channel['edges']:<13} {channel['tracks']['worst']:>11} "
                     f"{channel['tracks']['bused']:>12} "
                     f"{channel['track_um']['worst']:>8.2f}/{channel['track_um']['bused']:<8.2f} "
                     f"{channel['stack']:>13.2f} {channel['need']:>9.2f} {channel['width']:>8.2f}")
    lines.append(f"tracks on {' '.join(settings['track_layers'].split())} at {track_pitch:.2f} um, worst/bused, "
                 f"one track a pin or a shared net along the channel, plus one pitch; the stack is both rails "
                 f"and three TopMetal2 spacings (to each slice and between the rails)")
    return lines


def check_channels(settings, channels):
    short = [channel for channel in channels if channel["need"] > channel["width"] + 1e-6]
    text = ", ".join(f"{channel['name']} {channel['width']:.2f} of {channel['need']:.2f} um" for channel in channels)
    return not short, f"width against full-load rails and {settings['track_case']} tracks: {text}", []


def write_rails(arrangement, tech, channels):
    """The estimated rails as TopMetal2 stripes in the middle of each channel."""
    block = arrangement["block"]
    units = arrangement["units"]
    layer = tech.findLayer("TopMetal2")
    spacing = layer.findV55Spacing(100 * units, 100 * units)
    core = arrangement["core"]
    wires = {}
    for net in NETS:
        made = odb.dbNet.create(block, net)
        made.setSpecial()
        made.setSigType("POWER" if net == "VDD" else "GROUND")
        wires[net] = odb.dbSWire.create(made, "ROUTED")
    for channel in channels:
        widths = {net: up(round(channel["rails"][net]["width"] * units), 2 * 10) for net in NETS}
        total = sum(widths.values()) + (spacing if all(widths.values()) else 0)
        y = (channel["bottom"] + channel["top"] - total) // 2
        for net in ("VSS", "VDD"):
            if widths[net]:
                odb.dbSBox.create(wires[net], layer, core[0], y, core[2], y + widths[net], "STRIPE")
                y += widths[net] + spacing


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    start = time.time()
    settings = read_settings(sys.argv[1:])
    db = odb.dbDatabase.create()
    odb.read_lef(db, str(readable(settings["tech_lef"])))
    odb.read_lef(db, str(readable(settings["abstract"])))
    tech = db.getTech()
    master = db.findMaster("pea_slice")
    if tech is None or master is None:
        raise CannotRun(f"input  {settings['abstract']} with {settings['tech_lef']} gives no pea_slice")
    pins = master_pins(master)
    for net in NETS:
        if net not in pins:
            raise CannotRun(f"input  the abstract has no {net} pin")
    pairs = link_pairs(pins)
    arrangement = build(settings, db, master, pairs)
    channels = channels_of(arrangement, pins)

    items = [("symmetry", check_symmetry(settings, master)),
             ("abutment", check_abutment(arrangement, pins, pairs)),
             ("folds", check_folds(arrangement, pins, pairs)),
             ("tracks", check_tracks(arrangement, tech, pins)),
             ("supply", check_supply(arrangement, tech, channels)),
             ("outline", check_outline(settings, arrangement))]
    estimate_lines = []
    if settings["currents"]:
        currents, totals = read_currents(settings["currents"])
        limits = read_limits(settings["limits"])
        estimate_lines = estimate(settings, arrangement, tech, pins, channels, currents, totals, limits)
        items.append(("channels", check_channels(settings, channels)))
        write_rails(arrangement, tech, channels)

    run = settings["run"]
    reports = Path(os.environ.get("CHECK_REPORTS", "build/checks"))
    report = Path(settings["report"] or reports / f"{CHECK}_{run}.rpt")
    layout = Path(settings["def"] or reports / f"{CHECK}_{run}.def")
    report.parent.mkdir(parents=True, exist_ok=True)
    layout.parent.mkdir(parents=True, exist_ok=True)
    odb.write_def(arrangement["block"], str(layout))

    units = arrangement["units"]
    lines = [f"run        {run}", f"abstract   {settings['abstract']}", f"tech LEF   {settings['tech_lef']}",
             f"currents   {settings['currents'] or 'none, channel widths not judged'}", f"layout     {layout}", "",
             "Places", f"  {'row':<4} {'orient':<7} {'y um':>10}  slices west to east"]
    for row, line in enumerate(arrangement["places"]):
        lines.append(f"  {row + 1:<4} {settings['orients'][row]:<7} {arrangement['row_y'][row] / units:>10.2f}  "
                     + " ".join(f"{index}@{arrangement['instances'][index].getBBox().xMin() / units:.2f}" for index in line))
    failures = []
    for name, (passed, text, detail) in items:
        verdict = "pass" if passed else "FAIL"
        print(f"{CHECK}: {verdict}  {name}  {text}")
        lines += ["", f"{name}: {verdict}  {text}"] + [f"  {line}" for line in detail]
        if not passed:
            failures.append(name)
    if not settings["currents"]:
        print(f"{CHECK}: note  channels  not judged, no current report given (currents=)")
    else:
        lines += ["", "Channel estimate"] + [f"  {line}" for line in estimate_lines]

    seconds = time.time() - start
    result = "FAIL" if failures else "pass"
    summary = f"{run} {settings['rows']} rows of {settings['per_row']} ({' '.join(settings['orients'])}), " + \
              (f"failed: {', '.join(failures)}" if failures else "every item met") + f", {seconds:.1f} s"
    report.write_text(f"{CHECK}: {result}  {summary}\n\n" + "\n".join(lines) + "\n")
    print(f"{CHECK}: {result}  {summary}, report {report}")
    return 1 if failures else 0


# Status 1 means a missed item, so a script error ends with 2
def guarded():
    try:
        return main()
    except CannotRun as error:
        print(f"{CHECK}: FAIL  {error}")
    except Exception as error:
        print(f"{CHECK}: FAIL  error  {type(error).__name__}: {error}")
    return 2


exit_status = guarded()
sys.stdout.flush()
os._exit(exit_status)
