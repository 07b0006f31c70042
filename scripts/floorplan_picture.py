"""Draw the floorplan of a placed or routed DEF: macros, standard cells by unit, power straps, outlines."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# instance prefix, legend text and colour of each unit, in data-flow order
UNITS = [
    ("u_intake", "intake", 0x1f77b4),
    ("u_band", "band sequencer", 0xff7f0e),
    ("u_fracture", "fracturer", 0x2ca02c),
    ("u_binner", "binner", 0xd62728),
    ("u_queue", "queue", 0x9467bd),
    ("u_drain", "drain", 0x8c564b),
    ("g_lane[0]", "lane 0", 0xe377c2),
    ("g_lane[1]", "lane 1", 0x6b6ecf),
    ("u_settle", "settle", 0xbcbd22),
    ("u_out", "output", 0x17becf),
    ("u_ring", "ring", 0x1a1a6e),
]
# units that only the two-lane level has
OPTIONAL = {"g_lane[1]"}
NEUTRAL = ("other cells (clock tree, buffers, reset synchronizers, top level)", 0xa8a8a8)
STRAP_COLOUR = 0x506078
STRAP_FRAME = 0xb0bccc
MACRO_FILL = 0xe8edf4
INK = 0x202020

# role of each macro by its instance name
MACRO_ROLES = [
    (r"\.u_figbuf_(lo|hi)\.u_macro$", "figure buffer {0}"),
    (r"\.g_bank\[(\d+)\]\.u_side_([ab])\.u_macro$", "queue bank {0}{1}"),
    (r"\.u_coeff\.u_macro$", "coefficient memory"),
]

LEFT_OUT = {"CORE SPACER", "CORE WELLTAP"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SWAPPED = {"E", "W", "FE", "FW"}

# top-level statements that the picture does not need, and sections that it skips whole
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID", "HISTORY"}
SKIPPED_SECTIONS = {"NONDEFAULTRULES", "PINS", "PINPROPERTIES", "BLOCKAGES", "NETS", "PROPERTYDEFINITIONS",
                    "REGIONS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS", "SLOTS"}


class DefError(Exception):
    pass


def read_lef(paths):
    sites = {}
    masters = {}
    vias = set()
    for path in paths:
        block = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if block is None and words[0] == "VIA" and len(words) in (2, 3):
                    block = (words[0], words[1])
                    vias.add(words[1])
                elif block is None and words[0] in ("MACRO", "SITE") and len(words) == 2:
                    block = (words[0], words[1])
                    if block[0] == "MACRO":
                        masters[block[1]] = {"class": None, "size": None}
                elif block and words == ["END", block[1]]:
                    if block[0] == "MACRO" and None in masters[block[1]].values():
                        raise DefError(f"{path}: macro {block[1]} has no CLASS or SIZE")
                    block = None
                elif block and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if block[0] == "SITE":
                        sites[block[1]] = size
                    else:
                        masters[block[1]]["size"] = size
                elif block and block[0] == "MACRO" and words[0] == "CLASS" and masters[block[1]]["class"] is None:
                    masters[block[1]]["class"] = " ".join(words[1:]).rstrip(" ;")
    return sites, masters, vias


def statements(lines, section):
    """Yield the statements of one section as token lists with their line numbers, up to its END."""
    tokens = []
    start = None
    for number, line in lines:
        words = line.split()
        if words == ["END", section]:
            if tokens:
                raise DefError(f"line {start}: statement not closed before END {section}")
            return
        if not words:
            continue
        if not tokens:
            start = number
            if words[0] != "-":
                raise DefError(f"line {number}: unparsed line in {section}: {line.strip()[:80]}")
        tokens.extend(words)
        if tokens[-1] == ";":
            yield start, tokens
            tokens = []
    raise DefError(f"the file ends inside {section}")


def point(tokens, index, previous=None):
    if tokens[index] != "(":
        raise ValueError(f"point expected at '{tokens[index]}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise ValueError("a point has two coordinates and an optional extension")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else 0
    return (x, y, extension), end + 1


def component(tokens):
    if len(tokens) < 4:
        raise ValueError("short component statement")
    entry = {"name": tokens[1].replace("\\", ""), "master": tokens[2], "place": None}
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ValueError(f"'+' expected at '{tokens[index]}'")
        keyword = tokens[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            (x, y, _), index = point(tokens, index + 2)
            if tokens[index] not in ORIENTS:
                raise ValueError(f"orientation expected at '{tokens[index]}'")
            entry["place"] = (x, y, tokens[index])
            index += 1
        elif keyword == "UNPLACED":
            index += 2
        elif keyword in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION", "MASKSHIFT"):
            index += 3
        elif keyword == "PROPERTY":
            index += 4
        elif keyword == "HALO":
            index += 7 if tokens[index + 2] == "SOFT" else 6
        elif keyword == "ROUTEHALO":
            index += 5
        else:
            raise ValueError(f"unknown component attribute {keyword}")
    return entry


def wire_path(tokens, index, vias, layers, rects):
    """Read one special-wire path from its layer name on; keep the segments on the given layers."""
    layer = tokens[index]
    width = int(tokens[index + 1])
    index += 2
    while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
        index += 3
    points = []
    while True:
        if tokens[index] == "(":
            spot, index = point(tokens, index, points[-1] if points else None)
            points.append(spot)
        elif tokens[index] == "MASK":
            index += 2
        elif tokens[index] == "DO":
            if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                raise ValueError("via array without BY and STEP")
            index += 7
        elif tokens[index] in ("+", ";", "NEW"):
            break
        elif points and tokens[index] in vias:
            index += 1
        else:
            raise ValueError(f"point or via expected at '{tokens[index]}'")
    if layer not in layers or width == 0:
        return index
    half = width // 2
    for start, end in zip(points, points[1:]):
        if start[0] == end[0]:
            low, high = sorted((start, end), key=lambda spot: spot[1])
            rects.append((layer, db.Box(start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])))
        elif start[1] == end[1]:
            low, high = sorted((start, end), key=lambda spot: spot[0])
            rects.append((layer, db.Box(low[0] - low[2], start[1] - half, high[0] + high[2], start[1] + half)))
        else:
            raise ValueError(f"diagonal segment on {layer}")
    return index


def special_net(tokens, vias, layers, rects):
    index = 2
    while tokens[index] == "(":
        index = tokens.index(")", index) + 1
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ValueError(f"'+' expected at '{tokens[index]}'")
        keyword = tokens[index + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index += 3 if keyword == "SHIELD" else 2
            if tokens[index] == "+" and tokens[index + 1] == "RECT":
                layer = tokens[index + 2]
                (x1, y1, _), after = point(tokens, index + 3)
                (x2, y2, _), index = point(tokens, after)
                if layer in layers:
                    rects.append((layer, db.Box(x1, y1, x2, y2)))
                continue
            if tokens[index] == "+":
                raise ValueError(f"special wiring by {tokens[index + 1]} is not read")
            index = wire_path(tokens, index, vias, layers, rects)
            while tokens[index] == "NEW":
                index = wire_path(tokens, index + 1, vias, layers, rects)
        elif keyword in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "VOLTAGE"):
            index += 3
        elif keyword == "FIXEDBUMP":
            index += 2
        elif keyword == "PROPERTY":
            index += 4
        else:
            raise ValueError(f"unknown special net attribute {keyword}")


def read_def(path, lef_vias, strap_layers):
    design = {"units": None, "die": None, "rows": [], "components": [], "straps": [], "sections": set()}
    vias = set(lef_vias)
    closed = False
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if closed:
                raise DefError(f"line {number}: text after END DESIGN")
            keyword = words[0]
            try:
                if keyword == "END" and words[1:] == ["DESIGN"]:
                    closed = True
                elif keyword in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    declared = int(words[1])
                    count = 0
                    for start, tokens in statements(lines, keyword):
                        try:
                            if keyword == "VIAS":
                                vias.add(tokens[1])
                            elif keyword == "COMPONENTS":
                                design["components"].append(component(tokens))
                            else:
                                special_net(tokens, vias, strap_layers, design["straps"])
                        except (ValueError, IndexError) as error:
                            raise DefError(f"statement from line {start}: {error or 'it ends early'}: {' '.join(tokens[:12])}") from None
                        count += 1
                    if count != declared:
                        raise DefError(f"{keyword} declares {declared} statements and holds {count}")
                    design["sections"].add(keyword)
                elif keyword in SKIPPED_SECTIONS:
                    for _, skipped in lines:
                        if skipped.split() == ["END", keyword]:
                            break
                    else:
                        raise DefError(f"the file ends inside {keyword}")
                elif words[-1] != ";":
                    raise ValueError("statement does not end on its line")
                elif keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"]:
                        raise ValueError("UNITS DISTANCE MICRONS expected")
                    design["units"] = int(words[3])
                elif keyword == "DIEAREA":
                    corners = []
                    index = 1
                    while words[index] == "(":
                        spot, index = point(words, index)
                        corners.append(spot)
                    if len(corners) != 2:
                        raise ValueError("the die is not a rectangle")
                    design["die"] = db.Box(corners[0][0], corners[0][1], corners[1][0], corners[1][1])
                elif keyword == "ROW":
                    match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+)(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)? ;",
                                         " ".join(words))
                    if not match:
                        raise ValueError("unparsed ROW")
                    _, site, x, y, _, columns, rows, step_x, step_y = match.groups()
                    design["rows"].append((site, int(x), int(y), int(columns or 1), int(rows or 1),
                                           int(step_x or 0), int(step_y or 0)))
                elif keyword not in SKIPPED_STATEMENTS:
                    raise ValueError("unknown statement")
            except (ValueError, IndexError) as error:
                raise DefError(f"line {number}: {error}: {line.strip()[:80]}") from None
    for key, text in [("units", "UNITS"), ("die", "DIEAREA"), ("rows", "ROW")]:
        if not design[key]:
            raise DefError(f"no {text} statement")
    for section in ("COMPONENTS", "SPECIALNETS"):
        if section not in design["sections"]:
            raise DefError(f"no {section} section")
    if not closed:
        raise DefError("the file ends before END DESIGN")
    return design


def core_box(rows, sites, units):
    core = db.Box()
    for site, x, y, columns, rows_count, step_x, step_y in rows:
        if site not in sites:
            raise DefError(f"site {site} is in no LEF")
        width, height = (round(value * units) for value in sites[site])
        core += db.Box(x, y, x + (columns - 1) * step_x + width, y + (rows_count - 1) * step_y + height)
    return core


def classify(design, masters, units):
    groups = collections.defaultdict(list)
    macros = []
    left_out = 0
    for entry in design["components"]:
        master = masters.get(entry["master"])
        if master is None:
            raise DefError(f"master {entry['master']} of {entry['name']} is in no LEF")
        if entry["place"] is None:
            raise DefError(f"{entry['name']} is not placed")
        x, y, orient = entry["place"]
        width, height = (round(value * units) for value in master["size"])
        if orient in SWAPPED:
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if master["class"].startswith("BLOCK"):
            macros.append((entry["name"], entry["master"], box))
        elif master["class"] in LEFT_OUT:
            left_out += 1
        else:
            prefix = next((unit[0] for unit in UNITS if entry["name"].startswith(unit[0] + ".")), None)
            groups[prefix].append(box)
    missing = [unit[0] for unit in UNITS if not groups[unit[0]] and unit[0] not in OPTIONAL]
    if missing:
        raise DefError(f"no cell carries the unit prefix {', '.join(missing)}")
    if not macros:
        raise DefError("no macros")
    return groups, macros, left_out


def macro_role(name):
    for pattern, role in MACRO_ROLES:
        match = re.search(pattern, name)
        if match:
            return role.format(*match.groups())
    raise DefError(f"macro {name} has no role in the picture")


class Canvas:
    """Shapes on layers of their own style, in database units, within a frame drawn at a given pixel width."""

    def __init__(self, units, frame, width):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("floorplan")
        self.frame = frame
        self.pixel = frame.width() / width
        self.size = (width, round(frame.height() / self.pixel))
        self.styles = []

    def layer(self, fill, frame=None, dither=0, width=1, line_style=None):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame if frame is not None else fill, dither, width, line_style))
        return index

    def shape(self, layer, item):
        self.top.shapes(layer).insert(item)

    def at(self, x, y):
        """Pixel column and row of a point."""
        return round((x - self.frame.left) / self.pixel), round((self.frame.top - y) / self.pixel)

    def box(self, left, top, right, bottom):
        """Layout box of a pixel rectangle."""
        return db.Box(round(self.frame.left + left * self.pixel), round(self.frame.top - bottom * self.pixel),
                      round(self.frame.left + right * self.pixel), round(self.frame.top - top * self.pixel))

    def render(self):
        view = blank_view(self.layout)
        # the view paints its list in order, so the styles go in from the bottom up
        for index, fill, frame, dither, line_width, line_style in reversed(self.styles):
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = line_width
            if line_style is not None:
                node.line_style = line_style
            view.insert_layer(view.end_layers(), node)
        return view.get_pixels_with_options(*self.size, 0, 1, 1, self.frame.to_dtype(self.layout.dbu))


def blank_view(layout):
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.clear_layers()
    for name, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                        ("text-color", "#000000"), ("text-font", "0"), ("text-lazy-rendering", "false"), ("highres-mode", "false")]:
        view.set_config(name, value)
    return view


# The viewer's font is a bitmap font of a few fixed sizes. These settings (font size, oversampling)
# give lines of text 14 and 17 pixels high, descenders included, at any zoom.
FONT_SIZES = {14: (6, 3), 17: (4, 2)}


def glyphs(string, size):
    """A string in the viewer's font, black on white and cropped to its ink, as rows of grey levels."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("text")
    cell.shapes(layout.layer(1, 0)).insert(db.Text(string, db.Trans(0, 0)))
    view = blank_view(layout)
    view.set_config("default-font-size", str(FONT_SIZES[size][0]))
    node = lay.LayerPropertiesNode()
    node.source = "1/0"
    view.insert_layer(view.end_layers(), node)
    width = 12 * len(string) + 20
    height = 3 * size
    image = view.get_pixels_with_options(width, height, 0, FONT_SIZES[size][1], 1,
                                         db.DBox(-0.1, -height / 200, width / 100 - 0.1, height / 200))
    grey = [[image.pixel(x, y) & 0xff for x in range(width)] for y in range(height)]
    rows = [y for y in range(height) if min(grey[y]) < 255]
    columns = [x for x in range(width) if rows and min(grey[y][x] for y in rows) < 255]
    if not rows or columns[-1] == width - 1 or rows[0] == 0 or rows[-1] == height - 1:
        raise DefError(f"the text '{string}' did not render within its box")
    return [row[columns[0]:columns[-1] + 1] for row in grey[rows[0]:rows[-1] + 1]]


