# Placement picture from a DEF, named cells coloured by their top-level instance (run with klayout -zz)
import glob
import os
import re

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
sizes = {}
for lef in glob.glob(platform + "asap7sc7p5t_28_*_1x_220121a.lef") + glob.glob(platform + "fake*.lef"):
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
groups = {}
for entry in components.split(";")[1:]:
    found = re.search(r"-\s+(\S+)\s+(\S+).*?(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
    if not found or found.group(2) not in sizes:
        continue
    name, master, _, x, y, orient = found.groups()
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("fake"):
        group = "macros"
    elif master.startswith("TAPCELL"):
        group = "taps"
    else:
        # The block's logic sits under the wrapper's u_core, so the module below it names the group
        path = name.lstrip("\\").split(".")
        if path[0] == "u_core":
            path = path[1:]
        group = path[0] if len(path) > 1 else "unnamed"
    x = float(x) / units
    y = float(y) / units
    groups.setdefault(group, []).append(pya.DBox(x, y, x + width, y + height))

# The largest groups get their own colour, the rest share grey
palette = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6", "#bfef45",
           "#469990", "#9a6324", "#800000", "#808000"]
# Flattening leaves most gates without a hierarchical name, so only flops and named cells show
# their module, and the rest are drawn light
logic = sorted((group for group in groups if group not in ("macros", "taps", "unnamed")), key=lambda group: -len(groups[group]))
colours = {"macros": "#202020", "taps": "#c0c0c0", "unnamed": "#e4e4e4"}
for index, group in enumerate(logic):
    colours[group] = palette[index] if index < len(palette) else "#a0a0a0"

outline = layout.layer(1000, 0)
top.shapes(outline).insert(pya.DBox(die[0], die[1], die[2], die[3]))
order = [group for group in ["unnamed", "taps"] + logic + ["macros"] if group in groups]
for number, group in enumerate(order):
    layer = layout.layer(number + 1, 0)
    for box in groups[group]:
        top.shapes(layer).insert(box)
layout_file = png + ".oas"
layout.write(layout_file)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(layout_file, False)
view.clear_layers()
for number, group in enumerate(order):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (number + 1)
    properties.fill_color = int(colours[group][1:], 16)
    properties.frame_color = int(colours[group][1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
frame = pya.LayerPropertiesNode()
frame.source = "1000/0"
frame.frame_color = 0x000000
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, int(900 * (die[3] - die[1]) / (die[2] - die[0])))
os.remove(layout_file)
print("legend: " + ", ".join("%s %s" % (group, colours[group]) for group in ["macros"] + logic[:len(palette)]))
