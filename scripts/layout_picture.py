"""Placement picture of a DEF, cells coloured by unit:
klayout -zz -r scripts/layout_picture.py -rd def_file=... -rd png_file=..."""
import glob
import os
import re
import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
for lef in glob.glob(os.path.join(lef_dir, "*.lef")):
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# units, by instance name prefix, in drawing order
units = [("u_fe_core", 0x3070e0), ("u_edge_fifo", 0xe0a020), ("u_proc_core", 0x30a040),
         ("u_host", 0xc03030), ("u_", 0x808080), ("", 0xb0b0b0)]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = [layout.layer(number, 0) for number in range(len(units))]
macro_layer = layout.layer(len(units), 0)
outline_layer = layout.layer(len(units) + 1, 0)

text = open(def_file).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
top.shapes(outline_layer).insert(pya.DBox(*die))
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", re.S)
for match in pattern.finditer(components):
    name, master, x, y, orient = match.groups()
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(float(x) / scale, float(y) / scale, float(x) / scale + width, float(y) / scale + height)
    if master.startswith("fakeregfile"):
        top.shapes(macro_layer).insert(box)
        continue
    name = name.replace("\\", "")
    for number, (prefix, _) in enumerate(units):
        if name.startswith(prefix):
            top.shapes(layers[number]).insert(box)
            break

view = pya.LayoutView(True)
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
for number, (_, colour) in enumerate(units + [("macro", 0x202020), ("outline", 0x000000)]):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if number < len(units) + 1 else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 620)
