#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Hand-off views against the netlist and the layout
# ============================================================================

import argparse
import re
import statistics
import sys
from collections import namedtuple
from pathlib import Path

TOP = "becrux_psc"
Arc = namedtuple("Arc", "related kind early rise")
SUFFIXES = [".lef", "_SS.lib", "_FF.lib", ".v", ".spef", ".gds", "_func.sdc", "_shift.sdc"]


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# ---------------------------------------------------------------- netlist
def netlist_ports(path):
    """Direction of each port bit, and the port bits that reach a cell."""
    text = path.read_text()
    start = re.search(rf"^module\s+{TOP}\b", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module {TOP}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            bounds = (int(msb), int(lsb)) if msb else (None, None)
            for bit in expand(name, *bounds):
                ports[bit] = direction
    nets = set(re.findall(r"\.\w+\(\s*\\?([^\s()]+)\s*\)", body))
    nets |= set(re.findall(r"^\s*assign\s+\\?(\S+)\s*=", body, re.M))
    nets |= set(re.findall(r"^\s*assign\s+\S+\s*=\s*\\?([^\s;]+)\s*;", body, re.M))
    return ports, {bit for bit in ports if bit in nets}


def held_ports(path):
    """Ports that the constraints hold constant."""
    held = set()
    for names in re.findall(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]}]+)\}?\]", path.read_text(), re.M):
        held.update(names.split())
    return held


# ---------------------------------------------------------------- abstract
Rect = namedtuple("Rect", "layer x0 y0 x1 y1")
SUPPLIES = ("VDD", "VSS")
ROUTING_LAYERS = [f"M{number}" for number in range(1, 10)]

# Edge and layer of each port, as the floorplan places them
PIN_RULES = [
    (re.compile(r"^(in_valid|in_ready|in_desc\[\d+\]|in_tap\[\d+\])$"), "west", {"edge"}),
    (re.compile(r"^(gather|scatter)_"), "east", {"edge"}),
    (re.compile(r"^(snap|restore)_"), "north", {"end"}),
    (re.compile(r"^scan_(in|out)\["), "south", {"M7"}),
    (re.compile(r"^(clk|hclk|rst_n|hresetn|scan_en|ahb_\w+(\[\d+\])?)$"), "south", {"M5"}),
]


def rects(body):
    """Shapes of a LEF PORT or OBS body, each on the layer named before it."""
    shapes, layer = [], None
    for line in body.splitlines():
        line = line.strip()
        if not line:
            continue
        found = re.match(r"LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
        if found:
            if layer is None:
                raise ValueError(f"RECT before any LAYER: {line}")
            shapes.append(Rect(layer, *map(float, found.groups())))
        elif not re.match(r"(PORT|END|CLASS)\b", line):
            raise ValueError(f"unread line in a shape list: {line}")
    return shapes


def lef_view(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{TOP}\s*$(.*?)^END\s+{TOP}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO {TOP}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins, shapes = {}, {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        pins[name] = use.group(1) if use else "SIGNAL"
        shapes[name] = rects("\n".join(re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S)))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = rects(obstruction.group(1)) if obstruction else []
    return ((float(size.group(1)), float(size.group(2))) if size else None), pins, shapes, obstructions


def def_view(path):
    """Die, track layers, placed pins and the layers that carry shapes."""
    units = die = None
    tracks, pins, used = set(), {}, set()
    section = None
    pin = None
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PINS", "SPECIALNETS", "NETS", "COMPONENTS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[-2])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = tuple(number / units for number in numbers)
                elif words[0] == "TRACKS":
                    tracks.add(words[-2])
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "layer": None, "box": None, "at": None}
                    pins[words[1]] = pin
                if "LAYER" in words and pin["name"] not in SUPPLIES:
                    index = words.index("LAYER")
                    numbers = [int(word) for word in words[index + 2:] if re.fullmatch(r"-?\d+", word)]
                    pin["layer"], pin["box"] = words[index + 1], numbers
                for status in ("PLACED", "FIXED"):
                    if status in words and pin["name"] not in SUPPLIES:
                        index = words.index(status)
                        if words[index + 5] != "N":
                            raise ValueError(f"{path}: pin {pin['name']} has orientation {words[index + 5]}")
                        pin["at"] = (int(words[index + 2]), int(words[index + 3]))
                if "LAYER" in words:
                    used.add(words[words.index("LAYER") + 1])
            elif section in ("SPECIALNETS", "NETS"):
                for found in re.finditer(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)", line):
                    used.add(found.group(1))
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    placed = {}
    for name, pin in pins.items():
        if name in SUPPLIES:
            continue
        if pin["box"] is None or pin["at"] is None:
            raise ValueError(f"{path}: pin {name} is not placed")
        x0, y0, x1, y1 = pin["box"]
        ax, ay = pin["at"]
        placed[name] = Rect(pin["layer"], (ax + x0) / units, (ay + y0) / units, (ax + x1) / units, (ay + y1) / units)
    return die, tracks, placed, used


