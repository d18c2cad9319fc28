# ============================================================================
# base_layers.py
# Layers under Metal1 of two layouts compared
# ============================================================================

import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import pya

CHECK = "base_layers"
LISTED = 50

# ----------------------------------------------------------------------------
# Layers under Metal1
# ----------------------------------------------------------------------------
# Names of the kit's layer table. Every datatype of each name's GDS layer
# number is compared, the ones that the table does not name included.
BASE_GROUPS = [
    # Wells and buried layers form the bulk under every device
    ("wells", ["NWell", "PWell", "nBuLay", "nBuLayCut", "isoNWell"]),
    # Active area, gate oxide and poly draw the transistors and poly resistors
    ("devices", ["Activ", "ThickGateOx", "GatPoly", "PolyRes"]),
    # Implants and their blocks set the doping of every device and tap
    ("implants", ["pSD", "nSD", "EXTBlock", "NLDB", "PLDB", "NLDD", "PLDD",
                  "NExt", "PExt", "NExtHV", "PExtHV", "INLDPWL", "RedBuLay"]),
    # The salicide block and the contacts are the last masks under Metal1
    ("contacts", ["SalBlock", "Cont"]),
    # The bipolar module is made before the first metal too
    ("bipolar", ["BiWind", "BasPoly", "EmWind", "EmPoly", "DeepCo", "EmWind3",
                 "EmWiHV3", "EmWiHV", "ColOpen", "ColWind"]),
    # The recognition and region markers are no masks, but the design rule
    # and LVS decks read them with the layers above to pick device types and
    # rule sets, so a change in them is a change of the base.
    ("markers", ["Substrate", "Recog", "DigiBnd", "DigiSub", "SRAM"]),
]


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings and inputs
# ----------------------------------------------------------------------------
def setting(name, default=None):
    value = globals().get(name + "_arg", default)
    if value is None or value == "":
        raise CannotRun(f"settings  {name}_arg is not given")
    return value


def readable(path):
    if not Path(path).is_file():
        raise CannotRun(f"input  {path} cannot be read")
    return path


def read_layer_table(path):
    """Kit layer table: GDS layer number of each name, and a name for each layer/datatype."""
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CannotRun(f"input  {path} is no layer table ({error})")
    numbers = defaultdict(set)
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if not name or not match:
            raise CannotRun(f"input  {path}: entry '{name}' '{source}' is not name and layer/datatype")
        layer, datatype = int(match.group(1)), int(match.group(2))
        numbers[name.split(".")[0]].add(layer)
        names[(layer, datatype)] = name
    if not names:
        raise CannotRun(f"input  {path} names no layer")
    return numbers, names


def base_numbers(numbers):
    missing = [name for _, group in BASE_GROUPS for name in group if name not in numbers]
    if missing:
        raise CannotRun("layers  the layer table lacks " + " ".join(missing))
    chosen = {}
    for _, group in BASE_GROUPS:
        for name in group:
            for layer in numbers[name]:
                chosen[layer] = name

    # A GDS number that the table also gives to another name would mix a
    # metal into the base
    for name, layers in numbers.items():
        shared = [layer for layer in layers if layer in chosen and chosen[layer] != name]
        if shared:
            raise CannotRun(f"layers  {name} shares GDS layer {shared[0]} with {chosen[shared[0]]}")
    return chosen


def read_layout(path, top_name):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"input  {path} cannot be read ({str(error).splitlines()[0]})")
    if not layout.has_cell(top_name):
        raise CannotRun(f"input  {path} has no cell {top_name}")
    top = layout.cell(top_name)
    under = set(top.called_cells()) | {top.cell_index()}
    ghosts = [layout.cell(index).name for index in under if layout.cell(index).is_ghost_cell()]
    if ghosts:
        raise CannotRun(f"input  {path} has no layout for " + " ".join(sorted(ghosts)[:5]))
    return layout, top, under


