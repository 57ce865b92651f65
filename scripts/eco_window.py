"""Picture of a window of a metal-only ECO, the new layout on M1 to M4 with every shape that differs
from the start layout in red:
klayout -zz -r scripts/eco_window.py -rd start_gds=... -rd final_gds=... -rd box=X1,Y1,X2,Y2 -rd png_file=..."""
import os
import sys
import pya

lyp = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
x1, y1, x2, y2 = (float(value) for value in box.split(","))
window = pya.DBox(x1, y1, x2, y2)

# M1 to M4 and V1 to V3, drawing datatype
drawn = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0), "M4": (40, 0)}


def flat_region(path, layer):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region(), layout.dbu
    region = pya.Region(top.begin_shapes_rec_touching(index, window.to_itype(layout.dbu)))
    return region & pya.Region(window.to_itype(layout.dbu)), layout.dbu


changed = []
for name, layer in drawn.items():
    start, dbu = flat_region(start_gds, layer)
    final, _ = flat_region(final_gds, layer)
    difference = start ^ final
    if not difference.is_empty():
        changed.append(name)
    drawn[name] = (layer, difference, dbu)
print("eco_window: layers that differ in the window: " + (" ".join(changed) if changed else "none"))
extent = pya.Region()
for layer, difference, dbu in drawn.values():
    extent += difference
if not extent.is_empty():
    print("eco_window: the differences span %s um" % extent.bbox().to_dtype(dbu))
if not changed:
    print("eco_window: FAIL, the window shows no change")
    sys.exit(1)

# The window's shapes of the new layout, one colour a layer, and the differences on top.
colours = {"M1": 0x4060c0, "V1": 0x80a0ff, "M2": 0x30a050, "V2": 0x90e0a0, "M3": 0xc08020,
           "V3": 0xffd080, "M4": 0x9040a0}
picture = pya.Layout()
picture.dbu = next(iter(drawn.values()))[2]
top = picture.create_cell("window")
view = pya.LayoutView()
for name, (layer, difference, dbu) in drawn.items():
    final, _ = flat_region(final_gds, layer)
    index = picture.layer(*layer)
    top.shapes(index).insert(final)
marks = picture.layer(255, 0)
for name, (layer, difference, dbu) in drawn.items():
    top.shapes(marks).insert(difference)
top.shapes(picture.layer(254, 0)).insert(window.to_itype(picture.dbu))
path = png_file + ".gds"
picture.write(path)
view.load_layout(path, True)
os.remove(path)
for name, (layer, _, _) in drawn.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % layer
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 5 if name.startswith("V") else 9
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "255/0@1"
properties.fill_color = 0xff2020
properties.frame_color = 0xff2020
properties.dither_pattern = 0
properties.width = 2
view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "254/0@1"
properties.frame_color = 0x808080
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_box(window)
view.save_image(png_file, 900, 620)
