# IR drop maps

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

try:
    import klayout.db as db
    import klayout.lay as lay
    import numpy
except ImportError as error:
    sys.exit(f"ir_map: Python module {error.name} is missing; run this script with $PYTHON_EXE, "
             "which has numpy and klayout")

COLOR_STEPS = 20
RAMP = [(0.0, 0x203c9c), (0.25, 0x1e8ee0), (0.5, 0x3cbf5a), (0.75, 0xf0d020), (1.0, 0xe0301c)]
OVER_LIMIT = 0xb0009a
NO_PIN = 0xe2e2e2
INK = 0x000000
OTHER_BUMP = 0x9a9a9a
SPARSE_PINS = 64


def fail(message):
    sys.exit(f"ir_map: {message}")


def ramp_color(fraction):
    for (low, low_color), (high, high_color) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            channels = [(low_color >> shift & 0xff) * (1 - weight) + (high_color >> shift & 0xff) * weight
                        for shift in (16, 8, 0)]
            return (round(channels[0]) << 16) | (round(channels[1]) << 8) | round(channels[2])
    return RAMP[-1][1]


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("IR_MAP")
        self.layers = {}
        self.generator = db.TextGenerator.default_generator()

    def region(self, color):
        if color not in self.layers:
            self.layers[color] = (self.layout.layer(len(self.layers) + 1, 0), db.Region())
        return self.layers[color][1]

    def box(self, color, left, bottom, right, top):
        self.region(color).insert(db.Box(db.DBox(left, bottom, right, top).to_itype(self.layout.dbu)))

    def ring(self, color, x, y, outer, inner):
        disc = db.DPolygon.ellipse(db.DBox(x - outer, y - outer, x + outer, y + outer), 48)
        hole = db.DPolygon.ellipse(db.DBox(x - inner, y - inner, x + inner, y + inner), 48)
        self.region(color).insert(db.Region(disc.to_itype(self.layout.dbu)) - db.Region(hole.to_itype(self.layout.dbu)))

    def text_width(self, string, height):
        return self.generator.text(string, self.layout.dbu, height / 0.7).bbox().width() * self.layout.dbu

    # KLayout's only vector font has capitals alone, so every text is drawn in capitals.
    def text(self, string, x, y, height, fit_width=None, align="left"):
        magnification = height / 0.7
        glyphs = self.generator.text(string, self.layout.dbu, magnification)
        width = glyphs.bbox().width() * self.layout.dbu
        if fit_width and width > fit_width:
            magnification *= fit_width / width
            glyphs = self.generator.text(string, self.layout.dbu, magnification)
            width = glyphs.bbox().width() * self.layout.dbu
        if align == "center":
            x -= width / 2
        elif align == "right":
            x -= width
        self.region(INK).insert(glyphs.moved(round(x / self.layout.dbu), round(y / self.layout.dbu)))
        return width

    def save(self, path, frame, width_px):
        for layer, shapes in self.layers.values():
            self.cell.shapes(layer).insert(shapes.merged())
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        for color, (layer, _) in self.layers.items():
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(layer).layer}/0@1"
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = 0
            properties.width = 0
            view.insert_layer(view.end_layers(), properties)
        height_px = round(width_px * frame.height() / frame.width())
        view.save_image_with_options(str(path), width_px, height_px, 0, 2, 0, frame, False)
        return height_px


parser = argparse.ArgumentParser(description="Draw the static IR drop of each supply net of a sign-off run.")
parser.add_argument("signoff", help="sign-off output folder that holds report.json and ir/")
parser.add_argument("output", help="folder for the pictures")
parser.add_argument("label", help="run named in every picture's title")
parser.add_argument("--bumps", help="bump list from top_pdn.tcl (bumps.txt), with its bumps.toml beside it")
parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
parser.add_argument("--workload", help="figures file of check/targets.sh for this level; its ir_factor_NET figures "
                    "scale each net's drop from the sign-off run's power to the named workload's")
args = parser.parse_args()

# Read the run's report
run = Path(args.signoff)
if run.name == "ir" and not (run / "report.json").exists():
    run = run.parent
report_path = run / "report.json"
if not report_path.is_file():
    fail(f"{report_path} is missing; give the output folder of a sign-off run")
try:
    report = json.loads(report_path.read_text())
except json.JSONDecodeError as error:
    fail(f"{report_path} does not read: {error}")
