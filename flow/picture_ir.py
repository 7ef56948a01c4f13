# IR-drop map picture

import math
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_common import fail, left_text, macro_label, read_def_outline, read_lef_sizes, render, text_region

tag = "picture_ir"
header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
supply = float(supply_voltage)
bin_size = round(float(bin_um) * 1000)

# Turbo-like colour ramp from low to high drop
anchors = [0x30123B, 0x4145AB, 0x4675ED, 0x39A2FC, 0x1BCFD4, 0x24ECA6, 0x61FC6C, 0xA4FC3B,
           0xD1E834, 0xF3C63A, 0xFE9B2D, 0xF36315, 0xD93806, 0xB11901, 0x7A0403]
steps = 24


def ramp(fraction):
    position = fraction * (len(anchors) - 1)
    low = min(int(position), len(anchors) - 2)
    weight = position - low
    channels = []
    for shift in (16, 8, 0):
        a = (anchors[low] >> shift) & 0xFF
        b = (anchors[low + 1] >> shift) & 0xFF
        channels.append(round(a + (b - a) * weight))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# Read die and macros from the DEF
sizes = read_lef_sizes(tag, lefs)
die, macros, vias, special = read_def_outline(tag, design_def, sizes)

# Read each rail's voltage map and keep the worst drop in every bin. A point
# off the die means the map belongs to another layout.
maps = {}
for net in ("VDD", "VSS"):
    path = os.path.join(ir_dir, f"{net}.voltage.csv")
    bins = {}
    worst = None
    count = 0
    try:
        with open(path) as csv:
            first = csv.readline().rstrip("\n").split(",")
            if first != header:
                fail(tag, f"{path}:1: header is {','.join(first)}, not {','.join(header)}")
            for number, line in enumerate(csv, start=2):
                fields = line.rstrip("\n").split(",")
                try:
                    if len(fields) != len(header):
                        raise ValueError(f"{len(fields)} fields")
                    x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
                    if not all(math.isfinite(value) for value in (x, y, voltage)):
                        raise ValueError("not a finite number")
                except ValueError as error:
                    fail(tag, f"{path}:{number}: unparsed line ({error}): {line.strip()[:120]}")
                if not die.contains(pya.Point(round(x * 1000), round(y * 1000))):
                    fail(tag, f"{path}:{number}: ({x}, {y}) lies off the die of {design_def}")
                drop = supply - voltage if net == "VDD" else voltage
                key = (math.floor(x * 1000 / bin_size), math.floor(y * 1000 / bin_size))
                if drop > bins.get(key, -math.inf):
                    bins[key] = drop
                if worst is None or drop > worst[0]:
                    worst = (drop, x, y, fields[0])
                count += 1
    except OSError as error:
        fail(tag, f"cannot read the {net} voltage map: {error}")
    if not count:
        fail(tag, f"{path} holds no voltages")
    maps[net] = (bins, worst)
    print(f"picture_ir: {net} {count} points in {len(bins)} bins, worst drop {worst[0] * 1000:.2f} mV"
          f" at ({worst[1]:.2f}, {worst[2]:.2f}) um, {worst[3]}")

# Choose a round top for the scale, shared by both rails
worst_drop = max(worst[0] for bins, worst in maps.values()) * 1000
base = 10 ** (math.floor(math.log10(max(worst_drop, 0.1))) - 1)
tick = next(base * factor for factor in (1, 2, 5, 10) if math.ceil(worst_drop / (base * factor)) <= 8)
scale_top = tick * max(1, math.ceil(worst_drop / tick))
print(f"picture_ir: colour scale 0 to {scale_top:g} mV in {steps} steps")

# Draw each rail in a panel of its own, VDD on top
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir")
layers = {}


