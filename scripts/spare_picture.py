#!/usr/bin/env python3
# ============================================================================
# spare_picture.py
# Spare-cell islands and ECO nets drawn from a DEF
# ============================================================================

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy
import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_change import ChangeError, read_change  # noqa: E402

SPARE = re.compile(r"^spare_(x\d+y\d+)_([a-z0-9]+)_(\d+)$")
SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP)")

BACKGROUND = (20, 24, 31)
DIE = (34, 40, 50)
OUTLINE = (200, 205, 215)
MACRO = (58, 104, 170)
MACRO_EDGE = (170, 200, 245)
ISLAND = (240, 170, 50)
ISLAND_EDGE = (20, 24, 31)
USED = (235, 60, 60)
WIRE = (90, 230, 120)
FLIGHT = (235, 95, 210)
TEXT = (215, 220, 228)
FAINT_TEXT = (150, 156, 168)


def fail(message):
    sys.exit(f"spare_picture: {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ---------------------------------------------------------------- LEF

def read_lef(paths):
    sizes, blocks = {}, set()
    for path in paths:
        name = None
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as problem:
            fail(f"cannot read {path}: {problem.strerror}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "CLASS" and words[1].startswith("BLOCK"):
                blocks.add(name)
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    if not sizes:
        fail(f"no MACRO with a SIZE in {', '.join(paths)}")
    return sizes, blocks


# ---------------------------------------------------------------- DEF

def route_shapes(text):
    segments, vias = [], []
    tokens = re.findall(r"[()]|[^\s()]+", text)
    layer, last, joined, routing = None, None, False, False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if routing:
                layer, last, joined = tokens[index + 2], None, False
                index += 3
                continue
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            layer, last, joined = tokens[index + 1], None, False
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if last is None and "*" in values[:2]:
                raise ValueError("a route starts with '*'")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and joined:
                segments.append((layer, last[0], last[1], x, y))
            last, joined = (x, y), True
            index = end + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif token == "VIRTUAL":
            joined = False
            index += 1
        else:
            if last is not None:
                vias.append(last)
            index += 1
    return segments, vias


def read_def(path, wanted_nets):
    design, units, die = None, None, None
    components, pins, nets = {}, {}, {}
    section, statement = None, []
    keep_statement = False
    try:
        handle = open(path)
    except OSError as problem:
        fail(f"cannot read {path}: {problem.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section, statement = None, []
                continue

            # one statement from its '-' to its ';'
            if words[0] == "-":
                statement = []
                keep_statement = section != "NETS" or unescape(words[1]) in wanted_nets
            if not keep_statement:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement, keep_statement = [], False

            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match and not SKIPPED_MASTERS.match(match[2]):
                    components[unescape(match[1])] = (match[2], int(match[3]), int(match[4]), match[5])
            elif section == "PINS":
                name = re.match(r"\s*-\s+(\S+)", text)
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if name and place:
                    pins[unescape(name[1])] = (int(place[1]), int(place[2]))
            else:
                name = unescape(re.match(r"\s*-\s+(\S+)", text)[1])
                head = text.split("+", 1)[0]
                connections = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                try:
                    segments, vias = route_shapes(text[len(head):])
                except (ValueError, IndexError) as problem:
                    fail(f"{path}: cannot read the routing of net {name} ({problem})")
                nets[name] = {"pins": connections, "segments": segments, "vias": vias}
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line, so it is not a DEF")
    return design, units, die, components, pins, nets


# ---------------------------------------------------------------- used cells and nets

def read_names(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as problem:
        fail(f"cannot read {path}: {problem.strerror}")
    names = [line.split("#", 1)[0].strip() for line in lines]
    return [name for name in names if name]


def read_eco(path):
    try:
        _, edits = read_change(path)
    except (ChangeError, OSError) as problem:
        fail(f"{path}: {problem}")
    instances, nets, connections = [], [], {}
    for keyword, arguments in edits:
        if keyword == "net":
            nets.append(arguments[0])
        elif keyword == "connect":
            instances.append(arguments[0])
            connections.setdefault(arguments[2], []).append((arguments[0], arguments[1]))
        elif keyword == "disconnect":
            instances.append(arguments[0])
        elif keyword == "tie_swap":
            instances += arguments
    return instances, nets, connections


# ---------------------------------------------------------------- canvas

class Canvas:
    def __init__(self, extent, pixel):
        self.pixel = pixel
        self.origin = db.Point(extent.left, extent.bottom)
        self.nx = int(-(-extent.width() // pixel))
        self.ny = int(-(-extent.height() // pixel))
        self.image = numpy.empty((self.ny, self.nx, 3))
        self.image[:] = BACKGROUND

    def paint(self, region, colour, alpha=1.0):
        if region.is_empty():
            return
        step = db.Vector(self.pixel, self.pixel)
        area = numpy.array(region.rasterize(self.origin, step, step, self.nx, self.ny))
        weight = numpy.clip(numpy.flipud(area) / float(self.pixel * self.pixel) * alpha, 0.0, 1.0)[:, :, None]
        self.image = self.image * (1.0 - weight) + numpy.array(colour) * weight

    def write_png(self, path):
        pixels = numpy.clip(numpy.round(self.image), 0, 255).astype(numpy.uint8)
        rows = b"".join(b"\x00" + row.tobytes() for row in pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.nx, self.ny, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def text_region(text, left, bottom, height, units):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 1.0 / units, height / generator.height())
    return region.moved(left, bottom)


def at_least(box, size):
    grow_x = max(0, (size - box.width()) // 2)
    grow_y = max(0, (size - box.height()) // 2)
    return box.enlarged(grow_x, grow_y)


def cell_box(component, sizes, units):
    master, x, y, orient = component
    if master not in sizes:
        fail(f"no LEF gives the size of {master}")
    width, height = (round(size * units) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def spanning_lines(points):
    joined, lines = [points[0]], []
    left = list(points[1:])
    while left:
        best = min(((abs(a[0] - b[0]) + abs(a[1] - b[1]), a, b) for a in joined for b in left))
        lines.append((best[1], best[2]))
        joined.append(best[2])
        left.remove(best[2])
    return lines


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description="Draw the die, the SRAMs and the spare-cell islands of a DEF, "
                                     "with the used spares and the new nets of a change.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the sizes of the cells and macros")
    parser.add_argument("--used", help="file of used spare instances, one a line")
    parser.add_argument("--nets", help="file of new nets, one a line")
    parser.add_argument("--eco", help="change file eco/NAME.eco naming the used spares and the new nets")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lef(args.lef)

    used = read_names(args.used) if args.used else []
    wanted = read_names(args.nets) if args.nets else []
    eco_instances, eco_connections = [], {}
    if args.eco:
        eco_instances, eco_nets, eco_connections = read_eco(args.eco)
        wanted += eco_nets
    wanted = list(dict.fromkeys(wanted))

    design, units, die_numbers, components, pins, nets = read_def(args.def_file, set(wanted))
    die = db.Box(*die_numbers)

    # ------------------------------------------------------------ islands
    islands = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            islands.setdefault(match[1], []).append(name)
    if not islands:
        fail(f"{args.def_file} holds no spare cell (spare_xNNyNN_KIND_N)")
    island_boxes = {}
    for island, members in islands.items():
        box = db.Box()
        for name in members:
            box += cell_box(components[name], sizes, units)
        island_boxes[island] = box
    counts = sorted({len(members) for members in islands.values()})

    # The change file also names the design's own cells, which are not
    # spares. Only a name of the spare pattern is taken from it, and it
    # must then be placed.
    used += [name for name in eco_instances if SPARE.match(name)]
    used = list(dict.fromkeys(used))
    for name in used:
        if name not in components or not SPARE.match(name):
            fail(f"used cell {name} is not a spare instance of {args.def_file}")

    macros = [(name, component) for name, component in components.items() if component[0] in blocks]
    if not macros:
        fail(f"{args.def_file} places no macro of the LEF files")

    # ------------------------------------------------------------ picture frame
    legend_width = 250
    margin = 14
    pixel = int(-(-die.width() // (args.width - legend_width - 2 * margin)))
    legend_left = die.right + margin * pixel
    extent = db.Box(die.left - margin * pixel, die.bottom - margin * pixel,
                    die.right + (margin + legend_width) * pixel, die.top + margin * pixel)
    canvas = Canvas(extent, pixel)

    # ------------------------------------------------------------ die and macros
    canvas.paint(db.Region(die), DIE)
    canvas.paint(db.Region(die) - db.Region(die).sized(-pixel), OUTLINE)
    macro_region = db.Region()
    for _, component in macros:
        macro_region.insert(cell_box(component, sizes, units))
    canvas.paint(macro_region, MACRO)
    canvas.paint(macro_region - macro_region.sized(-pixel), MACRO_EDGE)

    # ------------------------------------------------------------ islands
    # An island is a few um across, under 10 pixels, so each is drawn as a
    # box of at least 9 pixels around its cells, with its name below.
    marker = 9 * pixel
    label_height = 7 * pixel
    islands_region, edges_region, labels = db.Region(), db.Region(), db.Region()
    for island, box in sorted(island_boxes.items()):
        shown = at_least(box, marker)
        islands_region.insert(shown)
        edges_region.insert(shown)
        label = text_region(island, 0, 0, label_height, units)
        centre = shown.center().x - label.bbox().width() // 2
        labels += label.moved(centre, shown.bottom - 2 * pixel - label.bbox().height())
    canvas.paint(islands_region, ISLAND)
    canvas.paint(edges_region - edges_region.sized(-pixel), ISLAND_EDGE, alpha=0.6)
    canvas.paint(labels, FAINT_TEXT)

    # ------------------------------------------------------------ new nets
    routed, unrouted = [], []
    wires, flights = db.Region(), db.Region()
    for net in wanted:
        found = nets.get(net, {"pins": [], "segments": [], "vias": []})
        if found["segments"]:
            routed.append(net)
            for _, x0, y0, x1, y1 in found["segments"]:
                wires.insert(db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)).enlarged(pixel, pixel))
            for x, y in found["vias"]:
                wires.insert(db.Box(x, y, x, y).enlarged(pixel, pixel))
            continue
        points = []
        for inst, pin in found["pins"] + eco_connections.get(net, []):
            if inst == "PIN":
                if pin in pins:
                    points.append(pins[pin])
            elif inst in components:
                centre = cell_box(components[inst], sizes, units).center()
                points.append((centre.x, centre.y))
        points = list(dict.fromkeys(points))
        if len(points) < 2:
            fail(f"net {net} has no routing in {args.def_file} and fewer than two placed pins")
        unrouted.append(net)
        for start, end in spanning_lines(points):
            path = db.Path([db.Point(*start), db.Point(*end)], 2 * pixel)
            flights.insert(path.polygon())
    canvas.paint(wires, WIRE)
    canvas.paint(flights, FLIGHT)

    # ------------------------------------------------------------ used spares
    # Drawn last, over the nets that end on them
    used_region = db.Region()
    for name in used:
        used_region.insert(at_least(cell_box(components[name], sizes, units), 7 * pixel))
    canvas.paint(used_region, USED)
    canvas.paint(used_region - used_region.sized(-pixel), OUTLINE)

    # ------------------------------------------------------------ legend
    line = 22 * pixel
    top = die.top - 4 * pixel
    swatch = 12 * pixel
    text_height = 10 * pixel
    entries = [(MACRO, f"SRAM macro ({len(macros)})"), (ISLAND, f"spare island ({len(islands)})")]
    if args.used or args.eco:
        entries.append((USED, f"used spare cell ({len(used)})"))
    if args.nets or args.eco:
        entries += [(WIRE, f"new net, routed ({len(routed)})"), (FLIGHT, f"new net, unrouted ({len(unrouted)})")]
    title = text_region(design or Path(args.def_file).stem, legend_left, top - 13 * pixel, 13 * pixel, units)
    canvas.paint(title, TEXT)
    source = text_region(args.def_file, legend_left, top - line - 8 * pixel, 8 * pixel, units)
    canvas.paint(source, FAINT_TEXT)
    row = top - 3 * line
    for colour, words in entries:
        box = db.Box(legend_left, row, legend_left + swatch, row + swatch)
        canvas.paint(db.Region(box), colour)
        canvas.paint(text_region(words, legend_left + swatch + 8 * pixel, row + pixel, text_height, units), TEXT)
        row -= line
    cells = "/".join(str(count) for count in counts)
    notes = [f"{cells} cells an island", f"die {die.width() / units:.1f} x {die.height() / units:.1f} um"]
    for words in notes:
        canvas.paint(text_region(words, legend_left, row + pixel, 8 * pixel, units), FAINT_TEXT)
        row -= 14 * pixel

    canvas.write_png(args.output)
    print(f"spare_picture: {canvas.nx} x {canvas.ny} pixels, {pixel / units:.3f} um a pixel, {len(macros)} macros, "
          f"{len(islands)} islands of {cells} cells, {len(used)} used spares, "
          f"{len(routed)} routed and {len(unrouted)} unrouted new nets, wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
