# ----------------------------------------------------------------------------
# picture.py  Layout and congestion pictures of a level
# ----------------------------------------------------------------------------
# $PYTHON_EXE flow/picture.py DATA PNG TITLE --pixels N --font TTF
# DATA is written by picture.tcl. Everything is drawn as shapes in a scratch
# layout and rendered by KLayout, so no display is needed. KLayout's own
# stroke font has no lower case, so labels are cut from a TrueType font.
import argparse
import re
import struct
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# ============================================================================
# Unit groups
# ============================================================================
# Patterns on the instance name, backslashes removed. Repair buffers and
# clock cells go to the last group of a level whatever their name.
REPAIR = (r"^(hold|place|load_slew|wire|rebuffer|input|output|max_cap|max_length|fanout|split|clone|delaybuf)_?\d+"
          r"|^(eco_|port_buffer_|scan_enable_buffer_|scan_out_buffer_)")

GROUPS = {
    "scanner_lane": [
        ("front end",                     0x8fb4dc, r"^front[._]"),
        ("DFA",                           0xf2a0a0, r"^dfa[._]"),
        ("back end",                      0x9fd39a, r"^back[._]"),
        ("chunk summary",                 0xd3b3e0, r"^summary[._]"),
        ("port registers (root clock)",   0xff8c00, None),
        ("clock tree and repair buffers", 0xb8b8b8, REPAIR),
    ],
    "deflate_scanner": [
        ("stream FIFO",                   0x8fb4dc, r"^stream_(buffer|storage_gate)\."),
        ("result FIFO",                   0x9ddbd6, r"^result_(buffer|storage_gate)\."),
        ("packet decoder",                0xffc27f, r"^decoder(_gate)?\.|^feed_"),
        ("window crossbar",               0xf2a0a0, r"^crossbar(_gate)?\."),
        ("reconcile scheduler",           0x9fd39a, r"^scheduler(_gate)?\.|^chunk_|^refq_"),
        ("state stitcher",                0xd3b3e0, r"^stitcher(_gate)?\.|^summary_"),
        ("clock tree, resets and repair", 0xb8b8b8, r"^resets\.|" + REPAIR),
    ],
}
PORT_GROUP = "port registers (root clock)"
UNASSIGNED = ("no unit found", 0xe6e6e6, None)

# Nets with more pins than this (scan enable, resets, selects) carry no unit
PROPAGATION_FANOUT = 24

# Worse of the horizontal and vertical usage over capacity
CONGESTION_BINS = [
    (0.0, "below 20%",  0xffffff),
    (0.2, "20 to 40%",  0xd9f0d3),
    (0.4, "40 to 60%",  0xa6dba0),
    (0.6, "60 to 80%",  0xfee08b),
    (0.8, "80 to 90%",  0xfdae61),
    (0.9, "90 to 100%", 0xe8553a),
    (1.0, "over 100%",  0x7f0020),
]
NO_CAPACITY = ("no routing capacity", 0x6a6a6a)
FULL        = ("no free track in either direction", 0xa0a0a0)

# ============================================================================
# Style
# ============================================================================
DIE_FRAME    = 0x404040
MACRO_FILL   = 0xe8e8e8
MACRO_FRAME  = 0x101010
ROOT_TRUNK   = 0xc00000
GATED_TRUNK  = 0x000000
GATE_MARK    = 0xffd400
PORT_FRAME   = 0x9a4a00
TEXT         = 0x000000
PAPER        = 0xffffff

TITLE_PX      = 17
LEGEND_PX     = 14
LABEL_PX      = 14
LABEL_MAX_PX  = 26
LABEL_MIN_PX  = 10
MARGIN_PX     = 14
ROOT_LINE_PX  = 3.2
GATED_LINE_PX = 1.5
GATE_MARK_PX  = 9
CELL_GROW_PX  = 0.5


