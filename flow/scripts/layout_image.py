# Layout picture

import os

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

# Show cell outlines, macros and the M7 straps only
shown = {
    "OUTLINE": ("#909090", 1),
    "M4.OBS": ("#e0a040", 0),
    "M7": ("#2060c0", 2),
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
width = 1600
height = max(200, int(width * box.height() / box.width()))
view.save_image(os.environ["PNG"], width, height)
print("wrote", os.environ["PNG"])
