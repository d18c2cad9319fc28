# ============================================================================
# change_picture.py
# Picture of the metal that a change added or removed
# ============================================================================
#
# Run with klayout -zz -r flow/change_picture.py -rd old_arg=OLD.gds
# -rd new_arg=NEW.gds -rd out_arg=PNG [-rd width_arg=PIXELS]. Wires that
# differ between the two top cells are drawn over the outlines of the cells
# below them, around the changed area.

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_view import read, save_picture, top_region  # noqa: E402

METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5"}
COLOURS = {8: 0x4060ff, 10: 0xe03030, 30: 0x20a020, 50: 0xe08000, 67: 0x9030c0}
BOUNDARY = (189, 4)
MARGIN_UM = 20.0


old_layout, old_top = read(old_arg)   # noqa: F821
new_layout, new_top = read(new_arg)   # noqa: F821
width = int(globals().get("width_arg", 1600))

changed = {number: top_region(old_layout, old_top, number) ^ top_region(new_layout, new_top, number)
           for number in METALS}
box = db.Box()
for region in changed.values():
    box += region.bbox()
if box.empty():
    raise SystemExit("change_picture: the layouts have no metal that differs")
margin = int(MARGIN_UM * 1000)
window = box.enlarged(margin, margin)

# Cell outlines inside the window, from the new layout's flat boundary layer
boundary = new_layout.find_layer(*BOUNDARY)
outlines = db.Region(new_top.begin_shapes_rec_touching(boundary, window)) & db.Region(window)

picture = db.Layout()
picture.dbu = new_layout.dbu
cell = picture.create_cell(new_top.name)
cell.shapes(picture.layer(*BOUNDARY)).insert(outlines)
for number, region in changed.items():
    cell.shapes(picture.layer(number, 0)).insert(region)

styles = {(BOUNDARY[0], BOUNDARY[1]): (0xdddddd, 0xbbbbbb, 1, 1)}
styles.update({(number, 0): (colour, colour, 0, 1) for number, colour in COLOURS.items()})
scale = picture.dbu
save_picture(picture, styles, db.DBox(window.left * scale, window.bottom * scale,
                                      window.right * scale, window.top * scale), width, out_arg)   # noqa: F821
print(f"change_picture: {out_arg}, window {window.left * scale:.1f} {window.bottom * scale:.1f} "
      f"{window.right * scale:.1f} {window.top * scale:.1f} um")