# ============================================================================
# Outline font
# ============================================================================
class OutlineFont:
    def __init__(self, path):
        try:
            data = open(path, "rb").read()
        except OSError as error:
            sys.exit(f"picture.py: font {path}: {error.strerror}")
        self.data = data
        tables = {}
        for number in range(struct.unpack(">H", data[4:6])[0]):
            tag, _, offset, _ = struct.unpack(">4sIII", data[12 + 16 * number:28 + 16 * number])
            tables[tag.decode("latin-1")] = offset
        for tag in ("head", "maxp", "hhea", "hmtx", "loca", "glyf", "cmap"):
            if tag not in tables:
                sys.exit(f"picture.py: {path} has no '{tag}' table, so it is no TrueType outline font")
        head = tables["head"]
        self.em = struct.unpack(">H", data[head + 18:head + 20])[0]
        long_loca = struct.unpack(">h", data[head + 50:head + 52])[0] == 1
        glyph_count = struct.unpack(">H", data[tables["maxp"] + 4:tables["maxp"] + 6])[0]
        metric_count = struct.unpack(">H", data[tables["hhea"] + 34:tables["hhea"] + 36])[0]
        hmtx, loca = tables["hmtx"], tables["loca"]
        self.advances = struct.unpack(f">{2 * metric_count}H", data[hmtx:hmtx + 4 * metric_count])[::2]
        if long_loca:
            self.loca = struct.unpack(f">{glyph_count + 1}I", data[loca:loca + 4 * (glyph_count + 1)])
        else:
            self.loca = [2 * value for value in
                         struct.unpack(f">{glyph_count + 1}H", data[loca:loca + 2 * (glyph_count + 1)])]
        self.glyf = tables["glyf"]
        self.glyph_of = self.read_cmap(tables["cmap"])
        self.cache = {}

    def read_cmap(self, cmap):
        data = self.data
        for number in range(struct.unpack(">H", data[cmap + 2:cmap + 4])[0]):
            platform, encoding, offset = struct.unpack(">HHI", data[cmap + 4 + 8 * number:cmap + 12 + 8 * number])
            table = cmap + offset
            if struct.unpack(">H", data[table:table + 2])[0] == 4 and (platform, encoding) in ((3, 1), (0, 3), (0, 4)):
                break
        else:
            sys.exit("picture.py: the font has no Unicode character map of format 4")
        segments = struct.unpack(">H", data[table + 6:table + 8])[0] // 2
        ends = struct.unpack(f">{segments}H", data[table + 14:table + 14 + 2 * segments])
        base = table + 16 + 2 * segments
        starts = struct.unpack(f">{segments}H", data[base:base + 2 * segments])
        deltas = struct.unpack(f">{segments}h", data[base + 2 * segments:base + 4 * segments])
        range_base = base + 4 * segments
        ranges = struct.unpack(f">{segments}H", data[range_base:range_base + 2 * segments])
        glyph_of = {}
        for code in range(32, 127):
            for number in range(segments):
                if starts[number] <= code <= ends[number]:
                    if ranges[number] == 0:
                        glyph = (code + deltas[number]) & 0xffff
                    else:
                        address = range_base + 2 * number + ranges[number] + 2 * (code - starts[number])
                        glyph = struct.unpack(">H", data[address:address + 2])[0]
                        glyph = (glyph + deltas[number]) & 0xffff if glyph else 0
                    glyph_of[chr(code)] = glyph
                    break
        return glyph_of

    def contours(self, glyph):
        data = self.data
        at = self.glyf + self.loca[glyph]
        if self.loca[glyph] == self.loca[glyph + 1]:
            return []
        count = struct.unpack(">h", data[at:at + 2])[0]

        # Composite glyph, components placed by offset only
        if count < 0:
            result = []
            at += 10
            while True:
                flags, component = struct.unpack(">HH", data[at:at + 4])
                if flags & 1:
                    dx, dy = struct.unpack(">hh", data[at + 4:at + 8])
                    at += 8
                else:
                    dx, dy = struct.unpack(">bb", data[at + 4:at + 6])
                    at += 6
                at += 2 if flags & 0x8 else 4 if flags & 0x40 else 8 if flags & 0x80 else 0
                result += [[(x + dx, y + dy, on) for x, y, on in contour] for contour in self.contours(component)]
                if not flags & 0x20:
                    return result

        # Simple glyph
        ends = struct.unpack(f">{count}H", data[at + 10:at + 10 + 2 * count])
        at += 10 + 2 * count
        at += 2 + struct.unpack(">H", data[at:at + 2])[0]
        flags = []
        while len(flags) < ends[-1] + 1:
            flag = data[at]
            at += 1
            flags.append(flag)
            if flag & 0x8:
                flags += [flag] * data[at]
                at += 1
        axes = []
        for short, same in ((0x2, 0x10), (0x4, 0x20)):
            value, values = 0, []
            for flag in flags:
                if flag & short:
                    value += data[at] if flag & same else -data[at]
                    at += 1
                elif not flag & same:
                    value += struct.unpack(">h", data[at:at + 2])[0]
                    at += 2
                values.append(value)
            axes.append(values)
        result, first = [], 0
        for last in ends:
            result.append([(axes[0][i], axes[1][i], flags[i] & 1) for i in range(first, last + 1)])
            first = last + 1
        return result

    def glyph(self, char):
        if char not in self.cache:
            region = db.Region()
            for contour in self.contours(self.glyph_of.get(char, 0)):
                region ^= db.Region(db.Polygon([db.Point(x, y) for x, y in flatten(contour)]))
            self.cache[char] = region
        return self.cache[char]

    def advance(self, char):
        return self.advances[min(self.glyph_of.get(char, 0), len(self.advances) - 1)]

    def width(self, string, size_px):
        return sum(self.advance(char) for char in string) * size_px / self.em


