# ============================================================================
# gds.py
# GDS of a routed DEF with the cell and macro layouts
# ============================================================================

import os

import pya

lefs = [os.path.abspath(path) for path in lefs_arg.split()]
layouts = [os.path.abspath(path) for path in gds_arg.split()]

# ----------------------------------------------------------------------------
# Cell and macro layouts
# ----------------------------------------------------------------------------
macro_layouts = []
for path in layouts:
    layout = pya.Layout()
    layout.read(path)
    macro_layouts.append(layout)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The LEF files are named with full paths, because a reader that looks for
# them beside the DEF drops the signal vias with no more than a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = os.path.abspath(map_arg)
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 2

top = pya.Layout()
top.read(os.path.abspath(def_arg), options)
top.top_cell().name = name_arg

missing = [cell.name for cell in top.each_cell() if cell.is_ghost_cell()]
if missing:
    raise RuntimeError("gds: no layout for " + " ".join(sorted(missing)[:10]))

# Without the write date in its header, a rebuild gives the same checksum
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
top.write(os.path.abspath(out_arg), save)
print("gds: wrote %s, top %s, %d cells" % (out_arg, name_arg, top.cells()))
