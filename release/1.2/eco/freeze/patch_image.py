# Picture of the freeze patch on the release 1.3 layout, for the run records: the standard-cell
# rows and macros of the final GDS, the patch's wires (the touched nets' routes in the ECO DEF,
# drawn 0.5 um wide so that they show) and the spare cells that it uses (mapping.csv).
# Run with: klayout -zz -rd gds=GDS -rd def_file=DEF -rd nets=touched_nets.txt
#   -rd mapping=mapping.csv -rd png=PNG -r eco/freeze/patch_image.py
import csv
import os
import re

import pya

WIDTH = 800
WIRE_UM = 0.5
SPARE_UM = 1.6

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# Macros as boxes of their LEF size, as in flow/layout_image.py
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
macro_layer = layout.layer(1000, 0)
macros = [instance for instance in top.each_inst() if instance.cell.name.startswith("fake")]
for instance in macros:
    with open(os.path.join(platform, instance.cell.name + ".lef")) as lef:
        width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read()).groups())
    top.shapes(macro_layer).insert(pya.DBox(0, 0, width, height).transformed(instance.dcplx_trans))
for cell in {instance.cell_index for instance in macros}:
    layout.delete_cell(cell)

with open(nets) as stream:
    touched = {line.strip().replace("\\", "") for line in stream if line.strip()}
with open(mapping) as stream:
    used = {row["instance"].replace("\\", "") for row in csv.DictReader(stream) if row["instance"].startswith("spare_")}

wire_layer = layout.layer(1002, 0)
spare_layer = layout.layer(1003, 0)
units = None
current = None
section = None
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
wires = spares = 0
with open(def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("NETS "):
            section = "nets"
        elif line.startswith("END "):
            section = None
        if section == "components":
            placed = re.match(r"\s*- (\S+) \S+ .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if placed and placed.group(1).replace("\\", "") in used:
                x, y = int(placed.group(2)) / units, int(placed.group(3)) / units
                top.shapes(spare_layer).insert(pya.DBox(x, y, x + SPARE_UM, y + SPARE_UM))
                spares += 1
        elif section == "nets":
            start = re.match(r"\s*- (\S+)", line)
            if start:
                current = start.group(1).replace("\\", "")
            if current not in touched:
                continue
            routed = re.search(r"(?:ROUTED|NEW)\s+M\d\s+(.*)", line)
            if not routed:
                continue
            x = y = None
            corners = []
            for px, py in point.findall(routed.group(1)):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                corners.append((x / units, y / units))
            for (x0, y0), (x1, y1) in zip(corners, corners[1:]):
                half = WIRE_UM / 2
                top.shapes(wire_layer).insert(pya.DBox(min(x0, x1) - half, min(y0, y1) - half,
                                                       max(x0, x1) + half, max(y0, y1) + half))
                wires += 1
if units is None or wires == 0 or spares != len(used):
    raise RuntimeError(f"patch_image: {wires} wire segments and {spares} of {len(used)} spares found in {def_file}")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.max_hier()

# Rows in grey, macros in orange, the patch's wires in red and its spares in blue
shown = [
    ((100, 0), "#e0e0e0"),
    ((1000, 0), "#e8893a"),
    ((1002, 0), "#d62728"),
    ((1003, 0), "#1f3b73"),
]
view.clear_layers()
for (number, datatype), colour in shown:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@{index + 1}"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = node.fill_color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = top.dbbox()
view.save_image(png, WIDTH, round(WIDTH * box.height() / box.width()))
print(f"patch_image: {wires} wire segments, {spares} spares, written to {png}")