def flatten(contour, steps=5):
    # Quadratic spline, with an on-curve point implied between two controls
    points = list(contour)
    if not any(on for _, _, on in points):
        points.insert(0, ((points[0][0] + points[1][0]) / 2, (points[0][1] + points[1][1]) / 2, 1))
    while not points[0][2]:
        points = points[1:] + points[:1]
    points.append(points[0])
    result = [points[0][:2]]
    control = None
    for x, y, on in points[1:]:
        if on:
            if control is None:
                result.append((x, y))
            else:
                result += quadratic(result[-1], control, (x, y), steps)
            control = None
        else:
            if control is not None:
                result += quadratic(result[-1], control, ((control[0] + x) / 2, (control[1] + y) / 2), steps)
            control = (x, y)
    return [(round(x), round(y)) for x, y in result[:-1]]


def quadratic(start, control, end, steps):
    points = []
    for step in range(1, steps + 1):
        t = step / steps
        points.append(((1 - t) ** 2 * start[0] + 2 * (1 - t) * t * control[0] + t * t * end[0],
                       (1 - t) ** 2 * start[1] + 2 * (1 - t) * t * control[1] + t * t * end[1]))
    return points


# ============================================================================
# Reading
# ============================================================================
def read_data(path):
    data = {"macros": [], "cells": [], "nets": [], "clocks": [], "gcells": {}}
    clock = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        try:
            if key in ("design", "view"):
                data[key] = fields[1]
            elif key == "units":
                data["units"] = int(fields[1])
            elif key == "die":
                data["die"] = [int(value) for value in fields[1:5]]
            elif key == "macro":
                data["macros"].append((fields[1].replace("\\", ""), fields[2], [int(value) for value in fields[3:7]]))
            elif key == "cell":
                data["cells"].append((fields[2].replace("\\", ""), fields[3], [int(value) for value in fields[4:8]]))
            elif key == "net":
                data["nets"].append([int(value) for value in fields[1:]])
            elif key == "clock":
                clock = {"name": fields[1], "gated": fields[2] == "1", "driver": fields[3],
                         "driver_name": fields[4].replace("\\", ""),
                         "driver_xy": (int(float(fields[5])), int(float(fields[6]))),
                         "loads": [], "segments": []}
                data["clocks"].append(clock)
            elif key == "load":
                clock["loads"].append((fields[1], fields[2].replace("\\", ""),
                                       int(float(fields[3])), int(float(fields[4]))))
            elif key == "segment":
                clock["segments"].append(tuple(int(value) for value in fields[1:5]))
            elif key in ("grid_x", "grid_y"):
                data[key] = [int(value) for value in fields[1:]]
            elif key == "gcells":
                data["gcells"][int(fields[1])] = [float(value) for value in fields[2:]]
            else:
                raise ValueError(f"unknown record '{key}'")
        except (ValueError, IndexError, TypeError) as error:
            sys.exit(f"picture.py: {path}:{number}: {error}")
    for key in ("design", "view", "units", "die"):
        if key not in data:
            sys.exit(f"picture.py: no '{key}' record in {path}")
    return data


