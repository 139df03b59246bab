#!/usr/bin/env python3
# ============================================================================
# views_sdc.py
# Hand-off constraints of one mode, against the clock pins
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

KEEP = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
        "set_load", "set_input_delay", "set_output_delay", "set_timing_derate",
        "set_max_delay", "set_false_path"}
INNER = re.compile(r"\[get_(cells|pins|nets|lib_cells)\b")
REFERENCE = re.compile(r"\s+-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]")
DELAY = re.compile(r"^(set_(input|output)_delay)\s+(-?[\d.]+)\s+(.*)$")


def commands(path):
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield " ".join(line.split())


def arrivals(path):
    references, outputs = {}, {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "reference" and len(fields) == 4:
            references[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "output" and len(fields) == 4:
            outputs[fields[1]] = (float(fields[2]), float(fields[3]))
        else:
            raise ValueError(f"{path}: unreadable line: {line}")
    return references, outputs


def port_name(line):
    found = re.search(r"\[get_ports\s+\{([^}]*)\}\]\s*$", line)
    if not found:
        raise ValueError(f"port delay on something other than one port: {line}")
    return found.group(1)


# A port delay against a register's clock pin becomes one against the
# block's clock pin. An input moves by the pin's arrival, late for max and
# early for min. An output moves back by the capture clock of its worst
# path, as the block's own timing has it, with the reconvergence credit of
# the shared clock path (the timer gives it signed, negative for hold).
def resolve(line, side, references, outputs):
    reference = REFERENCE.search(line)
    if not reference:
        return line
    found = DELAY.match(REFERENCE.sub("", line))
    command, kind, value, rest = found.groups()
    early, late = references[reference.group(1)]
    if kind == "input":
        shift = late if side == "max" else early
    else:
        port = port_name(line)
        if port in outputs:
            delay, credit = outputs[port]
            shift = -(delay + credit)
        else:
            shift = -(early if side == "max" else late)
    return f"{command} {float(value) + shift:.4f} {rest}"


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off constraints of one mode")
    parser.add_argument("--slow-sdc", type=Path, required=True, help="constraints as written at SS")
    parser.add_argument("--fast-sdc", type=Path, required=True, help="constraints as written at FF")
    parser.add_argument("--slow-arrivals", type=Path, required=True)
    parser.add_argument("--fast-arrivals", type=Path, required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    lines = [
        "# " + "=" * 76,
        f"# {args.output.name}",
        f"# Port budgets of {args.mode}, against the block's clock pins",
        "# " + "=" * 76,
        "",
    ]
    dropped = {}
    delays = {"max": 0, "min": 0}
    for side, sdc, table in (("max", args.slow_sdc, args.slow_arrivals), ("min", args.fast_sdc, args.fast_arrivals)):
        references, outputs = arrivals(table)
        for line in commands(sdc):
            name = line.split()[0]
            if name == "current_design":
                continue
            if name not in KEEP:
                raise ValueError(f"{sdc}: no rule for {name}")
            if INNER.search(REFERENCE.sub("", line)):
                dropped[name] = dropped.get(name, 0) + 1
                continue
            if DELAY.match(line):
                both = " -max " not in line and " -min " not in line
                if f" -{side} " not in line and not (both and side == "max"):
                    continue
                lines.append(resolve(line, side, references, outputs))
                delays[side] += 1
            elif side == "max":
                lines.append(line)

    args.output.write_text("\n".join(lines) + "\n")
    held = ", ".join(f"{count} {name}" for name, count in sorted(dropped.items()))
    print(f"{args.output}: {delays['max']} max and {delays['min']} min port delays; inside the block, left out: {held}")
    if not delays["max"] or not delays["min"]:
        print(f"{args.output}: no port delays")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, KeyError, OSError) as error:
        print(f"views_sdc: {error}")
        sys.exit(1)
