# Picture helpers

import re
import sys

import pya

macro_labels = [
    (r"lane\[(\d+)\]\..*ring", "slice buffer\nlane {0}"),
    (r"coef_pool\.u_buffer(\d+)", "coefficient\nbuffer {0}"),
    (r"tile\.g_buffer\[(\d+)\]", "tile\nbuffer {0}"),
]
generator = pya.TextGenerator.default_generator()


def fail(tag, message):
    print(f"{tag}: ERROR {message}")
    sys.exit(1)


def read_lef_sizes(tag, lefs):
    sizes = {}
    for file in lefs.split():
        master = None
        try:
            with open(file) as lef:
                for line in lef:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        master = words[1]
                    elif master and len(words) >= 4 and words[0] == "SIZE":
                        sizes[master] = (float(words[1]), float(words[3]))
        except OSError as error:
            fail(tag, f"cannot read LEF {file}: {error}")
    return sizes


def macro_label(name):
    for pattern, template in macro_labels:
        match = re.search(pattern, name)
        if match:
            return template.format(*match.groups())
    return name


def read_def_outline(tag, design_def, sizes, special_nets=False):
    """Die box, macro boxes in nm and, if asked, the special wires and vias
    as lists of words."""
    die = None
    macros = []
    vias = {}
    special = []
    section = None
    pending = ""
    try:
        def_file = open(design_def)
    except OSError as error:
        fail(tag, f"cannot read {design_def}: {error}")
    with def_file:
        for line in def_file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS") and int(line.split()[3]) != 1000:
                    fail(tag, f"{design_def} is not in nm: {line.strip()}")
                elif line.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    die = pya.Box(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("VIAS"):
                    section = "vias"
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("SPECIALNETS"):
                    if not special_nets:
                        break
                    section = "special"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                if "fakeram" not in line:
                    continue
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    fail(tag, f"unparsed macro line in {design_def}: {line.strip()}")
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    fail(tag, f"no LEF size for {master}")
                width, height = (round(size * 1000) for size in sizes[master])
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((name.replace("\\", ""), pya.Box(int(x), int(y), int(x) + width, int(y) + height)))
            else:
                pending += " " + line.strip()
                if not pending.endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                if section == "vias":
                    vias[words[1]] = words
                else:
                    special.append(words)
    if die is None or not macros:
        fail(tag, f"no die area or macros in {design_def}")
    if special_nets and not special:
        fail(tag, f"no special nets in {design_def}")
    return die, macros, vias, special


def text_region(text, size, layout):
    """Text polygons centred on the origin, one line under the other."""
    region = pya.Region()
    for index, line in enumerate(text.split("\n")):
        line_region = generator.text(line, layout.dbu, size)
        width = line_region.bbox().width()
        region.insert(line_region.moved(pya.Vector(-width // 2, round(-index * size * 1.3 * 1000))))
    return region.moved(pya.Vector(0, -region.bbox().center().y))


def left_text(text, size, layout, x, y):
    """Text polygons starting at x, centred on y."""
    words = generator.text(text, layout.dbu, size)
    return words.moved(pya.Vector(x - words.bbox().left, y - words.bbox().center().y))


def render(layout, layers, styles, pictures, tag):
    """Draw the layers in the order they were made, the last on top, and
    save one image for each (target box in um, width in px, file)."""
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for key, index in layers.items():
        fill, frame, width, dither = styles[key]
        node = pya.LayerPropertiesNode()
        node.source = f"{layout.get_info(index).layer}/0@1"
        node.frame_color = frame
        node.width = width
        node.fill_color = fill
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    for target, width_px, out in pictures:
        height = round(int(width_px) * target.height() / target.width())
        view.save_image_with_options(out, int(width_px), height, 0, 2, 0, target, False)
        print(f"{tag}: wrote {out}, {width_px} x {height} px")