def shapes(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return top.shapes(layers[key])


for key in [f"step{step}" for step in range(steps)] + ["outline", "macro", "marker", "label_back", "text"]:
    shapes(key)
gap = 22000
titles = {"VDD": f"VDD drop ({supply:g} V minus voltage)", "VSS": "VSS drop (voltage)"}
panels = {"VDD": pya.Vector(0, 0), "VSS": pya.Vector(0, -(die.height() + gap))}
markers = []
for net, (bins, worst) in maps.items():
    offset = panels[net]
    regions = [pya.Region() for step in range(steps)]
    for (column, row), drop in bins.items():
        step = min(steps - 1, max(0, int(drop * 1000 / scale_top * steps)))
        box = pya.Box(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size)
        regions[step].insert(box & die)
    for step, region in enumerate(regions):
        shapes(f"step{step}").insert(region.merged().moved(offset))
    shapes("outline").insert((pya.Region(die) - pya.Region(die.enlarged(-300, -300))).moved(offset))
    for name, box in macros:
        shapes("macro").insert(box.moved(offset))
        label = text_region(macro_label(name).upper(), 3.5, layout).transformed(pya.Trans(pya.Trans.R90))
        shapes("text").insert(label.moved(pya.Vector(box.center()) + offset))
    title = left_text(titles[net].upper(), 4.5, layout, die.left, die.top + 5000)
    shapes("text").insert(title.moved(offset))

    # Mark the worst point and write its value beside it
    drop, x, y, instance = worst
    point = pya.Point(round(x * 1000), round(y * 1000)) + offset
    ring = pya.Region(pya.Polygon.ellipse(pya.Box(point, point).enlarged(3000, 3000), 32))
    ring -= pya.Region(pya.Polygon.ellipse(pya.Box(point, point).enlarged(2000, 2000), 32))
    shapes("marker").insert(ring)
    label = left_text(f"WORST {drop * 1000:.1f} MV AT ({x:.1f}, {y:.1f}) UM", 4.0, layout, 0, 0)
    label_x = point.x + 5000 if point.x + 5000 + label.bbox().width() < die.right else point.x - 5000 - label.bbox().width()
    label_y = point.y + 6000 if point.y + 9000 < die.top + offset.y else point.y - 6000
    label.move(pya.Vector(label_x - label.bbox().left, label_y - label.bbox().center().y))
    shapes("label_back").insert(label.bbox().enlarged(1000, 1000))
    shapes("text").insert(label)

# Draw the colour scale with ticks in mV under the panels
scale_y = panels["VSS"].y + die.bottom - 14000
scale_left = die.left
scale_width = die.width() * 3 // 5
for step in range(steps):
    x0 = scale_left + scale_width * step // steps
    x1 = scale_left + scale_width * (step + 1) // steps
    shapes(f"step{step}").insert(pya.Box(x0, scale_y - 3000, x1, scale_y + 3000))
shapes("outline").insert(pya.Region(pya.Box(scale_left, scale_y - 3000, scale_left + scale_width, scale_y + 3000).enlarged(200, 200))
                         - pya.Region(pya.Box(scale_left, scale_y - 3000, scale_left + scale_width, scale_y + 3000)))
value = 0.0
while value <= scale_top + 1e-9:
    x = scale_left + round(scale_width * value / scale_top)
    shapes("outline").insert(pya.Box(x - 150, scale_y - 5000, x + 150, scale_y - 3000))
    number = text_region(f"{value:g}", 3.5, layout)
    shapes("text").insert(number.moved(pya.Vector(x, scale_y - 8000)))
    value += tick
unit = f"DROP IN MILLIVOLTS (MV), WORST IN EACH {bin_size / 1000:g} X {bin_size / 1000:g} UM BIN"
shapes("text").insert(left_text(unit, 4.0, layout, scale_left + scale_width + 8000, scale_y))
caption_y = scale_y - 18000
shapes("text").insert(left_text(caption.upper(), 4.0, layout, die.left, caption_y))

styles = {
    "outline": (0x000000, 0x000000, 0, 0),
    "macro": (0xFFFFFF, 0x000000, 2, 1),
    "marker": (0xFFFFFF, 0x000000, 2, 0),
    "label_back": (0xFFFFFF, 0xFFFFFF, 0, 0),
    "text": (0x000000, 0x000000, 0, 0),
}
for step in range(steps):
    colour = ramp((step + 0.5) / steps)
    styles[f"step{step}"] = (colour, colour, 0, 0)

margin = 4000
target = pya.DBox((die.left - margin) / 1000, (caption_y - margin - 2000) / 1000,
                  (die.right + margin) / 1000, (die.top + 5000 + margin + 2000) / 1000)
render(layout, layers, styles, [(target, width_px, out)], tag)
