# Block picture

import os
import re
import time

import pya

start = time.time()

# Cell classes
# Fill, decap and tap cells are left out, so the white between cells shows the free space. Clock gates go with the
# clock tree. Clamps and the clamp and scan enable buffers exist only in the top.
CLASSES = [
    ("top_logic", "top logic", 0x92b8e6),
    ("top_flop", "top flops", 0x2a62b8),
    ("bank_logic", "partition logic", 0xb4dc9c),
    ("bank_flop", "partition flops", 0x2f8a3a),
    ("hold", "hold and delay cells", 0xf2a600),
    ("enable", "clamp and scan enable buffers", 0x00a8b8),
    ("clamp", "clamps", 0xc0309c),
    ("clock", "clock tree cells and gates", 0xe01818),
    ("memory", "memories", 0x2c2c3c),
]
BANK_FRAME = 0x1c5424
DIE_FRAME = 0x808080
INK = 0x000000
CLOCK_NAMES = ("clkbuf_", "clkdelay_", "delaybuf_", "clkload")
LEFT_OUT = ("FILLER", "DECAP", "TAPCELL")


def classify(name, master, level):
    if master.startswith(LEFT_OUT):
        return None
    if master.startswith("fake"):
        return "memory"
    if name.startswith(CLOCK_NAMES) or master.startswith("ICG"):
        return "clock"
    if master.startswith("HB"):
        return "hold"
    if "/u_clamp/" in name:
        return "clamp"
    if name.startswith(("clamp_enable", "scan_enable")):
        return "enable"
    if master.startswith(("DFF", "SDF")):
        return level + "_flop"
    return level + "_logic"


# Read the cell sizes
sizes = {}
for lef in os.environ["LEFS"].split():
    with open(lef) as text:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text.read(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
print(f"read {len(sizes)} cell sizes")


# Read the placed components of one DEF
def read_def(path):
    with open(path) as text:
        definition = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition).groups()]
    design = re.search(r"^DESIGN (\S+)", definition, re.M).group(1)
    components = definition[definition.index("\nCOMPONENTS "):definition.index("\nEND COMPONENTS")]
    placed = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M)
    print(f"read {len(placed)} components from {path}")
    declared = int(re.match(r"\nCOMPONENTS (\d+)", components).group(1))
    if len(placed) != declared:
        print(f"warning: {declared - len(placed)} components of {path} are unplaced or span lines, and are not drawn")
    return design, units, pya.DBox(*die), placed


ORIENTATIONS = {
    "N": pya.DTrans.R0, "S": pya.DTrans.R180, "W": pya.DTrans.R90, "E": pya.DTrans.R270,
    "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FE": pya.DTrans.M135,
}


# Place a cell's box at its DEF location
# DEF gives the lower left corner of the oriented cell, so the rotation comes first and the shift after it.
def placement(master, x, y, orientation):
    rotation = pya.DTrans(ORIENTATIONS[orientation])
    box = rotation * pya.DBox(0, 0, *sizes[master])
    return pya.DTrans(x - box.left, y - box.bottom) * rotation


layout = pya.Layout()
layout.dbu = 0.001
layers = {key: layout.layer(index + 1, 0) for index, (key, _, _) in enumerate(CLASSES)}
frame_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)
ink_layer = layout.layer(102, 0)
image = layout.create_cell("hzm_top_block")

skipped = 0
counts = {(key, level): 0 for key, _, _ in CLASSES for level in ("top", "bank")}


# Give a component its class and its placed box, or None for one that is not drawn
def component_box(name, master, x, y, orientation, level, units):
    global skipped
    kind = classify(name, master, level)
    if kind is None:
        return None
    if master not in sizes:
        skipped += 1
        return None
    counts[kind, level] += 1
    return kind, placement(master, float(x) / units, float(y) / units, orientation) * pya.DBox(0, 0, *sizes[master])


# Draw the partition once
bank_name, units, bank_die, placed = read_def(os.environ["BANK_DEF"])
bank = layout.create_cell(bank_name)
for component in placed:
    drawn = component_box(*component, "bank", units)
    if drawn:
        bank.shapes(layers[drawn[0]]).insert(drawn[1])
