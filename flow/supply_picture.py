# ============================================================================
# supply_picture.py
# Supply pins at one corner of the slice
# ============================================================================
#
# Run with klayout -zz -r flow/supply_picture.py -rd old_arg=OLD.gds
# -rd new_arg=NEW.gds -rd out_arg=PNG [-rd width_arg=PIXELS]
# [-rd window_arg="X0 Y0 X1 Y1"]. The window is in um and defaults to the
# north-west corner. TopMetal1 that the change added is drawn apart from the
# straps that were there, with the pin shapes and the TopMetal2 straps.

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_view import read, save_picture, top_region  # noqa: E402

TOP1 = 126
TOP2 = 134
PIN = 2
BOUNDARY = (189, 4)
ADDED = 200
PINS = 250
STYLES = {
    (TOP2, 0): (0x9fd89f, 0x40a040, 0, 1),
    (TOP1, 0): (0x8fa8e8, 0x3050c0, 0, 1),
    (ADDED, 0): (0xe03030, 0xa00000, 0, 1),
    (PINS, 0): (0x202020, 0x000000, 5, 2),
    BOUNDARY: (0xffffff, 0x000000, 1, 2),
}


old_layout, old_top = read(old_arg)   # noqa: F821
new_layout, new_top = read(new_arg)   # noqa: F821
width = int(globals().get("width_arg", 1200))

die = new_top.dbbox()
window_text = globals().get("window_arg", "")
if window_text:
    x0, y0, x1, y1 = (float(value) for value in window_text.split())
else:
    x0, y0, x1, y1 = die.left - 5, die.top - 60, die.left + 160, die.top + 8
scale = new_layout.dbu
window = db.Box(int(x0 / scale), int(y0 / scale), int(x1 / scale), int(y1 / scale))

old_top1 = top_region(old_layout, old_top, TOP1, 0)
new_top1 = top_region(new_layout, new_top, TOP1, 0)
regions = {
    (TOP2, 0): top_region(new_layout, new_top, TOP2, 0),
    (TOP1, 0): old_top1 & new_top1,
    (ADDED, 0): new_top1 - old_top1,
    (PINS, 0): top_region(new_layout, new_top, TOP1, PIN),
}

picture = db.Layout()
picture.dbu = new_layout.dbu
cell = picture.create_cell(new_top.name)
cell.shapes(picture.layer(*BOUNDARY)).insert(db.Box(int(die.left / scale), int(die.bottom / scale),
                                                  int(die.right / scale), int(die.top / scale)))
for key, region in regions.items():
    cell.shapes(picture.layer(*key)).insert(region & db.Region(window))

save_picture(picture, STYLES, db.DBox(x0, y0, x1, y1), width, out_arg)   # noqa: F821
print(f"supply_picture: {out_arg}, window {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um")
