#!/usr/bin/env python3
# ============================================================================
# views_faults.py
# Broken copies of the hand-off views
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from check_model_timing import group_of


def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}: unreadable line: {line}")
        slacks[fields[0]] = float(fields[1])
    return slacks


def group_end(text, start):
    depth, index = 1, start
    while depth:
        if index >= len(text):
            raise ValueError("unbalanced braces")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return index


# ---------------------------------------------------------------- timing model
# The setup arc of the input with the least setup slack in the block is
# taken out, so that the fault lands where the check looks first.
def remove_arc(args):
    text = args.model.read_text()
    slacks = read_slacks(args.block_slacks)
    inputs = set()
    for name, body_start in ((found.group(1), found.end()) for found in
                             re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text, re.M)):
        if re.match(r"\s*direction\s*:\s*input\b", text[body_start:body_start + 200]):
            inputs.add(name)
    ranked = sorted((slack, port) for port, slack in slacks.items() if port in inputs and group_of(port))
    if not ranked:
        raise ValueError("no input of the model has a setup slack in the block")
    port = ranked[0][1]
    pin = re.search(rf"^\s*pin\s*\(\s*\"?{re.escape(port)}\"?\s*\)\s*\{{", text, re.M)
    pin_end = group_end(text, pin.end())
    for arc in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[:pin_end]):
        if arc.start() < pin.end():
            continue
        arc_end = group_end(text, arc.end())
        if re.search(r"timing_type\s*:\s*setup_rising\b", text[arc.start():arc_end]):
            args.output.write_text(text[:arc.start()] + text[arc_end:])
            print(f"broken model {args.output.name}: setup arc of {port} taken out")
            return 0
    raise ValueError(f"no setup arc at {port}")


# ---------------------------------------------------------------- abstract
# One signal pin is moved along its edge by a few tracks.
def move_pin(args):
    text = args.lef.read_text()
    pin = re.search(rf"^\s*PIN\s+{re.escape(args.pin)}\s*$(.*?)^\s*END\s+{re.escape(args.pin)}\s*$",
                    text, re.M | re.S)
    if not pin:
        raise ValueError(f"no PIN {args.pin}")
    rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", pin.group(1))
    x0, y0, x1, y1 = map(float, rect.groups())
    moved = f"RECT  {x0:.3f} {y0 + args.distance:.3f} {x1:.3f} {y1 + args.distance:.3f} ;"
    start = pin.start(1) + rect.start()
    end = pin.start(1) + rect.end()
    args.output.write_text(text[:start] + moved + text[end:])
    print(f"broken abstract {args.output.name}: {args.pin} moved by {args.distance} um")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write broken copies of the hand-off views")
    steps = parser.add_subparsers(dest="step", required=True)

    arc = steps.add_parser("arc", help="timing model with one arc taken out")
    arc.add_argument("model", type=Path)
    arc.add_argument("--block-slacks", type=Path, required=True, help="the block's setup slack of each port")
    arc.add_argument("-o", "--output", type=Path, required=True)
    arc.set_defaults(action=remove_arc)

    pin = steps.add_parser("pin", help="abstract with one pin moved")
    pin.add_argument("lef", type=Path)
    pin.add_argument("--pin", default="in_valid")
    pin.add_argument("--distance", type=float, default=0.576)
    pin.add_argument("-o", "--output", type=Path, required=True)
    pin.set_defaults(action=move_pin)

    args = parser.parse_args()
    return args.action(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print(f"views_faults: {error}")
        sys.exit(1)
