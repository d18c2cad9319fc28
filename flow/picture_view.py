# ============================================================================
# picture_view.py
# PNG of a small picture layout
# ============================================================================

import os
import tempfile

import klayout.db as db
import klayout.lay as lay


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cells()[0]


def top_region(layout, top, layer, datatype=0):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.shapes(index))


def save_picture(picture, styles, window, width, out):
    """Draw each (layer, datatype) of picture in its style, a tuple of fill
    colour, frame colour, dither pattern and line width, zoomed to window
    (a DBox in um), later layers over earlier ones."""
    scratch = os.path.join(tempfile.mkdtemp(), "picture.gds")
    picture.write(scratch)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(scratch, True)
    view.add_missing_layers()
    view.max_hier()
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        key = (props.source_layer, props.source_datatype)
        if key in styles:
            props.fill_color, props.frame_color, props.dither_pattern, props.width = styles[key]
        view.set_layer_properties(node, props)
        node.next()
    view.zoom_box(window)
    height = max(200, int(width * window.height() / window.width()))
    view.save_image(out, width, height)