def covers(shapes, box):
    """True if the union of the shapes covers the box."""
    x0, y0, x1, y1 = box
    xs = sorted({x0, x1} | {value for shape in shapes for value in (shape.x0, shape.x1) if x0 < value < x1})
    ys = sorted({y0, y1} | {value for shape in shapes for value in (shape.y0, shape.y1) if y0 < value < y1})
    for left, right in zip(xs, xs[1:]):
        for low, high in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (low + high) / 2
            if not any(shape.x0 <= x <= shape.x1 and shape.y0 <= y <= shape.y1 for shape in shapes):
                return False
    return True


def edge_of(shape, die, slack=0.001):
    x0, y0, x1, y1 = die
    edges = []
    if abs(shape.x0 - x0) < slack:
        edges.append("west")
    if abs(shape.x1 - x1) < slack:
        edges.append("east")
    if abs(shape.y0 - y0) < slack:
        edges.append("south")
    if abs(shape.y1 - y1) < slack:
        edges.append("north")
    return edges


def settings_layers(path):
    text = path.read_text()
    edge = re.search(r"^set\s+edge_pin_layer\s+(\S+)", text, re.M)
    end = re.search(r"^set\s+end_pin_layers\s+\{([^}]*)\}", text, re.M)
    if not edge or not end:
        raise ValueError(f"{path}: no edge_pin_layer or end_pin_layers")
    return {"edge": {edge.group(1)}, "end": set(end.group(1).split())}


def feed_points(path):
    """Planned feed points of each supply, from the sign-off configuration."""
    text = path.read_text()
    points = {}
    for net in SUPPLIES:
        found = re.search(rf"^sources\.{net}\s*=\s*\[(.*?)^\]", text, re.M | re.S)
        if not found:
            raise ValueError(f"{path}: no sources.{net}")
        points[net] = [(layer, float(x), float(y)) for layer, x, y in
                       re.findall(r"\[\s*\"(\w+)\"\s*,\s*([\d.]+)\s*,\s*([\d.]+)\s*\]", found.group(1))]
        if not points[net]:
            raise ValueError(f"{path}: sources.{net} holds no point")
    return points


