# ============================================================================
# arrangement_picture.py
# Sketch of the eight-slice arrangement
# ============================================================================
#
# Run with klayout -zz -r flow/arrangement_picture.py -rd def_arg=DEF
# -rd lef_arg=SLICE.lef -rd out_arg=PNG [-rd width_arg=PIXELS]. The DEF is
# the one that the arrangement check writes.

import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_view import save_picture  # noqa: E402

CHIP = (1, 0)
CORE = (2, 0)
SLICE = (3, 0)
CHANNEL = (4, 0)
VDD = (5, 0)
VSS = (6, 0)
FOLD = (7, 0)
MARK = (8, 0)
LABEL = (9, 0)
STYLES = {
    CHIP:    (0xffffff, 0x000000, 1, 2),
    CORE:    (0xffffff, 0x808080, 1, 1),
    CHANNEL: (0xf4f0d8, 0xc8b860, 0, 1),
    VSS:     (0x7fb07f, 0x407040, 0, 1),
    VDD:     (0xd88f8f, 0xa04040, 0, 1),
    SLICE:   (0xc8d8f0, 0x3050a0, 0, 2),
    FOLD:    (0xe07000, 0xe07000, 0, 1),
    MARK:    (0x3050a0, 0x3050a0, 0, 1),
    LABEL:   (0x202020, 0x202020, 0, 1),
}
TEXT = db.TextGenerator.default_generator()


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    slices = {}
    for name, x, y, orient in re.findall(r"- u_slice(\d+) pea_slice \+ \w+ \( (-?\d+) (-?\d+) \) (\w+) ;", text):
        slices[int(name)] = (int(x), int(y), orient)
    if not slices:
        raise SystemExit(f"arrangement_picture: {path} places no pea_slice")
    rails = []
    special = re.search(r"SPECIALNETS \d+ ;(.*?)END SPECIALNETS", text, re.S)
    for block in re.split(r"\n\s*- ", special.group(1) if special else ""):
        net = block.split()[0] if block.split() else ""
        for width, x0, y0, x1 in re.findall(
                r"(?:ROUTED|NEW) TopMetal2 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (?:-?\d+|\*) \)", block):
            rails.append((net, int(width), int(x0), int(y0), int(x1)))
    core = re.search(r"- core \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not core:
        raise SystemExit(f"arrangement_picture: {path} has no core region")
    return units, die, [int(value) for value in core.groups()], slices, rails


def slice_size(path, units):
    match = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", open(path).read(), re.M)
    if not match:
        raise SystemExit(f"arrangement_picture: {path} gives no SIZE")
    return round(float(match.group(1)) * units), round(float(match.group(2)) * units)


def label(cell, layer, text, x, y, height, align="centre"):
    region = TEXT.text(text, 0.001, height / 800.0)
    box = region.bbox()
    dx = x - {"left": 0, "centre": box.width() // 2, "right": box.width()}[align]
    cell.shapes(layer).insert(region.moved(dx, y - box.height() // 2))


def placement(orient, x, y, width, height):
    """Transform from the slice's own frame to the chip, as DEF reads the orientation."""
    return {"N":  db.ICplxTrans(1.0, 0, False, x, y),
            "FN": db.ICplxTrans(1.0, 180, True, x + width, y),
            "FS": db.ICplxTrans(1.0, 0, True, x, y + height),
            "S":  db.ICplxTrans(1.0, 180, False, x + width, y + height)}[orient]


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
units, die, core, slices, rails = read_def(def_arg)    # noqa: F821
width, height = slice_size(lef_arg, units)              # noqa: F821
pixels = int(globals().get("width_arg", 1600))

picture = db.Layout()
picture.dbu = 1.0 / units
cell = picture.create_cell("pea_chip_arrangement")
layers = {key: picture.layer(*key) for key in STYLES}

# Rows and core from the slice places
rows = sorted({y for _, y, _ in slices.values()})
columns = sorted({x for x, _, _ in slices.values()})
place = {index: (rows.index(y), columns.index(x)) for index, (x, y, _) in slices.items()}
west, east = columns[0], columns[-1] + width
cell.shapes(layers[CHIP]).insert(db.Box(*die))
cell.shapes(layers[CORE]).insert(db.Box(*core))
text_height = height // 7

# Channels between rows and bands at the core's south and north edges
gaps = [("band south", core[1], rows[0])] + \
       [(f"channel {row + 1}", rows[row] + height, rows[row + 1]) for row in range(len(rows) - 1)] + \
       [("band north", rows[-1] + height, core[3])]
for name, bottom, top in gaps:
    if top <= bottom:
        continue
    cell.shapes(layers[CHANNEL]).insert(db.Box(core[0], bottom, core[2], top))
    label(cell, layers[LABEL], f"{name}, {(top - bottom) / units:.2f} um", (west + east) // 2,
          (bottom + top) // 2, min(text_height, (top - bottom) * 2 // 3))

# Rails of the channel estimate
for net, wire, x0, y0, x1 in rails:
    key = VDD if net == "VDD" else VSS
    cell.shapes(layers[key]).insert(db.Box(x0, y0 - wire // 2, x1, y0 + wire // 2))

# Slices with name, orientation and an arrow from their own west to east
for index, (x, y, orient) in sorted(slices.items()):
    cell.shapes(layers[SLICE]).insert(db.Box(x, y, x + width, y + height))
    local = placement(orient, x, y, width, height)
    flag = height // 3
    mark = db.Polygon([db.Point(0, height), db.Point(flag, height), db.Point(0, height - flag)])
    arrow = db.Polygon([db.Point(width // 5, height // 2 - height // 40), db.Point(width * 4 // 5 - height // 8, height // 2 - height // 40),
                        db.Point(width * 4 // 5 - height // 8, height // 2 - height // 12), db.Point(width * 4 // 5, height // 2),
                        db.Point(width * 4 // 5 - height // 8, height // 2 + height // 12),
                        db.Point(width * 4 // 5 - height // 8, height // 2 + height // 40),
                        db.Point(width // 5, height // 2 + height // 40)])
    cell.shapes(layers[MARK]).insert(mark.transformed(local))
    cell.shapes(layers[MARK]).insert(arrow.transformed(local))
    label(cell, layers[LABEL], f"slice {index}  {orient}", x + width // 2, y + height * 3 // 4, text_height)

# Folds from the end of one row to the start of the next
for index in range(len(slices) - 1):
    (row, column), (next_row, next_column) = place[index], place[index + 1]
    if row == next_row:
        continue
    side_east = column == next_column == len(columns) - 1
    edge = east if side_east else west
    # The fold space is a few pixels wide, so the fold is drawn at least
    # an eightieth of the chip outside the row
    least = (die[2] - die[0]) // 80
    reach = max(core[2] - east, least) if side_east else -max(west - core[0], least)
    low = slices[index][1] + height // 2
    high = slices[index + 1][1] + height // 2
    path = db.Path([db.Point(edge, low), db.Point(edge + reach, low), db.Point(edge + reach, high), db.Point(edge, high)],
                   max(height // 25, 1))
    cell.shapes(layers[FOLD]).insert(path)
    channel = rows[min(row, next_row)] + height + (rows[max(row, next_row)] - rows[min(row, next_row)] - height) // 2
    label(cell, layers[LABEL], f"fold {index}-{index + 1}", edge - (1 if side_east else -1) * text_height // 2,
          channel, text_height * 2 // 3, "right" if side_east else "left")

# Row names at the west end of each row
for row, y in enumerate(rows):
    label(cell, layers[LABEL], f"row {row + 1}", west + width // 10, y + height // 4, text_height)

label(cell, layers[LABEL], "triangle: own north-west corner    arrow: own west to east    "
      "red, green: VDD, VSS rails    orange: fold", (die[0] + die[2]) // 2, (die[1] + core[1]) // 2, text_height * 2 // 3)

window = db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units).enlarged(
    (die[2] - die[0]) / units * 0.01, (die[2] - die[0]) / units * 0.01)
save_picture(picture, STYLES, window, pixels, out_arg)  # noqa: F821
print(f"arrangement_picture: {out_arg}, {len(slices)} slices in {len(rows)} rows")  # noqa: F821