def stamp(image, text, left, top, upright=False, ink=INK):
    """Darken the picture with the text towards the ink colour; upright text reads from the bottom up."""
    width = len(text[0])
    for row, levels in enumerate(text):
        for column, level in enumerate(levels):
            if level == 255:
                continue
            x, y = (left + row, top + width - 1 - column) if upright else (left + column, top + row)
            if not (0 <= x < image.width() and 0 <= y < image.height()):
                raise DefError(f"text at pixel ({x}, {y}) leaves the picture")
            old = image.pixel(x, y)
            new = 0xff000000
            for shift in (16, 8, 0):
                channel = (old >> shift) & 0xff
                new |= (channel + (((ink >> shift) & 0xff) - channel) * (255 - level) // 255) << shift
            image.set_pixel(x, y, new)


def macro_label(role, instance, box_pixels):
    """Place the role and the instance, wrapped at its dots, across the long side of a macro."""
    left, top, right, bottom = box_pixels
    upright = bottom - top > right - left
    length = (bottom - top if upright else right - left) - 16
    depth = (right - left if upright else bottom - top) - 6
    parts = instance.split(".")
    lines = [parts[0]]
    for part in parts[1:]:
        if len(glyphs(f"{lines[-1]}.{part}", 14)[0]) <= length:
            lines[-1] += "." + part
        else:
            lines[-1] += "."
            lines.append(part)
    texts = [glyphs(role, 17)] + [glyphs(line, 14) for line in lines]
    gaps = [4] + [1] * (len(lines) - 1) + [0]
    stack = sum(len(text) for text in texts) + sum(gaps)
    if max(len(text[0]) for text in texts) > length or stack > depth:
        raise DefError(f"the label of {instance} does not fit the macro at this width")
    placed = []
    offset = -stack // 2
    for text, gap in zip(texts, gaps):
        along = len(text[0])
        if upright:
            placed.append((text, (left + right) // 2 + offset, (top + bottom - along) // 2, True))
        else:
            placed.append((text, (left + right - along) // 2, (top + bottom) // 2 + offset, False))
        offset += len(text) + gap
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the vias, the site, the cells and the macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--max-bytes", type=int, default=300_000)
    parser.add_argument("--strap-layers", nargs="+", default=["M8", "M9"])
    args = parser.parse_args()

    try:
        sites, masters, vias = read_lef(args.lef)
        design = read_def(args.def_file, vias, set(args.strap_layers))
        units = design["units"]
        core = core_box(design["rows"], sites, units)
        groups, macros, left_out = classify(design, masters, units)
        roles = {name: macro_role(name) for name, _, _ in macros}
        straps_drawn = collections.Counter(layer for layer, _ in design["straps"])
        absent = [layer for layer in args.strap_layers if not straps_drawn[layer]]
        if absent:
            raise DefError(f"no special wires on {', '.join(absent)}")

        # legend texts, in as few rows as fit the width
        entries = [(prefix, f"{text} ({prefix})") for prefix, text, _ in UNITS if groups[prefix]]
        entries += [(None, NEUTRAL[0]), ("straps", " and ".join(args.strap_layers) + " power straps"), ("macro", "SRAM macro"),
                    ("die", f"die {design['die'].width() / units:.2f} x {design['die'].height() / units:.2f} um"),
                    ("core", f"core {core.width() / units:.2f} x {core.height() / units:.2f} um")]
        texts = [glyphs(text, 14) for _, text in entries]
        swatch = 12
        for rows in range(3, len(entries) + 1):
            columns = [texts[start:start + rows] for start in range(0, len(texts), rows)]
            widths = [swatch + 6 + max(len(text[0]) for text in column) + 24 for column in columns]
            if sum(widths) <= args.width - 16:
                break
        else:
            raise DefError(f"the legend does not fit {args.width} pixels")
        row_pitch = 20

        die = design["die"]
        margin = die.width() // 80
        pixel = (die.width() + 2 * margin) / args.width
        legend = round((rows * row_pitch + 10) * pixel)
        canvas = Canvas(units, db.Box(die.left - margin, die.bottom - margin - legend, die.right + margin, die.top + margin),
                        args.width)

        die_layer = canvas.layer(0x000000, dither=1, width=2)
        core_layer = canvas.layer(0x606060, dither=1, width=1, line_style=2)
        macro_layer = canvas.layer(MACRO_FILL, frame=INK, width=2)
        strap_layer = canvas.layer(STRAP_COLOUR, frame=STRAP_FRAME, dither=3)
        layers = {prefix: canvas.layer(colour) for prefix, _, colour in UNITS}
        layers[None] = canvas.layer(NEUTRAL[1])
        layers["straps"] = strap_layer
        layers["macro"] = macro_layer
        layers["die"] = die_layer
        layers["core"] = core_layer

        # cells, straps, macros and outlines
        for prefix, boxes in groups.items():
            for box in boxes:
                canvas.shape(layers[prefix], box)
        for _, box in design["straps"]:
            canvas.shape(strap_layer, box)
        for name, _, box in macros:
            canvas.shape(macro_layer, box)

        labels = []
        for name, _, box in macros:
            pixels = canvas.at(box.left, box.top) + canvas.at(box.right, box.bottom)
            labels += macro_label(roles[name], name.removesuffix(".u_macro"), pixels)
        canvas.shape(die_layer, die)
        canvas.shape(core_layer, core)

        # legend swatches, column by column under the die
        legend_top = canvas.at(die.left, die.bottom - margin)[1] + 8
        for number, ((key, _), text) in enumerate(zip(entries, texts)):
            column = number // rows
            left = 8 + sum(widths[:column])
            top = legend_top + (number % rows) * row_pitch
            canvas.shape(layers[key], canvas.box(left, top, left + swatch, top + swatch))
            labels.append((text, left + swatch + 6, top + (swatch - len(text)) // 2 + 1, False))

        image = canvas.render()
        for text, left, top, upright in labels:
            stamp(image, text, left, top, upright)
    except (DefError, OSError) as error:
        print(f"{args.def_file}: {error}", file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    image.write_png(args.out)
    size = os.path.getsize(args.out)
    print(f"{args.out}: {image.width()} x {image.height()} pixels, {size} bytes, from {args.def_file}")
    for prefix, text, _ in UNITS:
        if not groups[prefix]:
            continue
        print(f"  {text + ' (' + prefix + ')':28} {len(groups[prefix]):7d} cells")
    print(f"  {'other cells':28} {len(groups[None]):7d} cells")
    print(f"  {'fill, decap and taps':28} {left_out:7d} cells, not drawn")
    for name, master, box in sorted(macros):
        print(f"  {roles[name]:28} {name} ({master})")
    print(f"  straps: {', '.join(f'{layer} {count}' for layer, count in sorted(straps_drawn.items()))}")
    if size > args.max_bytes:
        print(f"{args.out} is over {args.max_bytes} bytes", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