def check_abstract(lef, def_file, settings, config, faults):
    size, pins, shapes, obstructions = lef_view(lef)
    die_box, tracks, placed, used = def_view(def_file)
    print(f"abstract: SIZE {size[0]} BY {size[1]}, {len(pins)} pins" if size else "abstract: no SIZE")

    # Size
    die = (die_box[2] - die_box[0], die_box[3] - die_box[1])
    if not size:
        faults.append("abstract: no SIZE")
    elif any(abs(have - want) > 0.001 for have, want in zip(size, die)):
        faults.append(f"abstract: SIZE {size[0]} BY {size[1]}, die {die[0]} by {die[1]}")

    # Signal pins: the placed shape of the routed DEF, on the floorplan's edge and layer
    layers = settings_layers(settings)
    moved = 0
    for name, want in sorted(placed.items()):
        have = shapes.get(name, [])
        if len(have) != 1:
            faults.append(f"abstract: PIN {name} has {len(have)} shapes, the DEF one")
            continue
        shape = have[0]
        if shape.layer != want.layer or any(abs(a - b) > 0.001 for a, b in zip(shape[1:], want[1:])):
            faults.append(f"abstract: PIN {name} {shape.layer} {shape[1:]} , DEF {want.layer} {want[1:]}")
            moved += 1
        rule = next(((edge, allowed) for pattern, edge, allowed in PIN_RULES if pattern.search(name)), None)
        if rule is None:
            faults.append(f"abstract: PIN {name} has no floorplan rule")
            continue
        edge, allowed = rule
        allowed = set().union(*(layers.get(key, {key}) for key in allowed))
        if edge not in edge_of(shape, die_box):
            faults.append(f"abstract: PIN {name} is not on the {edge} edge")
        if shape.layer not in allowed:
            faults.append(f"abstract: PIN {name} on {shape.layer}, the floorplan puts it on {'/'.join(sorted(allowed))}")
    for name in sorted(set(pins) - set(placed) - set(SUPPLIES)):
        faults.append(f"abstract: PIN {name} is not in the DEF")
    print(f"abstract pins: {len(placed)} signal pins against the DEF, {moved} off their place")

    # Obstructions: every routing layer up to M9 over the whole die, and
    # nothing above, where the tile may route
    by_layer = {}
    for shape in obstructions:
        by_layer.setdefault(shape.layer, []).append(shape)
    for layer in ROUTING_LAYERS:
        if layer not in tracks:
            faults.append(f"abstract: the DEF has no tracks on {layer}")
        if not covers(by_layer.get(layer, []), die_box):
            faults.append(f"abstract: OBS on {layer} does not cover the die")
    for layer in sorted(tracks - set(ROUTING_LAYERS)):
        if layer in by_layer:
            faults.append(f"abstract: OBS on {layer}, which the tile may route over")
        if layer in used:
            faults.append(f"abstract: the block has shapes on {layer}, which is left open to the tile")
    for layer in sorted(used - set(by_layer)):
        faults.append(f"abstract: the block has shapes on {layer} and the abstract no OBS there")
    print(f"abstract OBS: {' '.join(sorted(by_layer))}; block shapes on {' '.join(sorted(used))}")

    # Supply pins: M9 shapes under the planned bumps, one feed point or more in each
    points = feed_points(config)
    for net in SUPPLIES:
        have = shapes.get(net, [])
        if not have:
            faults.append(f"abstract: no PIN {net}")
            continue
        stray = sorted({shape.layer for shape in have if shape.layer != "M9"})
        if stray:
            faults.append(f"abstract: PIN {net} has shapes on {' '.join(stray)}, the feed points are on M9")
        lonely = [point for point in points[net] if not any(
            shape.layer == point[0] and shape.x0 <= point[1] <= shape.x1 and shape.y0 <= point[2] <= shape.y1
            for shape in have)]
        idle = [shape for shape in have if not any(
            shape.layer == layer and shape.x0 <= x <= shape.x1 and shape.y0 <= y <= shape.y1
            for layer, x, y in points[net])]
        print(f"abstract {net}: {len(have)} shapes, {len(points[net])} planned feed points, "
              f"{len(lonely)} points outside a pin, {len(idle)} shapes without a point")
        for layer, x, y in lonely[:5]:
            faults.append(f"abstract: {net} feed point {layer} ({x}, {y}) lies on no pin shape")
        for shape in idle[:5]:
            faults.append(f"abstract: {net} pin shape {shape[1:]} holds no planned feed point")


