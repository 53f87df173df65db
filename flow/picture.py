# Draws the floorplan from flow/picture.tcl's list: macros, and cells coloured by unit (klayout -zz -r)
import os
import re
import sys

import pya

list_file = os.environ["PICTURE_LIST"]
png_file = os.environ["PICTURE_PNG"]
size = int(os.environ.get("PICTURE_SIZE", "800"))

# unit groups and their colours
groups = [
    ("lane 0", r"^g_lane\\?\[0\\?\]", 0x1f77b4),
    ("lane 1", r"^g_lane\\?\[1\\?\]", 0x2ca02c),
    ("lane 2", r"^g_lane\\?\[2\\?\]", 0x9467bd),
    ("lane 3", r"^g_lane\\?\[3\\?\]", 0x8c564b),
    ("ingress", r"^u_ingress", 0xd62728),
    ("egress", r"^u_egress", 0xff7f0e),
    ("control", r"^u_(apb_regs|bist|tap|core_reset_sync|apb_reset_sync)", 0x17becf),
    ("other", r".", 0x7f7f7f),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fsp")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
group_layers = [layout.layer(10 + index, 0) for index in range(len(groups))]

def box(values):
    left, bottom, right, top_edge = (float(value) for value in values)
    return pya.DBox(left, bottom, right, top_edge)

lines = 0
with open(list_file) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die":
            top.shapes(die_layer).insert(box(fields[1:5]))
        elif fields[0] == "macro":
            top.shapes(macro_layer).insert(box(fields[2:6]))
        elif fields[0] == "cell":
            for index, (_, pattern, _) in enumerate(groups):
                if re.search(pattern, fields[1]):
                    top.shapes(group_layers[index]).insert(box(fields[2:6]))
                    break
        else:
            sys.exit(f"picture: unparsed line {line.strip()}")
        lines += 1
if lines == 0:
    sys.exit("picture: empty instance list")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "fsp"

def show(layer_index, colour, fill=True):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)

view.clear_layers()
show(die_layer, 0x000000, fill=False)
for (_, _, colour), layer_index in zip(groups, group_layers):
    show(layer_index, colour)
show(macro_layer, 0x404040)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, size, int(size * 0.85))
if not os.path.exists(png_file):
    sys.exit("picture: no image written")
print("picture: wrote", png_file)
