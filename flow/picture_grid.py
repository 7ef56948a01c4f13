# Supply grid picture

import os
import re
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_common import fail, left_text, macro_label, read_def_outline, read_lef_sizes, render, text_region

tag = "picture_grid"
nets = ("VDD", "VSS")
magnification = 25


def um(value):
    return round(float(value) * 1000)


# Read the bump settings the feed points were placed with
query = f"source {{{settings}}}\nforeach name {{bump_nets bump_pitch bump_pad bump_layer}} {{puts [set $name]}}\n"
result = subprocess.run(["tclsh"], input=query, capture_output=True, text=True)
if result.returncode != 0:
    fail(tag, f"cannot read {settings}: {result.stderr.strip()}")
try:
    net_shifts, bump_pitch, bump_pad, bump_layer = result.stdout.splitlines()[-4:]
    words = net_shifts.split()
    shifts = {net: float(shift) for net, shift in zip(words[0::2], words[1::2])}
    bump_pitch, bump_pad = float(bump_pitch), float(bump_pad)
except ValueError:
    fail(tag, f"unexpected bump settings from {settings}: {result.stdout.strip()}")
if set(shifts) != set(nets):
    fail(tag, f"bump_nets in {settings} names {sorted(shifts)}, not {list(nets)}")
print(f"picture_grid: bumps every {bump_pitch:g} um per rail, {bump_pad:g} um pads, shifts {shifts}")

# Read the feed points of the sign-off configuration
try:
    with open(config, "rb") as config_file:
        power = tomllib.load(config_file)["power"]
    feed_points = {net: [(layer, float(x), float(y)) for layer, x, y in power["sources"][net]] for net in nets}
except (OSError, KeyError, ValueError, TypeError, tomllib.TOMLDecodeError) as error:
    fail(tag, f"no usable [power] sources for {' and '.join(nets)} in {config}: {error!r}")
for net in nets:
    print(f"picture_grid: {len(feed_points[net])} {net} feed points from {config}")

# Read die, macros, vias and supply wires from the DEF
sizes = read_lef_sizes(tag, lefs)
die, macros, via_words, special = read_def_outline(tag, design_def, sizes, special_nets=True)
print(f"picture_grid: die {die.width() / 1000:.2f} x {die.height() / 1000:.2f} um, {len(macros)} macros")

# Turn each via definition into boxes by layer
vias = {}
for name, words in via_words.items():
    boxes = []
    text = " ".join(words)
    if "+ VIARULE" in text:
        values = dict(re.findall(r"\+ (CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|LAYERS) ([^+;]+)", text))
        if "ORIGIN" in text or "OFFSET" in text or "PATTERN" in text:
            fail(tag, f"via {name} has an origin, offset or pattern, which this picture does not draw")
        bottom, cut, top_layer = values["LAYERS"].split()
        cut_x, cut_y = (int(v) for v in values["CUTSIZE"].split())
        space_x, space_y = (int(v) for v in values["CUTSPACING"].split())
        bottom_x, bottom_y, top_x, top_y = (int(v) for v in values["ENCLOSURE"].split())
        rows, columns = (int(v) for v in values.get("ROWCOL", "1 1").split())
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        array = pya.Box(-width // 2, -height // 2, width - width // 2, height - height // 2)
        boxes.append((bottom, array.enlarged(bottom_x, bottom_y)))
        boxes.append((top_layer, array.enlarged(top_x, top_y)))
        for row in range(rows):
            for column in range(columns):
                x = array.left + column * (cut_x + space_x)
                y = array.bottom + row * (cut_y + space_y)
                boxes.append((cut, pya.Box(x, y, x + cut_x, y + cut_y)))
    else:
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            boxes.append((layer, pya.Box(int(x1), int(y1), int(x2), int(y2))))
    if not boxes:
        fail(tag, f"via {name} has no shapes: {text}")

    # Keep each cut layer as the outline of its array, since single cuts
    # are too small to see even in the detail
    cut_outlines = defaultdict(pya.Box)
    for layer, box in boxes:
        if layer.startswith("V"):
            cut_outlines[layer] += box
    vias[name] = [(layer, box) for layer, box in boxes if not layer.startswith("V")] + list(cut_outlines.items())

# Lay the supply wires, and the vias near the detail window, by layer and net
detail_x, detail_y, detail_width, detail_height = (um(v) for v in detail.split())
window = pya.Box(detail_x, detail_y, detail_x + detail_width, detail_y + detail_height)
near_window = window.enlarged(2000, 2000)
wires = defaultdict(pya.Region)
wire_counts = Counter()
via_counts = Counter()
for words in special:
    net = words[1]
    if net not in nets:
        fail(tag, f"unexpected special net {net}")
    index = 0
    layer = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer, half = words[index + 1], int(words[index + 2]) // 2
            points = []
            index += 3
            continue
        if word == "(" and layer:
            x, y = words[index + 1], words[index + 2]
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y))
            index += 4
            if len(points) >= 2:
                (x1, y1), (x2, y2) = points[-2], points[-1]
                if x1 != x2 and y1 != y2:
                    fail(tag, f"diagonal {net} wire on {layer} at ({x1}, {y1})")
                box = pya.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                wires[(layer, net)].insert(box.enlarged(half if x1 == x2 else 0, half if y1 == y2 else 0))
                wire_counts[(layer, net)] += 1
            continue
        if word in vias and layer:
            via_counts[word] += 1
            x, y = points[-1]
            if near_window.contains(pya.Point(x, y)):
                for via_layer, box in vias[word]:
                    wires[(via_layer, net)].insert(box.moved(x, y))
        index += 1
