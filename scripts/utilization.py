#!/usr/bin/env python3
# ============================================================================
# utilization.py
# Core utilization of a placed DEF
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path


def read_setting(path, name):
    match = re.search(rf"^set\s+{name}\s+([0-9.]+)\s*$", Path(path).read_text(), re.M)
    if not match:
        sys.exit(f"utilization: no {name} in {path}")
    return float(match[1])


def read_sizes(folder):
    sizes, sites = {}, {}
    for lef in sorted(Path(folder).glob("*.lef")):
        owner = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) > 1:
                owner = (words[0], words[1])
            elif owner and words[:1] == ["SIZE"]:
                table = sizes if owner[0] == "MACRO" else sites
                table.setdefault(owner[1], (float(words[1]), float(words[3])))
                owner = None
    return sizes, sites


def main():
    parser = argparse.ArgumentParser(description="Utilization of a placed DEF against the floorplan target.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.expandvars("$FLOW_HOME/platforms/asap7")))
    args = parser.parse_args()

    target = read_setting(args.settings, "utilization")
    tolerance = read_setting(args.settings, "utilization_tolerance")
    sizes, sites = read_sizes(Path(args.platform) / "lef")
    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])

    # Core outline
    rows = re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        sys.exit(f"utilization: no rows in {args.def_file}")
    left = min(int(row[1]) for row in rows) / units
    right = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows) / units
    bottom = min(int(row[2]) for row in rows) / units
    top = max(int(row[2]) / units + sites[row[0]][1] for row in rows)
    core_area = (right - left) * (top - bottom)

    # Placed area
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"utilization: no COMPONENTS in {args.def_file}")
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    skipped = 0
    for part in section[1].split(";"):
        words = part.split()
        if not words or words[0] != "-":
            continue
        master = words[2]
        if master not in sizes:
            sys.exit(f"utilization: no LEF size for {master}")
        if re.match(r"^(FILLER|DECAP)", master):
            skipped += 1
            continue
        group = "taps" if master.startswith("TAPCELL") else "cells" if "_ASAP7_75t_" in master else "macros"
        area[group] += sizes[master][0] * sizes[master][1]

    utilization = sum(area.values()) / core_area
    print(f"core {right - left:.2f} x {top - bottom:.2f} um = {core_area:.1f} um2")
    for group, value in area.items():
        print(f"{group:<7} {value:10.1f} um2  {100 * value / core_area:5.1f}%")
    print(f"fill and decaps left out: {skipped}")
    print(f"utilization {100 * utilization:.1f}%, target {100 * target:.0f}% +- {100 * tolerance:.0f}%")
    if abs(utilization - target) > tolerance + 1e-9:
        print("FAIL utilization outside the tolerance")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
