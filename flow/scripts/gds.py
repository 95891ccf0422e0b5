# GDS merge
# Reads the final DEF with the kit's layer map, replaces every standard cell by its GDS and writes one stream.
# The kit's memories have no layout of their own, so they stay empty cells, as the kit intends.

import os
import re
import pya

technology = pya.Technology()
technology.load(os.environ["LYT"])
options = technology.load_layout_options
layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top_name = os.environ["DESIGN_NAME"]
top = layout.cell(top_name)

# Empty the placeholder cells that the DEF reader made for each master
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Read every cell layout
for stream in os.environ["GDS_FILES"].split():
    print(f"reading {stream}")
    layout.read(stream)

# Copy the design alone into the output
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)
empty_allowed = re.compile(os.environ.get("EMPTY_ALLOWED", "^$"))
missing = []
for cell in output.each_cell():
    if cell.is_empty() and cell.name != top_name and not empty_allowed.match(cell.name):
        missing.append(cell.name)
for name in missing:
    print(f"error: no layout for {name}")
if missing:
    raise SystemExit(1)

output.write(os.environ["GDS"])
print(f"wrote {os.environ['GDS']}")