# ---------------------------------------------------------------- timing model
def groups(text, keyword):
    """Yield (argument, body) of every `keyword (argument) { ... }` group."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth, index = 1, match.end()
        while depth:
            char = text[index]
            depth += {"{": 1, "}": -1}.get(char, 0)
            index += 1
        yield match.group(1), text[match.end():index - 1]


NOTE = re.compile(r"SRAM arcs.*typical-only macro models.*10% derate.*estimates", re.S)


def liberty_note(path):
    """The header comment must say that the SRAM figures are estimates."""
    text = path.read_text()
    head = text[:text.find("library")] if "library" in text else ""
    comments = " ".join(re.findall(r"/\*(.*?)\*/", head, re.S))
    return bool(NOTE.search(" ".join(comments.split())))


def liberty_view(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    cells = dict(groups(text, "cell"))
    if TOP not in cells:
        raise ValueError(f"{path}: no cell {TOP}")
    widths = {}
    for name, body in groups(text, "type"):
        bounds = [re.search(rf"\b{key}\s*:\s*(\d+)", body) for key in ("bit_from", "bit_to")]
        if all(bounds):
            widths[name] = tuple(int(found.group(1)) for found in bounds)
    cell = cells[TOP]

    # Each port bit and its timing groups. A bus holds a pin group for each
    # bit, and any timing of the bus itself stands for every bit.
    pins = {}
    for bus_name, bus_body in groups(cell, "bus"):
        bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)\"?", bus_body).group(1)
        bits = expand(bus_name, *widths[bus_type])
        own = bus_body
        for pin_name, pin_body in groups(bus_body, "pin"):
            for bit in expand_pin(pin_name, bus_name):
                pins.setdefault(bit, []).extend(groups(pin_body, "timing"))
            own = own.replace(pin_body, "")
        shared = list(groups(own, "timing"))
        for bit in bits:
            pins.setdefault(bit, []).extend(shared)
        cell = cell.replace(bus_body, "")
    for pin_name, pin_body in groups(cell, "pin"):
        pins[pin_name] = list(groups(pin_body, "timing"))

    arcs = {}
    for pin, timings in pins.items():
        arcs[pin] = []
        for _, body in timings:
            related = re.search(r"\brelated_pin\s*:\s*\"?([^\";]+)\"?", body)
            kind = re.search(r"\btiming_type\s*:\s*\"?(\w+)\"?", body)
            early = "sdf_cond" in body
            rise = " ".join(values for _, values in groups(body, "cell_rise"))
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                                                             " ".join(re.findall(r"values\s*\(([^)]*)\)", rise)))]
            arcs[pin].append(Arc(related.group(1).strip() if related else "",
                                 kind.group(1) if kind else "combinational", early, numbers))
    return arcs


def expand_pin(pin_name, bus_name):
    match = re.fullmatch(r"(?:\w+)?\[(\d+)(?::(\d+))?\]", pin_name)
    if not match:
        return [pin_name]
    msb = int(match.group(1))
    lsb = int(match.group(2)) if match.group(2) else msb
    return expand(bus_name, msb, lsb)


def clock_to_output(arcs, ports):
    """Mean late rise delay of each output's clock-edge arcs."""
    delays = {}
    for pin, pin_arcs in arcs.items():
        if ports.get(pin) != "output":
            continue
        values = [value for arc in pin_arcs if arc.kind.endswith("_edge") and not arc.early for value in arc.rise]
        if values:
            delays[pin] = statistics.mean(values)
    return delays


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the netlist and the layout")
    parser.add_argument("views", type=Path, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF")
    parser.add_argument("--settings", type=Path, required=True, help="layout settings (pin layers)")
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration (feed points)")
    parser.add_argument("--lef", type=Path, help="abstract to check in place of the one in the folder")
    args = parser.parse_args()

    faults = []
    paths = {suffix: args.views / f"{TOP}{suffix}" for suffix in SUFFIXES}
    if args.lef:
        paths[".lef"] = args.lef
    for path in list(paths.values()) + [args.def_file, args.settings, args.config]:
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"missing or empty: {path}")
    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        print("views: fail")
        return 1

    ports, connected = netlist_ports(paths[".v"])
    held = held_ports(paths["_func.sdc"])
    print(f"netlist: {len(ports)} port bits, {len(ports) - len(connected)} reach no cell")

    check_abstract(paths[".lef"], args.def_file, args.settings, args.config, faults)
    _, lef_pins, _, _ = lef_view(paths[".lef"])
    for port in sorted(set(ports) - set(lef_pins)):
        faults.append(f"abstract: no PIN {port}")

    delays = {}
    for corner in ("SS", "FF"):
        if not liberty_note(paths[f"_{corner}.lib"]):
            faults.append(f"timing model {corner}: the header does not say that the SRAM arcs are estimates")
        arcs = liberty_view(paths[f"_{corner}.lib"])
        count = sum(len(pin_arcs) for pin_arcs in arcs.values())
        silent = sorted(port for port in ports if port in arcs and not arcs[port])
        print(f"timing model {corner}: {len(arcs)} pins, {count} arcs, {len(silent)} ports without arcs"
              f" (held constant or reaching no cell: {len([port for port in silent if port in held or port not in connected])})")
        if silent:
            print(f"  without arcs: {' '.join(silent[:12])}{' ...' if len(silent) > 12 else ''}")
        if count == 0:
            faults.append(f"timing model {corner}: no timing arcs")
        for port in silent:
            if port in connected and port not in held:
                faults.append(f"timing model {corner}: no arc at {port}, which reaches a cell")
        for port in sorted(set(ports) - set(arcs)):
            faults.append(f"timing model {corner}: no pin {port}")
        delays[corner] = clock_to_output(arcs, ports)

    # The slow corner must give every output a longer clock-to-output.
    common = sorted(set(delays["SS"]) & set(delays["FF"]))
    if not common:
        faults.append("timing models: no output with clock-to-output arcs at both corners")
    slower = [port for port in common if delays["SS"][port] > delays["FF"][port]]
    print(f"clock-to-output: SS above FF at {len(slower)} of {len(common)} outputs")
    for port in sorted(set(common) - set(slower)):
        faults.append(f"timing models: {port} clock-to-output SS {delays['SS'][port]:.1f}"
                      f" not above FF {delays['FF'][port]:.1f}")

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL ... {len(faults) - 40} more")
    print("views: " + ("fail" if faults else "pass"))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError, AttributeError, IndexError) as error:
        print(f"FAIL check_views: {error}")
        print("views: fail")
        sys.exit(1)
