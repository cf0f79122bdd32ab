#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_tables.py  Pin and placement tables of the integration notes
# ----------------------------------------------------------------------------
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

OPENROAD = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"]
REGION   = re.compile(r"^\.\. begin generated: (\S+)\n.*?^\.\. end generated: \1\n", re.S | re.M)
BIT      = re.compile(r"^(.*)\[(\d+)\]$")
GAP      = 0.0015

# The top's pins, supply shapes and hardened blocks, one line each
TOP_DUMP = r"""
read_db $::env(PIN_TABLES_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "die [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName]\
                  [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        puts "block [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [$inst getOrient]\
              [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
puts "dump done"
"""

Pin = collections.namedtuple("Pin", "name direction use layer x_low y_low x_high y_high")


def fail(message):
    print(f"pin_tables.py: {message}")
    sys.exit(1)


# ============================================================================
# Readers
# ============================================================================
def read_lef(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}", text, re.S | re.M)
    if not body:
        fail(f"{path}: no MACRO {macro}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body.group(1))
    pins = []
    for name, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", block).group(1)
        use = re.search(r"USE (\w+)", block).group(1)
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x_low, y_low, x_high, y_high = map(float, words[1:5])
                pins.append(Pin(name, direction, use, layer, x_low, y_low, x_high, y_high))
    if not size or not pins:
        fail(f"{path}: no size or no pins in MACRO {macro}")
    return float(size.group(1)), float(size.group(2)), pins


def read_odb(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(TOP_DUMP)
    try:
        result = subprocess.run(OPENROAD + [script.name], capture_output=True, text=True,
                                env=dict(os.environ, PIN_TABLES_ODB=path))
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "dump done" not in lines:
        fail(f"openroad could not read {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    pins, blocks = [], []
    for line in lines:
        words = line.split()
        if words[:1] == ["die"]:
            dbu = float(words[1])
            width, height = float(words[4]) / dbu, float(words[5]) / dbu
        elif words[:1] == ["pin"]:
            use = {"SIGNAL": "SIGNAL", "CLOCK": "SIGNAL", "POWER": "POWER", "GROUND": "GROUND"}.get(words[3], words[3])
            pins.append(Pin(words[1], words[2], use, words[4], *(float(value) / dbu for value in words[5:9])))
        elif words[:1] == ["block"]:
            blocks.append((words[1], words[2], words[3], *(float(value) / dbu for value in words[4:8])))
    if not pins:
        fail(f"{path}: no pins")
    return width, height, pins, blocks


# ============================================================================
# Tables
# ============================================================================
def table(caption, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", "", "   " + rule,
             "   " + "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines += ["   " + rule, ""]
    return lines


def edge_of(pin, width, height):
    if pin.x_low <= GAP:
        return "west"
    if pin.x_high >= width - GAP:
        return "east"
    if pin.y_low <= GAP:
        return "south"
    if pin.y_high >= height - GAP:
        return "north"
    fail(f"pin {pin.name} does not touch an edge of the outline")


def position(pin, edge):
    if edge in ("west", "east"):
        return (pin.y_low + pin.y_high) / 2
    return (pin.x_low + pin.x_high) / 2


def runs(points):
    """Stretches of bits, in bit order, at one pitch."""
    stretches = []
    for bit, place in points:
        if stretches:
            stretch = stretches[-1]
            if len(stretch) == 1 or abs((place - stretch[-1][1]) - (stretch[1][1] - stretch[0][1])) < GAP:
                if abs(place - stretch[-1][1]) > GAP:
                    stretch.append((bit, place))
                    continue
        stretches.append([(bit, place)])
    return stretches


def describe(stretch, axis):
    (first_bit, first), (last_bit, last) = stretch[0], stretch[-1]
    if len(stretch) == 1:
        return f"bit {first_bit} at {axis} {first:.3f}"
    pitch = abs(stretch[1][1] - stretch[0][1])
    return f"bits {first_bit} to {last_bit} at {axis} {first:.3f} to {last:.3f}, pitch {pitch:.3f}"


def signal_rows(pins, width, height):
    shapes = collections.Counter(pin.name for pin in pins)
    several = [name for name, count in shapes.items() if count > 1]
    if several:
        fail(f"signal pins of more than one shape: {', '.join(sorted(several)[:5])}")
    buses = collections.OrderedDict()
    for pin in sorted(pins, key=lambda pin: pin.name):
        match = BIT.match(pin.name)
        name, bit = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        buses.setdefault(name, []).append((bit, pin))
    rows, irregular = [], []
    for name, members in buses.items():
        members.sort(key=lambda member: -1 if member[0] is None else member[0])
        pins_here = [pin for bit, pin in members]
        edges = {edge_of(pin, width, height) for pin in pins_here}
        layers = {pin.layer for pin in pins_here}
        sizes = {(round(pin.x_high - pin.x_low, 3), round(pin.y_high - pin.y_low, 3)) for pin in pins_here}
        directions = {pin.direction.lower() for pin in pins_here}
        if len(edges) != 1 or len(layers) != 1 or len(directions) != 1:
            fail(f"bus {name} spans several edges, layers or directions")
        edge = edges.pop()
        axis = "y" if edge in ("west", "east") else "x"
        points = [(bit, position(pin, edge)) for bit, pin in members]
        bits = [bit for bit, pin in members]
        label = name if bits[0] is None else f"{name}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{name}[{bits[0]}]"
        size = " or ".join(f"{x:.3f} x {y:.3f}" for x, y in sorted(sizes))
        if bits[0] is None:
            place = f"{axis} {points[0][1]:.3f}"
        else:
            stretches = runs(points)
            if len(stretches) > 2 and min(len(stretch) for stretch in stretches) < 3:
                places = [place for bit, place in points]
                place = f"{axis} {min(places):.3f} to {max(places):.3f}, bit by bit below"
                irregular.append((name, dict(points)))
            else:
                place = "; ".join(describe(stretch, axis) for stretch in stretches)
        rows.append([f"``{label}``", directions.pop(), layers.pop(), edge, len(pins_here), size, place])
    return rows, irregular


def supply_rows(pins, width, height):
    groups = collections.OrderedDict()
    for pin in sorted(pins, key=lambda pin: (pin.name, pin.layer)):
        groups.setdefault((pin.name, pin.layer), []).append(pin)
    rows = []
    for (name, layer), shapes in groups.items():
        # Stubs at the outline
        stubs = collections.defaultdict(list)
        for shape in shapes:
            if min(shape.x_high - shape.x_low, shape.y_high - shape.y_low) < 0.1 and \
               max(shape.x_high - shape.x_low, shape.y_high - shape.y_low) < 2.0:
                edge = edge_of(shape, width, height)
                size = f"{shape.x_high - shape.x_low:.3f} x {shape.y_high - shape.y_low:.3f}"
                stubs[(edge, size)].append(position(shape, edge))
        for (edge, size), centres in sorted(stubs.items()):
            centres.sort()
            axis = "y" if edge in ("west", "east") else "x"
            pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            pitch = f"pitch {pitches[0]:.3f}" if len(pitches) == 1 else \
                    f"pitch {pitches[0]:.3f} to {pitches[-1]:.3f}"
            rows.append([name, layer, len(centres), f"pins on the {edge} edge, {size}",
                         f"{axis} {centres[0]:.3f} to {centres[-1]:.3f}, {pitch}"])
        shapes = [shape for shape in shapes
                  if not (min(shape.x_high - shape.x_low, shape.y_high - shape.y_low) < 0.1 and
                          max(shape.x_high - shape.x_low, shape.y_high - shape.y_low) < 2.0)]
        strips = collections.defaultdict(list)
        for shape in shapes:
            vertical = (shape.y_high - shape.y_low) > (shape.x_high - shape.x_low)
            key = (vertical, round(shape.x_low, 3), round(shape.x_high, 3)) if vertical else \
                  (vertical, round(shape.y_low, 3), round(shape.y_high, 3))
            strips[key].append(shape)
        by_kind = collections.defaultdict(list)
        for (vertical, low, high), pieces in strips.items():
            span = (min(piece.y_low for piece in pieces), max(piece.y_high for piece in pieces)) if vertical else \
                   (min(piece.x_low for piece in pieces), max(piece.x_high for piece in pieces))
            by_kind[(vertical, round(high - low, 3), round(span[0], 3), round(span[1], 3))].append(
                ((low + high) / 2, len(pieces)))
        for (vertical, strip_width, start, end), strips_here in sorted(by_kind.items()):
            centres = sorted(centre for centre, count in strips_here)
            pieces = {count for centre, count in strips_here}
            axis, along = ("x", "y") if vertical else ("y", "x")
            pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            place = f"{axis} {centres[0]:.3f}" if len(centres) == 1 else \
                    f"{axis} {centres[0]:.3f} to {centres[-1]:.3f}, pitch " + " or ".join(f"{p:.3f}" for p in pitches)
            shape = f"{'vertical' if vertical else 'horizontal'}, {strip_width:.3f} wide, {along} {start:.3f} to {end:.3f}"
            if pieces != {1}:
                shape += ", in " + " or ".join(str(count) for count in sorted(pieces)) + " pieces"
            rows.append([name, layer, len(centres), shape, place])
    return rows


# Buses placed out of bit order, one row a bit. Only the scan ports are
# placed so (the pin placer's choice), and any other bus fails.
def scan_table(caption, irregular, axis):
    scan = dict(irregular)
    if set(scan) != {"scan_in", "scan_out"}:
        fail(f"pins out of bit order: {', '.join(sorted(scan)) or 'none'}; scan_in and scan_out expected")
    bits = sorted(set(scan["scan_in"]) | set(scan["scan_out"]))
    if bits != sorted(scan["scan_in"]) or bits != sorted(scan["scan_out"]):
        fail("scan_in and scan_out differ in their bits")
    rows = [[bit, f"{scan['scan_in'][bit]:.3f}", f"{scan['scan_out'][bit]:.3f}"] for bit in bits]
    return table(caption, ["Bit", f"``scan_in`` {axis} (um)", f"``scan_out`` {axis} (um)"], rows)


# ============================================================================
# Regions of the document
# ============================================================================
def generated(note, lines):
    return [f".. {note}", ""] + lines


def main():
    parser = argparse.ArgumentParser(description="pin and placement tables of doc/integration.rst")
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--lane-run", required=True, help="run that wrote the lane LEF")
    parser.add_argument("--top-run", required=True, help="run that wrote the top database")
    parser.add_argument("--doc", default="doc/integration.rst")
    args = parser.parse_args()

    lane_width, lane_height, lane_pins = read_lef(args.lane_lef, "scanner_lane")
    top_width, top_height, top_pins, blocks = read_odb(args.top_odb)
    lane_note = f"Generated by flow/pin_tables.py from the lane LEF of run {args.lane_run}; not edited by hand."
    top_note = f"Generated by flow/pin_tables.py from the top database of run {args.top_run}; not edited by hand."

    regions = {}
    rows = [[name, orient, f"{x_low:.3f}, {y_low:.3f}", f"{x_high:.3f}, {y_high:.3f}"]
            for name, master, orient, x_low, y_low, x_high, y_high in sorted(blocks)]
    if len(rows) != 8:
        fail(f"{args.top_odb}: {len(rows)} hardened blocks, 8 lanes expected")
    regions["lane-placement"] = generated(top_note, table(
        f"Lane placement in the top (run {args.top_run})",
        ["Instance", "Orientation", "Lower left (um)", "Upper right (um)"], rows))

    signals = [pin for pin in top_pins if pin.use == "SIGNAL"]
    rows, irregular = signal_rows(signals, top_width, top_height)
    regions["top-pins"] = generated(top_note, table(
        f"Top signal pins (run {args.top_run})",
        ["Port", "Direction", "Layer", "Edge", "Pins", "Size (um)", "Centre (um)"], rows))

    regions["top-scan-pins"] = generated(top_note, scan_table(
        f"Top scan pins on the west edge (run {args.top_run})", irregular, "y"))

    supplies = [pin for pin in top_pins if pin.use in ("POWER", "GROUND")]
    regions["top-supply"] = generated(top_note, table(
        f"Top supply pins (run {args.top_run})", ["Net", "Layer", "Count", "Shape (um)", "Centres (um)"],
        supply_rows(supplies, top_width, top_height)))

    signals = [pin for pin in lane_pins if pin.use == "SIGNAL"]
    rows, irregular = signal_rows(signals, lane_width, lane_height)
    regions["lane-pins"] = generated(lane_note, table(
        f"Lane signal pins (run {args.lane_run})",
        ["Port", "Direction", "Layer", "Edge", "Pins", "Size (um)", "Centre (um)"], rows))
    regions["lane-scan-pins"] = generated(lane_note, scan_table(
        f"Lane scan pins on the south edge (run {args.lane_run})", irregular, "x"))

    supplies = [pin for pin in lane_pins if pin.use in ("POWER", "GROUND")]
    regions["lane-supply"] = generated(lane_note, table(
        f"Lane supply pins (run {args.lane_run})", ["Net", "Layer", "Count", "Shape (um)", "Centres (um)"],
        supply_rows(supplies, lane_width, lane_height)))

    text = open(args.doc).read()
    found = [match.group(1) for match in REGION.finditer(text)]
    if sorted(found) != sorted(regions):
        fail(f"{args.doc}: generated regions {sorted(found)}, expected {sorted(regions)}")
    text = REGION.sub(lambda match: "\n".join([f".. begin generated: {match.group(1)}"] + regions[match.group(1)]
                                              + [f".. end generated: {match.group(1)}"]) + "\n", text)
    with open(args.doc, "w") as file:
        file.write(text)
    print(f"pin_tables.py: {len(regions)} tables written into {args.doc}")


if __name__ == "__main__":
    main()