# ============================================================================
# Clock trunk and unit groups
# ============================================================================
def trunk_nets(clocks):
    # The tree less the nets that reach a register or an SRAM clock pin
    # and the nets that feed the buffers driving those
    leaf = {clock["name"] for clock in clocks
            if any(kind in ("register", "memory") for kind, *_ in clock["loads"])}
    leaf_buffers = {clock["driver_name"] for clock in clocks
                    if clock["name"] in leaf and clock["driver"] == "buffer"}
    trunk = []
    for clock in clocks:
        if clock["name"] in leaf:
            continue
        if any(kind == "buffer" and name in leaf_buffers for kind, name, *_ in clock["loads"]):
            continue
        if not any(kind in ("buffer", "gate", "block") for kind, *_ in clock["loads"]):
            continue
        trunk.append(clock)
    return trunk


def cell_groups(data):
    groups = GROUPS[data["design"]]
    names = [name for name, _, _ in groups]
    patterns = [(index, re.compile(pattern)) for index, (_, _, pattern) in enumerate(groups) if pattern]
    last = len(groups) - 1
    port = names.index(PORT_GROUP) if PORT_GROUP in names else None
    root_registers = {name for clock in data["clocks"] if not clock["gated"]
                      for kind, name, *_ in clock["loads"] if kind == "register"}

    # Seeds from names, then clock cells, repair buffers and root registers
    unit = [None] * len(data["cells"])
    fixed = [None] * len(data["cells"])
    for index, (name, kind, _) in enumerate(data["cells"]):
        for group, pattern in patterns:
            if pattern.search(name):
                if group == last:
                    fixed[index] = last
                else:
                    unit[index] = group
                break
        if kind in ("clock", "gate"):
            fixed[index] = last
        elif port is not None and kind == "register" and name in root_registers:
            fixed[index] = port
    seeded = sum(group is not None for group in unit)

    # Cells without a unit in their name take the most common unit of their
    # net neighbours, wave by wave outwards from the named cells. Repair
    # buffers pass a unit on but keep their own group.
    neighbours = defaultdict(list)
    for net in data["nets"]:
        members = [member for member in net if member >= 0]
        if len(members) <= PROPAGATION_FANOUT:
            for member in members:
                neighbours[member].append(members)
    frontier = {index for index, group in enumerate(unit) if group is not None}
    while frontier:
        candidates = {other for index in frontier for members in neighbours[index]
                      for other in members if unit[other] is None}
        votes = {}
        for candidate in candidates:
            count = Counter(unit[other] for members in neighbours[candidate]
                            for other in members if unit[other] is not None)
            votes[candidate] = count.most_common(1)[0][0]
        for candidate, group in votes.items():
            unit[candidate] = group
        frontier = set(votes)

    result = []
    for index in range(len(data["cells"])):
        if fixed[index] is not None:
            result.append(fixed[index])
        elif unit[index] is not None:
            result.append(unit[index])
        else:
            result.append(len(groups))
    return result, seeded


