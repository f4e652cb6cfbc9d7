# ----------------------------------------------------------------------------
# image.py  Layout picture from a DEF, drawn by KLayout
# ----------------------------------------------------------------------------
import re

import pya

# Variables from the command line (-rd): tech, lefs, def, out
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.dbu = 0.001

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# Instances are drawn as filled boxes of their LEF size, because the cells
# that KLayout makes from the LEF hold no shapes on the mapped layers.
sizes = {}
for lef in lefs.split():
    with open(lef) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[name] = pya.Box(0, 0, round(float(width) * 1000), round(float(height) * 1000))

layers = {
    "cells":  (layout.layer(236, 0), 0xb0b0b0),
    "flops":  (layout.layer(237, 0), 0x5080c0),
    "buffers": (layout.layer(238, 0), 0xe0a040),
    "macros": (layout.layer(239, 0), 0x304060),
}
for inst in top.each_inst():
    name = inst.cell.name
    if name not in sizes:
        continue
    if name.startswith("fake"):
        kind = "macros"
    elif name.startswith(("DFF", "SDF", "ICG")):
        kind = "flops"
    elif name.startswith(("BUF", "HB")):
        kind = "buffers"
    else:
        kind = "cells"
    top.shapes(layers[kind][0]).insert(sizes[name].transformed(inst.trans))

# Outline, M9 straps, pins and the instances, each in one colour
drawn = [
    (235, 0, 0x000000, 1),
    (90, 0, 0xe0e0f0, 1),
    (40, 251, 0xd02020, 0),
    (50, 251, 0xd02020, 0),
]
drawn += [(layout.get_info(index).layer, layout.get_info(index).datatype, color, 0)
          for index, color in layers.values()]
view.clear_layers()
for layer, datatype, color, hollow in reversed(drawn):
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if hollow else 0
    node.transparent = bool(hollow)
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(out, 1000, 1900)
