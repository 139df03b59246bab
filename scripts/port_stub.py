#!/usr/bin/env python3
# ============================================================================
# port_stub.py
# Verilog port stub of the block from its netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

TOP = "becrux_psc"
SUPPLIES = ("VDD", "VSS")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class StubError(Exception):
    pass


# ---------------------------------------------------------------- netlist
def netlist_ports(path):
    """Ports of the top module in header order, each as (name, direction, msb, lsb)."""
    text = path.read_text()
    header = re.search(rf"^\s*module\s+{TOP}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        raise StubError(f"{path}: no module {TOP} with a port list")
    names = [name.strip() for name in header.group(1).split(",")]
    if not names or names == [""]:
        raise StubError(f"{path}: module {TOP} has no ports")
    for name in names:
        if not IDENTIFIER.fullmatch(name):
            raise StubError(f"{path}: port list entry '{name}' is not a plain name")
    if len(set(names)) != len(names):
        raise StubError(f"{path}: a port is listed twice in the module header")

    end = text.find("endmodule", header.end())
    if end < 0:
        raise StubError(f"{path}: module {TOP} has no endmodule")
    body = text[header.end():end]
    declared = {}
    for direction, msb, lsb, declaration in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body, re.M):
        for name in declaration.split(","):
            name = name.strip()
            if name in declared:
                raise StubError(f"{path}: port {name} is declared twice")
            if name not in names:
                raise StubError(f"{path}: {direction} {name} is not in the module header")
            declared[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    missing = [name for name in names if name not in declared]
    if missing:
        raise StubError(f"{path}: no direction for {', '.join(missing[:5])}")
    return [(name, *declared[name]) for name in names]


def port_bits(ports):
    bits = {}
    for name, direction, msb, lsb in ports:
        if msb is None:
            bits[name] = direction
            continue
        step = 1 if lsb >= msb else -1
        for bit in range(msb, lsb + step, step):
            bits[f"{name}[{bit}]"] = direction
    return bits


# ---------------------------------------------------------------- layout
def def_pins(path):
    """Direction of each signal pin in the PINS section of a DEF."""
    pins, inside = {}, False
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == "PINS"
                continue
            if words[:2] == ["END", "PINS"]:
                return pins
            if words[0] != "-":
                continue
            if "DIRECTION" not in words:
                raise StubError(f"{path}: pin {words[1]} has no DIRECTION on its first line")
            if words[1] not in SUPPLIES:
                pins[words[1]] = words[words.index("DIRECTION") + 1].lower()
    raise StubError(f"{path}: no complete PINS section")


# ---------------------------------------------------------------- stub
def stub_text(ports):
    width = max((len(f"[{msb}:{lsb}]") for _, _, msb, lsb in ports if msb is not None), default=0)
    lines = [f"module {TOP} ("]
    for index, (name, direction, msb, lsb) in enumerate(ports):
        bus = f"[{msb}:{lsb}]" if msb is not None else ""
        comma = "," if index < len(ports) - 1 else ""
        lines.append(f"    {direction:<6} {bus:<{width}} {name}{comma}")
    lines += [");", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the port stub of the block from its netlist")
    parser.add_argument("netlist", type=Path, help="final netlist")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF, whose pins must agree")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    ports = netlist_ports(args.netlist)
    bits = port_bits(ports)
    pins = def_pins(args.def_file)
    faults = [f"{bit} is a port of the netlist and no pin of the DEF" for bit in sorted(set(bits) - set(pins))]
    faults += [f"{pin} is a pin of the DEF and no port of the netlist" for pin in sorted(set(pins) - set(bits))]
    faults += [f"{bit} is {bits[bit]} in the netlist and {pins[bit]} in the DEF"
               for bit in sorted(set(bits) & set(pins)) if bits[bit] != pins[bit]]
    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        raise StubError(f"{len(faults)} port bits disagree between netlist and DEF")

    args.output.write_text(stub_text(ports))
    counts = {direction: sum(1 for value in bits.values() if value == direction) for direction in ("input", "output", "inout")}
    print(f"port_stub: {len(ports)} ports, {len(bits)} bits ({counts['input']} in, {counts['output']} out, "
          f"{counts['inout']} inout), equal to the DEF pins, written to {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (StubError, OSError) as error:
        print(f"port_stub: {error}")
        sys.exit(1)