# ----------------------------------------------------------------------------
# One side of the comparison
# ----------------------------------------------------------------------------
class Side:
    def __init__(self, path, top_name, chosen):
        self.layout, self.top, self.under = read_layout(path, top_name)
        self.dbu = self.layout.dbu
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer in chosen:
                self.layers[(info.layer, info.datatype)] = index
        self.cells = {self.layout.cell(index).name: index for index in self.under}
        self.placed = {self.top.cell_index(): (1, pya.DCplxTrans())}
        self.carried = self.carried_layers()

    def carried_layers(self):
        """Base layers in each cell under the top, its own and those below it."""
        carried = {}
        for index in self.layout.each_cell_bottom_up():
            if index not in self.under:
                continue
            cell = self.layout.cell(index)
            keys = {key for key, layer in self.layers.items() if not cell.shapes(layer).is_empty()}
            for child in cell.each_child_cell():
                keys |= carried.get(child, set())
            carried[index] = keys
        return carried

    def carried_by(self, name):
        index = self.cells.get(name)
        return self.carried[index] if index is not None else set()

    def shapes(self, name, key):
        layer = self.layers.get(key)
        if layer is None:
            return None
        shapes = self.layout.cell(self.cells[name]).shapes(layer)
        return None if shapes.is_empty() else shapes

    def placement(self, index):
        """Times the cell is placed under the top, and its first placement there."""
        if index in self.placed:
            return self.placed[index]
        count = 0
        first = None
        for parent in self.layout.cell(index).each_parent_inst():
            parent_index = parent.parent_cell_index()
            if parent_index not in self.under:
                continue
            parent_count, parent_trans = self.placement(parent_index)
            instance = parent.child_inst()
            count += parent_count * instance.size()

            # The lowest placement at each level, so that both files name the same one
            if parent_count:
                trans = parent_trans * instance.dcplx_trans
                if first is None or (trans.disp.x, trans.disp.y) < (first.disp.x, first.disp.y):
                    first = trans
        self.placed[index] = (count, first)
        return self.placed[index]

    def place(self, name, x, y):
        count, trans = self.placement(self.cells[name])
        point = pya.DPoint(x, y)
        if count == 1:
            point = trans * point
            return f"{point.x:.3f}, {point.y:.3f} in {self.top.name}"
        text = f"{x:.3f}, {y:.3f} in {name}"
        if trans is not None:
            first = trans * point
            text += f", {times(count)}, first at {first.x:.3f}, {first.y:.3f}"
        return text

    def child_placements(self, name, keep):
        placements = Counter()
        cell = self.layout.cell(self.cells[name])
        for instance in cell.each_inst():
            child = self.layout.cell(instance.cell_index).name
            if child not in keep:
                continue
            trans = instance.cplx_trans
            array = None
            if instance.is_regular_array():
                array = (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
            placements[(child, trans.angle, trans.is_mirror(), trans.mag,
                        trans.disp.x, trans.disp.y, array)] += 1
        return placements


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
class Differences:
    def __init__(self):
        self.rows = []
        self.kinds = Counter()

    def add(self, kind, layer, cell, place):
        self.rows.append((kind, layer, cell, place))
        self.kinds[kind] += 1


def base_name(names, key):
    """Layer name of the table, or the name of its GDS number for a datatype that it does not list."""
    if key in names:
        return names[key]
    return next((text.split(".")[0] for (layer, _), text in names.items() if layer == key[0]), "unnamed")


def layer_name(names, key):
    return f"{base_name(names, key)}({key[0]}/{key[1]})"


def times(count):
    return "placed once" if count == 1 else f"placed {count} times"


def layer_list(names, keys):
    return ",".join(sorted({base_name(names, key).split(".")[0] for key in keys}))


def compare_shapes(reference, new, name, keys, names, found):
    for key in keys:
        old_shapes = reference.shapes(name, key)
        new_shapes = new.shapes(name, key)
        if old_shapes is None and new_shapes is None:
            continue
        old_region = pya.Region(old_shapes) if old_shapes is not None else pya.Region()
        new_region = pya.Region(new_shapes) if new_shapes is not None else pya.Region()
        if not (old_region ^ new_region).is_empty():
            for word, side, region in (("removed", reference, old_region - new_region),
                                       ("added", new, new_region - old_region)):
                for polygon in region.each_merged():
                    centre = polygon.bbox().center()
                    place = side.place(name, centre.x * side.dbu, centre.y * side.dbu)
                    found.add("shapes " + word, layer_name(names, key), name, place)

        # Texts count as shapes of their layer, by string and position
        old_texts = texts(old_shapes)
        new_texts = texts(new_shapes)
        if old_texts != new_texts:
            for word, side, changed in (("removed", reference, old_texts - new_texts),
                                        ("added", new, new_texts - old_texts)):
                for string, x, y in changed.elements():
                    place = side.place(name, x * side.dbu, y * side.dbu)
                    found.add("text " + word, layer_name(names, key), name, f"'{string}' {place}")


def texts(shapes):
    found = Counter()
    if shapes is not None:
        for shape in shapes.each(pya.Shapes.STexts):
            text = shape.text
            found[(text.string, text.trans.disp.x, text.trans.disp.y)] += 1
    return found


def compare(reference, new, names):
    found = Differences()
    keys = sorted(set(reference.layers) | set(new.layers))
    common = sorted(set(reference.cells) & set(new.cells))

    # Cells of one side only
    for side, other, word in ((reference, new, "only in reference"), (new, reference, "only in new")):
        for name in sorted(set(side.cells) - set(other.cells)):
            carried = side.carried_by(name)
            if not carried:
                continue
            count, trans = side.placement(side.cells[name])
            origin = trans * pya.DPoint(0, 0)
            found.add("cell " + word, layer_list(names, carried), name,
                      f"{origin.x:.3f}, {origin.y:.3f} in {side.top.name}, {times(count)}")

    # Own shapes of the cells of both sides
    for name in common:
        compare_shapes(reference, new, name, keys, names, found)

    # Placements of the children that hold base layers
    keep = {name for name in set(reference.cells) | set(new.cells)
            if reference.carried_by(name) or new.carried_by(name)}
    for name in common:
        old_placements = reference.child_placements(name, keep)
        new_placements = new.child_placements(name, keep)
        if old_placements == new_placements:
            continue
        for word, side, placements in (("removed", reference, old_placements - new_placements),
                                       ("added", new, new_placements - old_placements)):
            for key, count in sorted(placements.items(), key=lambda item: item[0][:1] + item[0][4:6]):
                child, _, _, _, x, y, array = key
                carried = reference.carried_by(child) | new.carried_by(child)
                place = side.place(name, x * side.dbu, y * side.dbu)
                detail = f"{child} at {place}" + (f" (array {array[4]} x {array[5]})" if array else "")
                for _ in range(count):
                    found.add("placement " + word, layer_list(names, carried), name, detail)
    return found, keys, common


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def left_out(sides, chosen, names):
    keys = set()
    for side in sides:
        for index in side.layout.layer_indexes():
            info = side.layout.get_info(index)
            if info.layer not in chosen:
                keys.add((info.layer, info.datatype))
    return " ".join(layer_name(names, key) for key in sorted(keys))


def main():
    start = time.time()
    reference_path = readable(setting("ref"))
    new_path = readable(setting("new"))
    top_name = setting("top")
    table_path = readable(setting("map"))
    report_path = Path(setting("report"))
    listed = int(setting("list", str(LISTED)))

    numbers, names = read_layer_table(table_path)
    chosen = base_numbers(numbers)
    reference = Side(reference_path, top_name, chosen)
    new = Side(new_path, top_name, chosen)
    if abs(reference.dbu - new.dbu) > 1e-12:
        raise CannotRun(f"input  database units differ, {reference.dbu} and {new.dbu} um")

    # A reference without base shapes under its top would pass on anything
    if not reference.carried[reference.top.cell_index()]:
        raise CannotRun(f"input  {reference_path} has no shape on a base layer under {top_name}")

    found, keys, common = compare(reference, new, names)
    seconds = time.time() - start

    summary = (f"{top_name}, {len(common)} cells in both, {len(keys)} base layers in the files, "
               f"{len(found.rows)} difference{'' if len(found.rows) == 1 else 's'}, {seconds:.1f} s")
    lines = [
        f"reference  {reference_path}",
        f"new        {new_path}",
        f"top        {top_name}",
        f"map        {table_path}",
        "compared   " + " ".join(layer_name(names, key) for key in keys),
        "left out   " + left_out((reference, new), chosen, names),
        "",
    ]
    for kind, count in sorted(found.kinds.items()):
        lines.append(f"{kind:<22} {count}")
    lines.append("")
    rows = [f"{kind:<22} {layer:<30} {cell:<32} {place}" for kind, layer, cell, place in found.rows]

    report_path.parent.mkdir(parents=True, exist_ok=True)
    result = "pass" if not found.rows else "FAIL"
    with open(report_path, "w") as out:
        out.write(f"{CHECK}: {result}  {summary}\n\n")
        out.write("\n".join(lines + rows) + "\n")

    for line in lines[4:6]:
        print(f"{CHECK}: {line}")
    for row in rows[:listed]:
        print(f"{CHECK}: {row}")
    if len(rows) > listed:
        print(f"{CHECK}: ... {len(rows) - listed} more in the report")
    print(f"{CHECK}: {result}  {summary}, report {report_path}")
    return 0 if not found.rows else 1


# A script error must not end with status 1, which means a difference
try:
    status = main()
except CannotRun as error:
    print(f"{CHECK}: FAIL  {error}")
    status = 2
except Exception as error:
    print(f"{CHECK}: FAIL  error  {type(error).__name__}: {error}")
    status = 2
sys.exit(status)
