#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Checks the block's hand-off views against its netlist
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
def lef_view(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{TOP}\s*$(.*?)^END\s+{TOP}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO {TOP}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        pins[name] = use.group(1) if use else "SIGNAL"
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def def_die(path):
    with path.open() as handle:
        head = "".join(line for _, line in zip(range(200), handle))
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", head).group(1))
    x0, y0, x1, y1 = map(int, re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", head).groups())
    return (x1 - x0) / units, (y1 - y0) / units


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
    parser = argparse.ArgumentParser(description="Check the hand-off views against their netlist")
    parser.add_argument("views", type=Path, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", type=Path, help="routed DEF whose die the abstract must match")
    args = parser.parse_args()

    faults = []
    paths = {suffix: args.views / f"{TOP}{suffix}" for suffix in SUFFIXES}
    for path in paths.values():
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"missing or empty: {path}")
    if faults:
        print("\n".join(faults))
        return 1

    ports, connected = netlist_ports(paths[".v"])
    held = held_ports(paths["_func.sdc"])
    print(f"netlist: {len(ports)} port bits, {len(ports) - len(connected)} reach no cell")

    size, lef_pins = lef_view(paths[".lef"])
    print(f"abstract: SIZE {size[0]} BY {size[1]}, {len(lef_pins)} pins" if size else "abstract: no SIZE")
    if not size:
        faults.append("abstract: no SIZE")
    elif args.def_file:
        die = def_die(args.def_file)
        if any(abs(have - want) > 0.001 for have, want in zip(size, die)):
            faults.append(f"abstract: SIZE {size[0]} BY {size[1]}, die {die[0]} by {die[1]}")
    for port in sorted(set(ports) - set(lef_pins)):
        faults.append(f"abstract: no PIN {port}")

    delays = {}
    for corner in ("SS", "FF"):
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
    sys.exit(main())