# ============================================================================
# Canvas
# ============================================================================
class Canvas:
    def __init__(self, data, pixels, legend_entries, font):
        self.font = font
        self.units = data["units"]
        self.die = data["die"]
        self.layout = db.Layout()
        self.layout.dbu = 1 / self.units
        self.top = self.layout.create_cell("PICTURE")
        self.layers = []
        self.frame(pixels, legend_entries)

    def frame(self, pixels, legend_entries):
        # Title above and legend below the die, PIXELS on the long side
        die, units = self.die, self.units
        width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
        title_px = TITLE_PX * 2.4
        self.row_px = LEGEND_PX * 1.75
        self.columns = 3 if width > 1.4 * height else 2
        rows = -(-legend_entries // self.columns)
        frame_px = title_px + 3 * MARGIN_PX + rows * self.row_px
        self.scale = min((pixels - 2 * MARGIN_PX) / width, (pixels - frame_px) / height)
        self.width = int(width * self.scale + 2 * MARGIN_PX)
        self.height = int(height * self.scale + frame_px)
        self.legend_origin = (die[0], die[1] - self.span(MARGIN_PX))
        self.left = die[0] - self.span(MARGIN_PX)
        self.upper = die[3] + self.span(title_px)

    def span(self, pixels):
        return pixels / self.scale * self.units

    def layer(self, fill, frame=None, frame_px=1, solid=True):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, fill if frame is None else frame, frame_px, solid))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

    def text(self, layer, string, x, y, size_px, rotate=False):
        # x, y is the start of the baseline, and rotated text runs upwards
        magnification = self.span(size_px) / self.font.em
        pen = 0
        shapes = db.Region()
        for char in string:
            if rotate:
                trans = db.ICplxTrans(magnification, 90, False, int(x), int(y + pen))
            else:
                trans = db.ICplxTrans(magnification, 0, False, int(x + pen), int(y))
            shapes += self.font.glyph(char).transformed(trans)
            pen += self.font.advance(char) * magnification
        self.top.shapes(layer).insert(shapes)
        return shapes.bbox()

    def text_width(self, string, size_px):
        return self.font.width(string, size_px)

    def render(self, path):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, frame_px, solid in self.layers:
            props = lay.LayerProperties()
            props.source_layer_index = index
            props.source_cellview = 0
            props.fill_color = fill
            props.frame_color = frame
            props.width = frame_px
            props.dither_pattern = 0 if solid else 1
            view.insert_layer(view.end_layers(), props)
        for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                            ("grid-show-ruler", "false"), ("text-visible", "false"),
                            ("cell-box-visible", "false")):
            view.set_config(name, value)
        view.max_hier()
        box = db.DBox(self.left / self.units, self.upper / self.units - self.height / self.scale,
                      self.left / self.units + self.width / self.scale, self.upper / self.units)
        view.save_image_with_options(path, self.width, self.height, 0, 2, 0, box, False)


# ============================================================================
# Labels, title and legend
# ============================================================================
def wrap_name(canvas, name, limit_px, size_px):
    # Break after the hierarchy dots, so that every line keeps whole names
    lines = [""]
    for part in re.findall(r"[^.]+\.?", name):
        if lines[-1] and canvas.text_width(lines[-1] + part, size_px) > limit_px:
            lines.append("")
        lines[-1] += part
    return lines


def fit_label(canvas, name, along_px, across_px):
    for size in range(min(LABEL_MAX_PX, max(LABEL_PX, int(across_px / 5))), LABEL_MIN_PX - 1, -1):
        lines = wrap_name(canvas, name, along_px - 10, size)
        if max(canvas.text_width(line, size) for line in lines) <= along_px - 10 \
                and len(lines) * size * 1.25 <= across_px - 8:
            return size, lines
    return None, None


