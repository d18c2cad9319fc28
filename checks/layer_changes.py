# ============================================================================
# layer_changes.py
# Layers of a top cell that differ between two layouts
# ============================================================================
#
# Run with klayout -zz -r checks/layer_changes.py -rd old_arg=OLD.gds
# -rd new_arg=NEW.gds -rd out_arg=REPORT. The top cell's own shapes are
# compared layer by layer, and its instances cell by cell, since the merge
# writes each via as an instance of a via cell. The base-layer check holds
# the cells below the top.

import sys

import klayout.db as db


def top_shapes(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"layer_changes: {path} has {len(tops)} top cells")
    top = tops[0]
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        regions[(info.layer, info.datatype)] = db.Region(shapes)
    return top.name, regions, placed


old_name, old, old_placed = top_shapes(old_arg)   # noqa: F821
new_name, new, new_placed = top_shapes(new_arg)   # noqa: F821
if old_name != new_name:
    sys.exit(f"layer_changes: top cells {old_name} and {new_name} differ")

lines = [f"layer changes of {new_name}",
         f"old  {old_arg}", f"new  {new_arg}", "",   # noqa: F821
         f"{'layer':<10} {'old shapes':>11} {'new shapes':>11} {'changed area (um2)':>19}"]
changed = 0
for key in sorted(set(old) | set(new)):
    before = old.get(key, db.Region())
    after = new.get(key, db.Region())
    difference = before ^ after
    area = difference.area() / 1e6
    if area:
        changed += 1
    lines.append(f"{key[0]:>4}/{key[1]:<5} {before.count():>11} {after.count():>11} {area:>19.3f}")
lines += ["", f"layers changed  {changed}", "",
          f"{'instances of':<40} {'old':>8} {'new':>8}"]
moved = 0
for name in sorted(set(old_placed) | set(new_placed)):
    before = old_placed.get(name, 0)
    after = new_placed.get(name, 0)
    if before != after:
        moved += 1
        lines.append(f"{name:<40} {before:>8} {after:>8}")
lines += ["", f"cells with other instance counts  {moved}"]
open(out_arg, "w").write("\n".join(lines) + "\n")   # noqa: F821
print("\n".join(lines))
