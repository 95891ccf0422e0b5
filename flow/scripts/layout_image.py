# Layout picture

import os
import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_pin_names = False

# Draw cells from their LEF, because the kit's LEF names a GDS cell that is not read here
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")

# Fill the memories and partitions
# Their own layers show as stripes or not at all, depending on the abstract, so each one's box is drawn from its
# LEF size and its place in the DEF.
sizes = {}
for lef in os.environ["LEFS"].split():
    with open(lef) as text:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text.read(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if re.search(r"CLASS BLOCK", body) and size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
cellview = view.active_cellview()
layout = cellview.layout()
macro_layer = layout.layer(pya.LayerInfo(1000, 0, "MACRO"))
with open(os.environ["DEF"]) as text:
    definition = text.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
for name, x, y, orientation in re.findall(r"^\s*- \S+ (\S+)\s+\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                                          definition, re.M):
    if name not in sizes:
        continue
    width, height = sizes[name]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = float(x) / units
    bottom = float(y) / units
    cellview.cell.shapes(macro_layer).insert(pya.DBox(left, bottom, left + width, bottom + height))
view.add_missing_layers()

# Show cell outlines and macros only
# The straps hid the channel cells at the top's scale.
shown = {
    "OUTLINE": ("#606060", 1),
    "MACRO": ("#e0b060", 0),
}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source.split()[0]
    node.visible = name in shown
    if name in shown:
        color, pattern = shown[name]
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = pattern
        node.width = 1
    layers.next()
view.zoom_fit()

# Keep the picture small enough for the repository
box = view.active_cellview().cell.bbox()
width = 2400
height = max(300, int(width * box.height() / box.width()))
view.save_image(os.environ["PNG"], width, height)
print("wrote", os.environ["PNG"])

# Draw one region at a larger scale
# At the top's full width a pixel spans a third of a micron, so the top region's cells merge into one grey field.
# REGION names a box in microns and REGION_PNG the picture of it.
if os.environ.get("REGION"):
    left, bottom, right, top = (float(value) for value in os.environ["REGION"].split())
    view.zoom_box(pya.DBox(left, bottom, right, top))
    height = max(300, int(width * (top - bottom) / (right - left)))
    view.save_image(os.environ["REGION_PNG"], width, height)