def label_macros(canvas, macros):
    die = canvas.die
    for name, _, (x0, y0, x1, y1) in macros:
        width_px = (x1 - x0) / canvas.units * canvas.scale
        height_px = (y1 - y0) / canvas.units * canvas.scale
        rotate = height_px > width_px * 1.3
        size, lines = fit_label(canvas, name, *((height_px, width_px) if rotate else (width_px, height_px)))
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        pitch = canvas.span((size or LABEL_PX) * 1.25)
        if size is None:
            # A macro too small for its name is labelled below, or above
            # when the die edge is below
            rotate, size = False, LABEL_PX
            lines = wrap_name(canvas, name, max(width_px, 150), size)
            along = canvas.span(max(canvas.text_width(line, size) for line in lines))
            across = len(lines) * pitch
            gap = canvas.span(8)
            if y0 - gap - across > die[1]:
                centre_y = y0 - gap - across / 2
            else:
                centre_y = y1 + gap + across / 2
            centre_x = min(max(centre_x, die[0] + along / 2 + gap), die[2] - along / 2 - gap)
        block = db.Box()
        for number, line in enumerate(lines):
            # Baselines sit a third of a line below the line's centre
            offset = (len(lines) / 2 - number - 0.5) * pitch - 0.3 * pitch
            length = canvas.span(canvas.text_width(line, size))
            if rotate:
                block += canvas.text(canvas.text_layer, line, centre_x - offset, centre_y - length / 2, size, True)
            else:
                block += canvas.text(canvas.text_layer, line, centre_x - length / 2, centre_y + offset, size)
        canvas.top.shapes(canvas.paper_layer).insert(block.enlarged(int(canvas.span(4)), int(canvas.span(4))))


