#!/usr/bin/env python3
# ============================================================================
# check_model_timing.py
# Timing models held to the block's own port timing
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

TOP = "becrux_psc"
GROUPS = [
    ("west", re.compile(r"^(in_valid|in_ready|in_desc\[\d+\]|in_tap\[\d+\])$")),
    ("gather", re.compile(r"^gather_")),
    ("scatter", re.compile(r"^scatter_")),
    ("north", re.compile(r"^(snap|restore)_")),
    ("ahb", re.compile(r"^ahb_")),
    ("scan", re.compile(r"^(scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")),
]
CHECKS = [("SS", "setup"), ("FF", "hold")]
MODES = ["func", "shift"]


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.search(port):
            return name
    return None


# ---------------------------------------------------------------- model
def cell_body(text):
    found = re.search(rf"\bcell\s*\(\s*\"?{TOP}\"?\s*\)\s*\{{", text)
    if not found:
        raise ValueError(f"no cell {TOP}")
    return found.end()


def model_ports(text):
    """Ports of the model cell in order, with bus bounds."""
    widths = {}
    for found in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
        bounds = [re.search(rf"\b{key}\s*:\s*(\d+)", found.group(2)) for key in ("bit_from", "bit_to")]
        if all(bounds):
            widths[found.group(1)] = tuple(int(bound.group(1)) for bound in bounds)
    ports = []
    pattern = re.compile(r"^\s*(bus|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*"
                         r"(?:bus_type\s*:\s*\"?(\w+)\"?\s*;\s*)?direction\s*:\s*(\w+)", re.M)
    for kind, name, bus_type, direction in pattern.findall(text, cell_body(text)):
        if kind == "pin" and "[" in name:
            continue
        if kind == "bus" and bus_type not in widths:
            raise ValueError(f"bus {name} has no type")
        ports.append((name, widths.get(bus_type), direction))
    if not ports:
        raise ValueError("no ports")
    return ports


def write_wrapper(args):
    ports = model_ports(args.model.read_text())
    names = [name for name, _, _ in ports]
    lines = [f"module {TOP}_model ("]
    lines.append(",\n".join(f"    {name}" for name in names))
    lines.append(");")
    for name, bounds, direction in ports:
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        lines.append(f"    {direction} {width}{name};")
    lines.append(f"    {TOP} block (")
    lines.append(",\n".join(f"        .{name}({name})" for name in names))
    lines.append("    );")
    lines.append("endmodule")
    args.output.write_text("\n".join(lines) + "\n")
    print(f"wrapper: {len(ports)} ports of {args.model.name}")
    return 0


# ---------------------------------------------------------------- compare
def read_slacks(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: unreadable line: {line}")
        slacks[fields[0]] = float(fields[1])
    return slacks


def clock_period(sdc):
    found = re.search(r"^create_clock\s+-name\s+clk\s+-period\s+([\d.]+)", sdc.read_text(), re.M)
    if not found:
        raise ValueError(f"{sdc}: no clk period")
    return float(found.group(1))


def compare(args):
    faults = []
    rows = []
    for mode in MODES:
        period = clock_period(args.views / f"{TOP}_{mode}.sdc")
        tolerance = max(1.0, 0.01 * period)
        for corner, check in CHECKS:
            if args.corner and corner != args.corner:
                continue
            label = f"{mode} {corner} {check}"
            model_file = args.run / f"{args.prefix}_{mode}_{corner}.slack"
            block_file = args.run / f"block_{mode}_{corner}.slack"
            model, block = read_slacks(model_file), read_slacks(block_file)
            if not block:
                faults.append(f"{label}: the block times no port")

            # Port by port, then the worst of each group
            for port in sorted(set(model) | set(block)):
                group = group_of(port)
                if group is None:
                    continue
                if port not in model or port not in block:
                    where = "model" if port not in model else "block"
                    faults.append(f"{label}: {port} has no constrained path in the {where}")
                elif abs(model[port] - block[port]) > tolerance:
                    faults.append(f"{label}: {port} model {model[port]:.2f} block {block[port]:.2f}")
            for group, _ in GROUPS:
                have = [slack for port, slack in model.items() if group_of(port) == group]
                want = [slack for port, slack in block.items() if group_of(port) == group]
                if not have or not want:
                    faults.append(f"{label}: group {group} missing in the {'model' if not have else 'block'}")
                    rows.append((mode, corner, check, group, min(have, default=None), min(want, default=None), tolerance))
                    continue
                worst_model, worst_block = min(have), min(want)
                rows.append((mode, corner, check, group, worst_model, worst_block, tolerance))
                if abs(worst_model - worst_block) > tolerance:
                    faults.append(f"{label}: group {group} worst model {worst_model:.2f} block {worst_block:.2f}")

    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'group':<8} {'model_ps':>10} {'block_ps':>10} {'diff_ps':>8} {'limit_ps':>8}")
    for mode, corner, check, group, have, want, tolerance in rows:
        shown = [f"{value:10.2f}" if value is not None else f"{'-':>10}" for value in (have, want)]
        diff = f"{have - want:8.2f}" if have is not None and want is not None else f"{'-':>8}"
        print(f"{mode:<6} {corner:<6} {check:<6} {group:<8} {shown[0]} {shown[1]} {diff} {tolerance:8.2f}")
    for fault in faults[:30]:
        print(f"FAIL {fault}")
    if len(faults) > 30:
        print(f"FAIL ... {len(faults) - 30} more")
    print(f"model timing ({args.prefix}): " + ("fail" if faults else "pass"))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Hold the timing models to the block's port timing")
    steps = parser.add_subparsers(dest="step", required=True)

    wrapper = steps.add_parser("wrapper", help="netlist that holds the model alone")
    wrapper.add_argument("model", type=Path)
    wrapper.add_argument("-o", "--output", type=Path, required=True)
    wrapper.set_defaults(action=write_wrapper)

    check = steps.add_parser("compare", help="model slacks against the block's")
    check.add_argument("views", type=Path, help="folder of the hand-off views")
    check.add_argument("--run", type=Path, required=True, help="folder of the slack files")
    check.add_argument("--prefix", default="model", help="name of the model slack files")
    check.add_argument("--corner", choices=[corner for corner, _ in CHECKS], help="check this corner alone")
    check.set_defaults(action=compare)

    args = parser.parse_args()
    return args.action(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print(f"check_model_timing: {error}")
        sys.exit(1)