figures = report.get("figures", {})
for figure in ("ir_drop_pct", "ir_drop_mv", "die_width_um", "die_height_um"):
    if figure not in figures:
        fail(f"{report_path} has no figure {figure}; the run's placement or ir check did not end")
design = report.get("name", "")
die_width = figures["die_width_um"]
die_height = figures["die_height_um"]
supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100 / 1000
ir_check = report.get("checks", {}).get("ir", {})
reported = {}
for item in ir_check.get("items", []):
    if not item["name"].startswith("drop/"):
        continue
    match = re.match(r"([\d.]+) % \(at most ([\d.]+)\)", item.get("text", ""))
    if not match:
        fail(f"{report_path}: ir item {item['name']} does not read: {item.get('text')!r}")
    reported[item["name"][5:]] = (float(match.group(1)), float(match.group(2)))
if not reported:
    fail(f"{report_path} has no drop item in its ir check")
print(f"run {run}: {design}, die {die_width:.2f} x {die_height:.2f} um, supply {supply:.3f} V, "
      f"nets {' '.join(sorted(reported))}")

# Read the level's limit
limits_path = Path(__file__).resolve().parents[2] / "signoff" / f"{design}.limits.toml"
if not limits_path.is_file():
    fail(f"{limits_path} is missing")
try:
    limit = tomllib.loads(limits_path.read_text()).get("limits", {}).get("ir_drop_pct")
except tomllib.TOMLDecodeError as error:
    fail(f"{limits_path} does not read: {error}")
if limit is None:
    fail(f"{limits_path} sets no limits.ir_drop_pct")
for net, (_, judged) in reported.items():
    if abs(judged - limit) > 1e-6:
        fail(f"the run judged {net} against {judged} %, but {limits_path.name} sets {limit} %")
limit_mv = limit / 100 * supply * 1000
print(f"limit {limit} % of {supply:.3f} V, {limit_mv:.2f} mV")

# Read the bumps and their feed points
bumps = []
feeds = {}
if args.bumps:
    bumps_path = Path(args.bumps)
    if not bumps_path.is_file():
        fail(f"{bumps_path} is missing")
    for number, line in enumerate(bumps_path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            net, x, y = fields[0], float(fields[1]), float(fields[2])
        except (IndexError, ValueError):
            fail(f"{bumps_path}:{number} is not 'net x y': {line!r}")
        if not (0 <= x <= die_width and 0 <= y <= die_height):
            fail(f"{bumps_path}:{number} puts a bump at ({x}, {y}), outside this run's die")
        bumps.append((net, x, y))
    feeds_path = bumps_path.with_suffix(".toml")
    if not feeds_path.is_file():
        fail(f"{feeds_path} is missing; the feed points are read from beside the bump list")
    try:
        feeds = tomllib.loads(feeds_path.read_text()).get("power", {}).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"{feeds_path} does not read: {error}")
    fed = dict(re.findall(r"(\S+) at the (\d+) points of power\.sources", " ".join(ir_check.get("notes", []))))
    for net in reported:
        if net not in fed:
            fail(f"the run's ir note names no feed points of {net}, so {bumps_path} can't be matched with the run")
        if len(feeds.get(net, [])) != int(fed[net]):
            fail(f"{feeds_path} has {len(feeds.get(net, []))} feed points of {net}, but the run fed it at {fed[net]}; "
                 "the bumps come from another build")
    print(f"bumps: {len(bumps)} from {bumps_path}, feed points matched with the run")