def draw_frame(canvas, title, entries):
    # Each entry is a layer, a function drawing its swatch or None, and a text
    legend_px = max(canvas.text_width(text, LEGEND_PX) for _, text in entries) + LEGEND_PX * 2
    if legend_px * canvas.columns > canvas.width - 2 * MARGIN_PX:
        sys.exit(f"picture.py: the legend needs {legend_px:.0f} pixels a column and has "
                 f"{(canvas.width - 2 * MARGIN_PX) / canvas.columns:.0f}")
    canvas.text(canvas.text_layer, title, canvas.left + canvas.span(MARGIN_PX),
                canvas.upper - canvas.span(TITLE_PX * 1.6), TITLE_PX)
    row = canvas.span(canvas.row_px)
    swatch = canvas.span(LEGEND_PX * 1.05)
    column = canvas.span((canvas.width - 2 * MARGIN_PX) / canvas.columns)
    rows = -(-len(entries) // canvas.columns)
    for number, (layer, text) in enumerate(entries):
        x = canvas.legend_origin[0] + (number // rows) * column
        y = canvas.legend_origin[1] - (number % rows + 1) * row
        if callable(layer):
            layer(x, y, swatch)
        elif layer is not None:
            canvas.box(layer, x, y, x + swatch, y + swatch)
            canvas.box(canvas.outline_layer, x, y, x + swatch, y + swatch)
        canvas.text(canvas.text_layer, text, x + swatch + canvas.span(LEGEND_PX * 0.6), y + swatch * 0.12, LEGEND_PX)


# ============================================================================
# Pictures
# ============================================================================
def draw_layout(data, png, title, pixels, font):
    groups = GROUPS[data["design"]] + [UNASSIGNED]
    group_of, seeded = cell_groups(data)
    counts = Counter(group_of)
    if not data["clocks"]:
        sys.exit("picture.py: no core clock nets in the data")
    trunk = trunk_nets(data["clocks"])
    shown = [index for index in range(len(groups)) if counts[index] or index < len(groups) - 1]

    canvas = Canvas(data, pixels, len(shown) + 5, font)
    die_layer = canvas.layer(0xffffff, DIE_FRAME, 1)

    # Clock and repair cells are drawn below the units and the port
    # registers above them. Port registers are few and small, so they are
    # framed as well.
    names = [name for name, _, _ in groups]
    order = [len(groups) - 2, len(groups) - 1] + list(range(len(groups) - 2))
    if PORT_GROUP in names:
        order.remove(names.index(PORT_GROUP))
        order.append(names.index(PORT_GROUP))
    group_layers = [None] * len(groups)
    for index in order:
        frame = PORT_FRAME if names[index] == PORT_GROUP else None
        group_layers[index] = canvas.layer(groups[index][1], frame, 1)
    macro_layer = canvas.layer(MACRO_FILL, MACRO_FRAME, 2)
    gated_layer = canvas.layer(GATED_TRUNK)
    root_layer = canvas.layer(ROOT_TRUNK)
    gate_layer = canvas.layer(GATE_MARK, 0x000000, 1)
    canvas.paper_layer = canvas.layer(PAPER, 0x707070, 1)
    canvas.outline_layer = canvas.layer(0x000000, 0x505050, 1, solid=False)
    canvas.text_layer = canvas.layer(TEXT)

    # Cells grown by half a pixel, so that a unit reads as an area
    canvas.box(die_layer, *data["die"])
    regions = [db.Region() for _ in groups]
    for (_, _, cell_box), group in zip(data["cells"], group_of):
        regions[group].insert(db.Box(*cell_box))
    grow = int(canvas.span(CELL_GROW_PX))
    for index, region in enumerate(regions):
        if names[index] == PORT_GROUP:
            canvas.top.shapes(group_layers[index]).insert(region)
        else:
            canvas.top.shapes(group_layers[index]).insert(region.sized(grow))
    for _, _, macro_box in data["macros"]:
        canvas.box(macro_layer, *macro_box)

    # Trunk as routed, or from driver to loads where it is not routed
    for clock in trunk:
        layer = gated_layer if clock["gated"] else root_layer
        line = int(canvas.span(GATED_LINE_PX if clock["gated"] else ROOT_LINE_PX))
        paths = clock["segments"] or [clock["driver_xy"] + (x, y) for _, _, x, y in clock["loads"]]
        for x0, y0, x1, y1 in paths:
            canvas.top.shapes(layer).insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], line, line // 2, line // 2))
    mark = canvas.span(GATE_MARK_PX)
    for clock in data["clocks"]:
        if clock["driver"] == "gate":
            x, y = clock["driver_xy"]
            canvas.box(gate_layer, x - mark / 2, y - mark / 2, x + mark / 2, y + mark / 2)

    label_macros(canvas, data["macros"])

    def trunk_swatch(layer, width_px):
        return lambda x, y, size: canvas.box(layer, x, y + size / 2 - canvas.span(width_px) / 2,
                                             x + size, y + size / 2 + canvas.span(width_px) / 2)
    macro_word = "SRAM" if data["design"] == "scanner_lane" else "lane"
    entries = [(group_layers[index], f"{groups[index][0]} ({counts[index]:,} cells)") for index in shown]
    entries += [
        (macro_layer, f"{macro_word} and its instance name"),
        (trunk_swatch(root_layer, ROOT_LINE_PX), "core clock trunk, root to gates"),
        (trunk_swatch(gated_layer, GATED_LINE_PX), "core clock trunk, below the gates"),
        (gate_layer, "clock gate"),
    ]
    if not trunk:
        # Before clock tree synthesis every net of the tree reaches registers
        entries[-3:-1] = [(None, "no clock trunk before clock tree synthesis")]
    entries.append((None, f"{seeded:,} cells grouped by name, the rest by net"))
    draw_frame(canvas, title, entries)
    canvas.render(png)
    print(f"picture.py: {png}, {len(data['cells'])} cells, {len(trunk)} trunk nets, "
          f"{canvas.width} x {canvas.height} pixels")


def draw_congestion(data, png, title, pixels, font):
    grid_x, grid_y = data.get("grid_x", []), data.get("grid_y", [])
    if not grid_x or len(data["gcells"]) != len(grid_y) \
            or any(len(row) != 4 * len(grid_x) for row in data["gcells"].values()):
        sys.exit(f"picture.py: the gcell rows do not match the {len(grid_x)} x {len(grid_y)} grid")

    canvas = Canvas(data, pixels, len(CONGESTION_BINS) + 6, font)
    die_layer = canvas.layer(0xffffff, DIE_FRAME, 1)
    bin_layers = [canvas.layer(color) for _, _, color in CONGESTION_BINS]
    none_layer = canvas.layer(NO_CAPACITY[1])
    full_layer = canvas.layer(FULL[1])
    macro_layer = canvas.layer(MACRO_FILL, MACRO_FRAME, 2, solid=False)
    canvas.paper_layer = canvas.layer(PAPER, 0x707070, 1)
    canvas.outline_layer = canvas.layer(0x000000, 0x505050, 1, solid=False)
    canvas.text_layer = canvas.layer(TEXT)
    canvas.box(die_layer, *data["die"])

    edges_x = grid_x + [data["die"][2]]
    edges_y = grid_y + [data["die"][3]]
    regions = [db.Region() for _ in CONGESTION_BINS]
    none_region = db.Region()
    full_region = db.Region()
    counts = Counter()
    for y, row in data["gcells"].items():
        for x in range(len(grid_x)):
            h_use, h_cap, v_use, v_cap = row[4 * x:4 * x + 4]
            ratios = [use / cap if cap > 0 else float("inf")
                      for use, cap in ((h_use, h_cap), (v_use, v_cap)) if cap > 0 or use > 0]
            cell = db.Box(edges_x[x], edges_y[y], edges_x[x + 1], edges_y[y + 1])
            if not ratios:
                none_region.insert(cell)
                counts["none"] += 1
                continue
            # The stored usage counts blocked tracks, so a gcell under a
            # macro that blocks every layer shows as full, not congested
            if h_cap > 0 and v_cap > 0 and h_use == h_cap and v_use == v_cap:
                full_region.insert(cell)
                counts["full"] += 1
                continue
            ratio = max(ratios)
            if ratio > 1.0:
                level = len(CONGESTION_BINS) - 1
            else:
                level = max(index for index, (low, _, _) in enumerate(CONGESTION_BINS[:-1]) if ratio >= low)
            regions[level].insert(cell)
            counts[level] += 1
    for layer, region in zip(bin_layers, regions):
        canvas.top.shapes(layer).insert(region.merged())
    canvas.top.shapes(none_layer).insert(none_region.merged())
    canvas.top.shapes(full_layer).insert(full_region.merged())
    for _, _, macro_box in data["macros"]:
        canvas.box(macro_layer, *macro_box)
    label_macros(canvas, data["macros"])

    total = len(grid_x) * len(grid_y)
    gcell_um = (grid_x[1] - grid_x[0]) / data["units"] if len(grid_x) > 1 else 0
    macro_word = "SRAM" if data["design"] == "scanner_lane" else "lane"
    entries = [(layer, f"{label} ({counts[index] / total:.1%} of gcells)")
               for index, (layer, (_, label, _)) in enumerate(zip(bin_layers, CONGESTION_BINS))]
    entries += [
        (full_layer, f"{FULL[0]} ({counts['full'] / total:.1%})"),
        (none_layer, f"{NO_CAPACITY[0]} ({counts['none'] / total:.1%})"),
        (macro_layer, f"{macro_word} and its instance name"),
        (None, "usage over capacity, the worse direction"),
        (None, "blocked tracks count as used"),
        (None, f"{len(grid_x)} x {len(grid_y)} gcells of {gcell_um:.2f} um"),
    ]
    draw_frame(canvas, title, entries)
    canvas.render(png)
    print(f"picture.py: {png}, {total} gcells, {counts[len(CONGESTION_BINS) - 1]} over capacity, "
          f"{canvas.width} x {canvas.height} pixels")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("png")
    parser.add_argument("title")
    parser.add_argument("--pixels", type=int, default=1000)
    parser.add_argument("--font", required=True)
    arguments = parser.parse_args()
    data = read_data(arguments.data)
    if data["design"] not in GROUPS:
        sys.exit(f"picture.py: no unit groups for {data['design']}")
    if data["view"] not in ("layout", "congestion"):
        sys.exit(f"picture.py: unknown view '{data['view']}'")
    font = OutlineFont(arguments.font)
    draw = draw_congestion if data["view"] == "congestion" else draw_layout
    draw(data, arguments.png, arguments.title, arguments.pixels, font)


if __name__ == "__main__":
    main()