for net in nets:
    counts = ", ".join(f"{wire_counts[(layer, net)]} on {layer}" for layer in ("M1", "M2", "M5", "M8", "M9"))
    print(f"picture_grid: {net} wires {counts}")
print(f"picture_grid: {sum(via_counts.values())} supply vias of {len(via_counts)} kinds")
if not all(wire_counts[("M9", net)] and wire_counts[("M8", net)] for net in nets):
    fail(tag, "no M8 or M9 straps on a supply net")

# Place each rail's bumps as the feed points were placed
columns = int(die.width() / 1000 // bump_pitch)
rows = max(1, int(die.height() / 1000 // bump_pitch))
grid_x = (die.left + die.right) / 2000 - (columns - 1) * bump_pitch / 2
grid_y = (die.bottom + die.top) / 2000 - (rows - 1) * bump_pitch / 2
pads = defaultdict(list)
for net in nets:
    for row in range(rows):
        for column in range(columns):
            x = grid_x + (column + shifts[net]) * bump_pitch - bump_pitch / 4
            y = grid_y + row * bump_pitch
            pads[net].append(pya.Box(um(x - bump_pad / 2), um(y - bump_pad / 2), um(x + bump_pad / 2), um(y + bump_pad / 2)))

# Check that every feed point lies on a strap under a pad of its net
for net in nets:
    for layer, x, y in feed_points[net]:
        point = pya.Point(um(x), um(y))
        if layer != bump_layer or not any(pad.contains(point) for pad in pads[net]):
            fail(tag, f"{net} feed point ({x}, {y}) on {layer} lies under no {net} pad")
        if not wires[(layer, net)].interacting(pya.Region(pya.Box(point, point).enlarged(1, 1))).count():
            fail(tag, f"{net} feed point ({x}, {y}) lies on no {net} {layer} strap")
    print(f"picture_grid: {net} {len(pads[net])} pads, every feed point under a pad and on a strap")

# Draw the whole die
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("grid")
layers = {}


def shapes(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return top.shapes(layers[key])


shapes("m8").insert(wires[("M8", "VDD")] + wires[("M8", "VSS")])
for net in nets:
    shapes(f"m9_{net}").insert(wires[("M9", net)].merged())
for net in nets:
    for pad in pads[net]:
        shapes(f"pad_{net}").insert(pad)
for net in nets:
    for layer, x, y in feed_points[net]:
        dot = pya.Box(um(x) - 700, um(y) - 700, um(x) + 700, um(y) + 700)
        shapes("feed").insert(pya.Polygon.ellipse(dot, 16))
shapes("outline").insert(pya.Region(die) - pya.Region(die.enlarged(-300, -300)))
shapes("window").insert(pya.Region(window.enlarged(700, 700)) - pya.Region(window.enlarged(200, 200)))
for name, box in macros:
    shapes("macro").insert(box)
    label = text_region(macro_label(name).upper(), 4.0, layout).transformed(pya.Trans(pya.Trans.R90))
    label.move(pya.Vector(box.center()))
    shapes("label_back").insert(label.bbox().enlarged(800, 800))
    shapes("text").insert(label)


def legend_row(entries, left, right, y):
    """Spread swatches and their names over the width from left to right."""
    words = [left_text(text.upper(), 3.8, layout, 0, 0) for key, text in entries]
    used = sum(9000 + 3000 + word.bbox().width() for word in words)
    gap = (right - left - used) // max(1, len(entries) - 1)
    x = left
    for (key, text), word in zip(entries, words):
        swatch = pya.Box(x, y - 3000, x + 9000, y + 3000)
        if key == "feed":
            shapes(key).insert(pya.Polygon.ellipse(pya.Box(swatch.center(), swatch.center()).enlarged(1000, 1000), 16))
        else:
            shapes(key).insert(swatch)
        x += 12000
        shapes("text").insert(word.moved(pya.Vector(x - word.bbox().left, y - word.bbox().center().y)))
        x += word.bbox().width() + gap


legend_y = die.bottom - 10000
legend_row([
    ("m9_VDD", "M9 strap VDD"),
    ("m9_VSS", "M9 strap VSS"),
    ("m8", "M8 mesh"),
    ("pad_VDD", "bump pad VDD"),
    ("pad_VSS", "bump pad VSS"),
    ("feed", "feed point"),
    ("window", "detail window"),
], die.left, die.right, legend_y)
die_caption_y = legend_y - 11000
shapes("text").insert(left_text(caption.upper(), 4.0, layout, die.left, die_caption_y))

# Draw the detail window magnified, well away from the die. M1 and M2 are
# drawn as one rail because they are joined along their whole length.
panel = pya.Point(0, die.bottom - 200000)
magnify = pya.ICplxTrans(magnification, 0, False, pya.Vector(panel.x - detail_x * magnification, panel.y - detail_y * magnification))
clip = pya.Region(window)
detail_layers = [
    ("detail_m8", ["M8"]),
    ("detail_rail", ["M1", "M2"]),
    ("detail_v8", ["V8"]),
    ("detail_stack", ["V2", "V3", "V4", "V5", "V6", "V7"]),
    ("detail_m9", ["M9"]),
]
for key, source_layers in detail_layers:
    for net in nets:
        region = pya.Region()
        for source in source_layers:
            region += wires[(source, net)] & clip
        shapes(f"{key}_{net}").insert(region.merged().transformed(magnify))
frame = window.transformed(magnify)
shapes("outline").insert(pya.Region(frame.enlarged(300, 300)) - pya.Region(frame))
scale_y = frame.bottom - 6000
shapes("outline").insert(pya.Box(frame.right - magnification * 1000, scale_y - 600, frame.right, scale_y + 600))
scale_text = left_text("1 UM", 3.8, layout, 0, 0)
shapes("text").insert(scale_text.moved(pya.Vector(
    frame.right - magnification * 1000 - 3000 - scale_text.bbox().right, scale_y - scale_text.bbox().center().y)))
title = (f"{detail_width / 1000:g} x {detail_height / 1000:g} um at ({detail_x / 1000:g}, {detail_y / 1000:g}) um,"
         f" magnified {magnification} times")
shapes("text").insert(left_text(title.upper(), 3.8, layout, frame.left, scale_y))
detail_legend_y = scale_y - 10000
legend_row([
    ("detail_m9_VDD", "M9 VDD"),
    ("detail_m9_VSS", "M9 VSS"),
    ("detail_m8_VDD", "M8 VDD"),
    ("detail_m8_VSS", "M8 VSS"),
    ("detail_rail_VDD", "M1/M2 rail VDD"),
    ("detail_rail_VSS", "M1/M2 rail VSS"),
], frame.left, frame.right, detail_legend_y)
legend_row([
    ("detail_stack_VDD", "via stack M2 to M8, outline of its cuts"),
    ("detail_v8_VDD", "vias M8 to M9"),
], frame.left, frame.left + 200000, detail_legend_y - 9000)
detail_caption_y = detail_legend_y - 18000
shapes("text").insert(left_text(caption.upper(), 3.8, layout, frame.left, detail_caption_y))

# Colour by net, strong for M9, light for M8 and dark for the rails
colours = {"VDD": (0xD62728, 0xFBB4AE, 0x8B0000), "VSS": (0x1F77B4, 0xB3CDE3, 0x08306B)}
styles = {
    "m8": (0xDDDDDD, 0xDDDDDD, 0, 0),
    "feed": (0x000000, 0x000000, 0, 0),
    "outline": (0x000000, 0x000000, 0, 0),
    "window": (0x2CA02C, 0x2CA02C, 0, 0),
    "macro": (0xFFFFFF, 0x000000, 2, 1),
    "label_back": (0xFFFFFF, 0xFFFFFF, 0, 0),
    "text": (0x000000, 0x000000, 0, 0),
}
for net in nets:
    strong, light, dark = colours[net]
    styles[f"m9_{net}"] = (strong, strong, 0, 0)
    styles[f"pad_{net}"] = (dark, dark, 3, 1)
    styles[f"detail_m8_{net}"] = (light, light, 0, 0)
    styles[f"detail_rail_{net}"] = (dark, dark, 0, 0)
    styles[f"detail_v8_{net}"] = (0x2CA02C, 0x2CA02C, 0, 0)
    styles[f"detail_stack_{net}"] = (0x000000, 0x000000, 0, 0)
    styles[f"detail_m9_{net}"] = (strong, strong, 2, 9)

# Save the whole die and the detail as two images of the same layout
margin = 4000
die_target = pya.DBox((die.left - margin) / 1000, (die_caption_y - margin - 2000) / 1000,
                      (die.right + margin) / 1000, (die.top + margin) / 1000)
detail_target = pya.DBox((frame.left - margin) / 1000, (detail_caption_y - margin - 2000) / 1000,
                         (frame.right + margin) / 1000, (frame.top + margin) / 1000)
render(layout, layers, styles, [(die_target, width_px, out), (detail_target, width_px, detail_out)], tag)