# Read the scale factors to the named workload
factors = {}
if args.workload:
    workload_path = Path(args.workload)
    if not workload_path.is_file():
        fail(f"{workload_path} is missing; check/targets.sh writes it")
    for number, line in enumerate(workload_path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("ir_factor_"):
            try:
                factors[fields[0][len("ir_factor_"):]] = float(fields[1])
            except ValueError:
                fail(f"{workload_path}:{number} does not read: {line!r}")
    for net in reported:
        if net not in factors:
            fail(f"{workload_path} has no ir_factor_{net}; run check/targets.sh on the same sign-off run")
    print(f"scaled to the named workload: {', '.join(f'{net} x {factors[net]:.4f}' for net in sorted(reported))}")

# Size the pictures
margin_px = 16
scale = die_width / (args.width - 2 * margin_px)


def pixels(count):
    return count * scale


def color_of(drop):
    if drop > limit_mv:
        return OVER_LIMIT
    step = min(int(drop / limit_mv * COLOR_STEPS), COLOR_STEPS - 1)
    return ramp_color((step + 0.5) / COLOR_STEPS)


def read_pins(net):
    path = run / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        fail(f"{path} is missing; the run's ir check writes it")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = {"Instance", "X location", "Y location", "Voltage"} - set(reader.fieldnames or [])
        if missing:
            fail(f"{path} has no column {', '.join(sorted(missing))}")
        names, xs, ys, volts = [], [], [], []
        for row in reader:
            try:
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                volts.append(float(row["Voltage"]))
            except (TypeError, ValueError):
                fail(f"{path}:{reader.line_num} does not read: {row}")
            names.append(row["Instance"].replace("\\", ""))
    if not volts:
        fail(f"{path} holds no pin")
    xs, ys, volts = numpy.array(xs), numpy.array(ys), numpy.array(volts)
    if xs.min() < 0 or ys.min() < 0 or xs.max() > die_width or ys.max() > die_height:
        fail(f"{path} has pins outside the die of {report_path}; the files come from different runs")
    nominal = supply if numpy.median(volts) > supply / 2 else 0.0
    drops = numpy.abs(nominal - volts) * 1000
    worst = int(numpy.argmax(drops))
    worst_pct = drops[worst] / (supply * 1000) * 100
    if abs(worst_pct - reported[net][0]) > 0.002:
        fail(f"{path} gives a worst drop of {worst_pct:.4f} %, {report_path} {reported[net][0]} %; "
             "the files come from different runs")
    print(f"read {path}: {len(drops)} pins, worst {worst_pct:.3f} % at {names[worst]}")

    # Scale to the named workload
    # The grid is linear, so a drop scales with its net's current. The factor scales the whole net at once, and
    # the map is therefore an estimate of where the named workload's drop lies.
    if net in factors:
        drops = drops * factors[net]
        worst_pct *= factors[net]
        print(f"{net} at the named workload: worst {worst_pct:.3f} %")
    return names, xs, ys, drops, worst, worst_pct


# Read the pin voltages of every net
pins = {net: read_pins(net) for net in sorted(reported)}

output = Path(args.output)
output.mkdir(parents=True, exist_ok=True)
for net, (names, xs, ys, drops, worst, worst_pct) in pins.items():

    # Start the picture with the die
    picture = Picture()
    picture.box(NO_PIN, 0, 0, die_width, die_height)

    # Draw the drop of every pin
    # A dense net is drawn in bins of four pixels, each showing its worst pin. A net with few pins at this level
    # is drawn pin by pin with its figure beside it, since bins that small would not show.
    sparse = len(drops) < SPARSE_PINS
    if sparse:
        for name, x, y, drop in zip(names, xs, ys, drops):
            half = pixels(7)
            picture.box(INK, x - half - pixels(1), y - half - pixels(1), x + half + pixels(1), y + half + pixels(1))
            picture.box(color_of(drop), x - half, y - half, x + half, y + half)
            figure = f"{name} {drop / (supply * 1000) * 100:.3f} %"
            figure_width = picture.text_width(figure, pixels(12))
            figure_x = min(max(x - figure_width / 2, pixels(4)), die_width - figure_width - pixels(4))
            picture.text(figure, figure_x, y + half + pixels(5), pixels(12))
    else:
        bin_size = pixels(4)
        columns = (xs / bin_size).astype(int)
        rows = (ys / bin_size).astype(int)
        worst_in_bin = numpy.full((columns.max() + 1, rows.max() + 1), -1.0)
        numpy.maximum.at(worst_in_bin, (columns, rows), drops)
        for column, row in zip(*numpy.nonzero(worst_in_bin >= 0)):
            left = column * bin_size
            bottom = row * bin_size
            picture.box(color_of(worst_in_bin[column, row]), left, bottom,
                        min(left + bin_size, die_width), min(bottom + bin_size, die_height))

    # Mark the bumps, their feed points and the worst pin
    for bump_net, x, y in bumps:
        if bump_net == net:
            picture.ring(INK, x, y, pixels(11), pixels(8.5))
        else:
            picture.ring(OTHER_BUMP, x, y, pixels(8), pixels(6.5))
    for _, x, y in feeds.get(net, []):
        picture.box(INK, x - pixels(1.5), y - pixels(1.5), x + pixels(1.5), y + pixels(1.5))
    if not sparse:
        x, y = xs[worst], ys[worst]
        picture.box(INK, x - pixels(9), y - pixels(1), x + pixels(9), y + pixels(1))
        picture.box(INK, x - pixels(1), y - pixels(9), x + pixels(1), y + pixels(9))

    # Write the title above the die
    scaled = f" at the named workload (x {factors[net]:.3f}, estimate)" if net in factors else ""
    picture.text(f"{design} {net} static IR drop{scaled}, {args.label}", 0, die_height + pixels(12), pixels(18),
                 die_width)

    # Draw the colour scale below the die
    bar_top = -pixels(14)
    bar_bottom = bar_top - pixels(16)
    bar_left = pixels(12) + picture.text(f"drop, % of {supply:.2f} V", 0, bar_bottom + pixels(2), pixels(12))
    step_width = pixels(20)
    for step in range(COLOR_STEPS):
        picture.box(ramp_color((step + 0.5) / COLOR_STEPS), bar_left + step * step_width, bar_bottom,
                    bar_left + (step + 1) * step_width, bar_top)
    decimals = 1 if round(limit * 10 / 4, 6).is_integer() else 2
    for tick in range(5):
        x = bar_left + tick * COLOR_STEPS * step_width / 4
        picture.box(INK, x - pixels(1), bar_bottom - pixels(5), x + pixels(1), bar_bottom)
        picture.text(f"{limit * tick / 4:.{decimals}f}", x, bar_bottom - pixels(20), pixels(12), align="center")
    over_left = bar_left + COLOR_STEPS * step_width + pixels(40)
    picture.box(OVER_LIMIT, over_left, bar_bottom, over_left + step_width, bar_top)
    picture.text("over the limit", over_left + step_width + pixels(10), bar_bottom + pixels(2), pixels(12))

    # Draw the legend
    legend_y = bar_bottom - pixels(48)
    legend_x = pixels(8)
    if bumps:
        picture.ring(INK, legend_x, legend_y + pixels(6), pixels(11), pixels(8.5))
        legend_x += pixels(48) + picture.text(f"{net} bump", legend_x + pixels(18), legend_y, pixels(12))
        picture.box(INK, legend_x - pixels(1.5), legend_y + pixels(4.5), legend_x + pixels(1.5), legend_y + pixels(7.5))
        legend_x += pixels(40) + picture.text("feed point", legend_x + pixels(10), legend_y, pixels(12))
        picture.ring(OTHER_BUMP, legend_x, legend_y + pixels(6), pixels(8), pixels(6.5))
        legend_x += pixels(44) + picture.text("other bump", legend_x + pixels(14), legend_y, pixels(12))
    picture.box(NO_PIN, legend_x - pixels(7), legend_y - pixels(1), legend_x + pixels(7), legend_y + pixels(13))
    legend_x += pixels(44) + picture.text(f"no {net} pin", legend_x + pixels(14), legend_y, pixels(12))
    if not sparse:
        picture.box(INK, legend_x - pixels(9), legend_y + pixels(5), legend_x + pixels(9), legend_y + pixels(7))
        picture.box(INK, legend_x - pixels(1), legend_y - pixels(3), legend_x + pixels(1), legend_y + pixels(15))
        picture.text("worst pin", legend_x + pixels(16), legend_y, pixels(12))

    # Write the worst pin below the legend
    caption = (f"worst {worst_pct:.3f} % at {names[worst]} ({xs[worst]:.1f}, {ys[worst]:.1f} um), "
               f"limit {limit} %, {len(drops)} pins")
    caption_y = legend_y - pixels(32)
    picture.text(caption, 0, caption_y, pixels(14), die_width)

    # Save the picture
    frame = db.DBox(-pixels(margin_px), caption_y - pixels(14), die_width + pixels(margin_px),
                    die_height + pixels(44))
    path = output / f"{design}_{net}_ir.png"
    height_px = picture.save(path, frame, args.width)
    print(f"wrote {path} ({args.width} x {height_px} px): {net} worst {worst_pct:.3f} % at {names[worst]}, "
          f"{len(drops)} pins, {sum(1 for bump in bumps if bump[0] == net)} bumps")
