# ======================================================================
# picture.py
# Layout picture of a GDS or DEF, drawn by KLayout
# ======================================================================

# klayout -zz -rd layout=FILE -rd props=LYP -rd out=PNG [-rd tech=LYT] -r flow/common/picture.py
# A DEF needs the technology (tech) that finds its LEF files.

import re

import pya

view = pya.LayoutView()
options = pya.LoadLayoutOptions()
if layout.endswith(".def"):
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
view.load_layout(layout, options, True)
view.load_layer_props(props)

# Signal metals only (M2 to M7), since the cells' base layers and the
# M8 and M9 mesh hide the wiring
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    words = node.name.split()
    node.visible = len(words) == 5 and re.fullmatch(r"M[2-7]", words[3]) is not None and words[4] == "drawing"
    layers.next()

view.max_hier()
view.zoom_fit()

# About 1,000 pixels across the longer side
box = view.active_cellview().cell.dbbox()
scale = 1000.0 / max(box.width(), box.height())
view.save_image(out, int(box.width() * scale) + 20, int(box.height() * scale) + 20)