bank.shapes(frame_layer).insert(bank_die)

# Stack the die's two halves
# The west half is drawn above the east half at twice the scale, because at the die's full 816 um a 2400-pixel
# picture spends a third of a micron on a pixel and its rows merge. A cell goes to the half that holds its centre.
_, units, die, placed = read_def(os.environ["TOP_DEF"])
split = die.center().x
gap = 9.0
west_shift = pya.DTrans(0, die.height() + gap)
east_shift = pya.DTrans(-split, 0)
partitions = []
for name, master, x, y, orientation in placed:
    if master == bank_name:
        transform = placement(master, float(x) / units, float(y) / units, orientation)
        shift = west_shift if (transform * bank_die).center().x < split else east_shift
        image.insert(pya.DCellInstArray(bank.cell_index(), shift * transform))
        partitions.append((name, shift * transform * bank_die))
        continue
    drawn = component_box(name, master, x, y, orientation, "top", units)
    if drawn:
        kind, box = drawn
        shift = west_shift if box.center().x < split else east_shift
        image.shapes(layers[kind]).insert(shift * box)
if skipped:
    print(f"warning: {skipped} components have no LEF size and are not drawn")
west = west_shift * pya.DBox(die.left, die.bottom, split, die.top)
east = east_shift * pya.DBox(split, die.bottom, die.right, die.top)
image.shapes(die_layer).insert(west)
image.shapes(die_layer).insert(east)

# Write the labels
# KLayout's only vector font has capitals alone.
generator = pya.TextGenerator.default_generator()


def text(string, x, y, height, align="left"):
    glyphs = generator.text(string, layout.dbu, height / 0.7)
    width = glyphs.bbox().width() * layout.dbu
    if align == "right":
        x -= width
    elif align == "center":
        x -= width / 2
    image.shapes(ink_layer).insert(glyphs.moved(round(x / layout.dbu), round(y / layout.dbu)))
    return width


label_height = 3.6
for half, low, high in ((west, die.left, split), (east, split, die.right)):
    text(f"X {low:.0f} TO {high:.0f} UM", half.right, half.top + 1.6, label_height, "right")
for name, box in partitions:
    half = west if west.contains(box.center()) else east
    text(name.upper(), box.center().x, half.top + 1.6, label_height, "center")

# Draw the legend
swatch = 3.0
x = east.left
y = east.bottom - 2.0 - swatch
legend = [(key, label, color) for key, label, color in CLASSES] + [(None, "partition outline", BANK_FRAME)]
for key, label, color in legend:
    if x > east.left + 0.8 * east.width():
        x = east.left
        y -= swatch + 2.5
    layer = frame_layer if key is None else layers[key]
    image.shapes(layer).insert(pya.DBox(x, y, x + swatch, y + swatch))
    x += swatch + 1.5
    x += text(label.upper(), x, y + (swatch - 2.8) / 2, 2.8) + 6.0
    drawn = []
    if key is not None and counts[key, "top"]:
        drawn.append(f"{counts[key, 'top']} in the top")
    if key is not None and counts[key, "bank"]:
        drawn.append(f"{counts[key, 'bank']} in each partition")
    print(f"legend: #{color:06x} {label}" + (f" ({', '.join(drawn)})" if drawn else ""))
if os.environ.get("RUN"):
    text(os.environ["RUN"].upper(), east.right, y + (swatch - 2.8) / 2, 2.8, "right")
    print(f"run: {os.environ['RUN']}")

# Render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = [(layers[key], color, 0, 0) for key, _, color in CLASSES]
styles += [(die_layer, DIE_FRAME, 1, 1), (frame_layer, BANK_FRAME, 1, 2), (ink_layer, INK, 0, 0)]
for layer, color, pattern, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

box = image.dbbox().enlarged(2.0, 2.0)
width = 2400
height = round(width * box.height() / box.width())
view.save_image_with_options(os.environ["PNG"], width, height, 0, 1, 0, box, False)
print(f"wrote {os.environ['PNG']} ({width} x {height}) in {time.time() - start:.0f} s")
