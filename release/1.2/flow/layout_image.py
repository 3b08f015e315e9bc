# Layout picture from the final GDS for the README (run with klayout -zz -rd gds=... -rd png=...)
import os
import re

import pya

WIDTH = 800

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# The macros are empty cells in the GDS, so each is drawn as a box of its LEF size, and the
# empty cell, which KLayout would label, is removed
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
macro_layer = layout.layer(1000, 0)
macros = [instance for instance in top.each_inst() if instance.cell.name.startswith("fake")]
for instance in macros:
    with open(os.path.join(platform, instance.cell.name + ".lef")) as lef:
        width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read()).groups())
    top.shapes(macro_layer).insert(pya.DBox(0, 0, width, height).transformed(instance.dcplx_trans))
for cell in {instance.cell_index for instance in macros}:
    layout.delete_cell(cell)

# M5 holds signal wires too, so only the grid's straps are kept: the wide, long shapes
strap_layer = layout.layer(1001, 0)
for shape in top.shapes(layout.layer(50, 0)).each():
    box = shape.dbbox()
    if min(box.width(), box.height()) >= 0.1 and max(box.width(), box.height()) >= 2.0:
        top.shapes(strap_layer).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.max_hier()

# Standard-cell rows (the cells' boundary layer, fill included), macros, and the power grid's
# M5 straps and M9 supply straps, drawn in that order
shown = [
    ((100, 0), "#d0d0d0", 0),
    ((1000, 0), "#e8893a", 0),
    ((1001, 0), "#3a7d44", 0),
    ((90, 0), "#1f3b73", 0),
]
view.clear_layers()
for (number, datatype), colour, pattern in shown:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@{index + 1}"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = node.fill_color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = top.dbbox()
view.save_image(png, WIDTH, round(WIDTH * box.height() / box.width()))
