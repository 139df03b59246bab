#!/usr/bin/env python3
# ============================================================================
# spare_reach.py
# Spare-cell count, share and reach from a DEF
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict

import numpy as np

SPARE = re.compile(r"^spare_(x\d+y\d+)_([a-z0-9]+)_(\d+)$")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path):
    units = None
    rows = []
    components = {}
    blockages = []
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "ROW":
                    rows.append(words)
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = ""
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match:
                    name = match[1].replace("\\", "")
                    components[name] = (match[2], int(match[4]), int(match[5]), match[6])
            elif section == "BLOCKAGES":
                match = re.search(r"PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    blockages.append(tuple(int(v) for v in match.groups()))
            elif section == "NETS":
                match = re.match(r"-\s+(\S+)", text)
                if match:
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
                    nets[match[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    if units is None:
        sys.exit(f"spare_reach: {path} has no UNITS line")
    return units, rows, components, blockages, nets


def main():
    parser = argparse.ArgumentParser(description="Spare-cell count, share and reach from a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF (repeat)")
    parser.add_argument("--halo", type=float, default=2.16, help="macro halo in um")
    parser.add_argument("--step", type=float, default=0.54, help="sample step along each row in um")
    parser.add_argument("--bank-master", default="fakeram_256x64")
    parser.add_argument("--register-depth", type=float, default=12.0, help="depth of a bank's register strip in um")
    parser.add_argument("--run", default="local", help="run label named in the table")
    parser.add_argument("--commit", default="", help="commit named in the table")
    parser.add_argument("--share", type=float, nargs=2, default=(1.0, 3.0), metavar=("MIN", "MAX"),
                        help="bounds on the spares' share of the standard cells, in percent")
    parser.add_argument("-o", "--output", help="reStructuredText table (default: standard output)")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    units, rows, components, blockages, nets = read_def(args.def_file)
    if not rows or not components:
        sys.exit(f"spare_reach: {args.def_file} has no rows or no components")

    # Cells and spares
    kinds = defaultdict(list)
    islands = set()
    spare_cells = spare_area = 0
    cells = cell_area = 0
    macros = []
    strips = []
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            sys.exit(f"spare_reach: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if master.startswith("fakeram"):
            box = (x / units, y / units, x / units + width, y / units + height)
            macros.append(box)
            if master == args.bank_master:
                depth = args.halo + args.register_depth
                low, high = box[1] - args.halo, box[3] + args.halo
                if orient == "N":
                    strips.append((box[0] - depth, low, box[0], high))
                else:
                    strips.append((box[2], low, box[2] + depth, high))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cells += 1
        cell_area += width * height
        match = SPARE.match(name)
        if not match:
            continue
        islands.add(match[1])
        spare_cells += 1
        spare_area += width * height
        kinds[match[2]].append((x / units + width / 2, y / units + height / 2))
    if not kinds:
        sys.exit(f"spare_reach: {args.def_file} holds no spare cells")

    # Sample points on the row centre lines, outside macros, halos and blockages
    points = []
    for words in rows:
        x0, y0 = float(words[3]) / units, float(words[4]) / units
        count = int(words[7])
        step = float(words[11]) / units
        xs = np.arange(x0, x0 + count * step, args.step)
        points.append(np.column_stack([xs, np.full(xs.shape, y0 + 0.135)]))
    points = np.concatenate(points)
    keep = np.ones(len(points), dtype=bool)
    for x0, y0, x1, y1 in macros:
        keep &= ~((points[:, 0] > x0 - args.halo) & (points[:, 0] < x1 + args.halo)
                  & (points[:, 1] > y0 - args.halo) & (points[:, 1] < y1 + args.halo))
    for box in blockages:
        x0, y0, x1, y1 = (v / units for v in box)
        keep &= ~((points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1))
    points = points[keep]
    if len(points) == 0:
        sys.exit("spare_reach: no row point lies outside the macros")

    outside = np.ones(len(points), dtype=bool)
    for x0, y0, x1, y1 in strips:
        outside &= ~((points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1))
    if not strips or outside.all():
        sys.exit("spare_reach: no bank register strip found")

    reach = {}
    for kind, places in sorted(kinds.items()):
        places = np.array(places)
        nearest = np.full(len(points), np.inf)
        for start in range(0, len(points), 20000):
            chunk = points[start:start + 20000]
            distance = np.abs(chunk[:, None, :] - places[None, :, :]).sum(axis=2).min(axis=1)
            nearest[start:start + 20000] = distance
        worst = int(np.argmax(nearest))
        worst_outside = int(np.argmax(np.where(outside, nearest, -1.0)))
        reach[kind] = (len(places), nearest.max(), nearest[outside].max(), points[worst], points[worst_outside])

    # Version ties and their readers
    ties = []
    for name, (master, x, y, _) in components.items():
        if "g_version" in name and master.startswith("TIE"):
            readers = []
            for net_name, pins in nets.items():
                if (name, "H") in pins or (name, "L") in pins:
                    readers = [inst for inst, _ in pins if inst != name and inst != "PIN"]
            far = 0.0
            for reader in readers:
                if reader not in components:
                    sys.exit(f"spare_reach: reader {reader} of {name} not placed")
                _, rx, ry, _ = components[reader]
                far = max(far, (abs(rx - x) + abs(ry - y)) / units)
            if not readers:
                sys.exit(f"spare_reach: version tie {name} drives nothing")
            bit = re.search(r"g_version\[(\d+)\]", name)
            ties.append((int(bit[1]) if bit else -1, master, len(readers), far))

    share = 100.0 * spare_cells / cells
    if not args.share[0] <= share <= args.share[1]:
        sys.exit(f"spare_reach: spares are {share:.2f}% of the standard cells, outside {args.share[0]} to {args.share[1]}%")
    if len(ties) != 8:
        sys.exit(f"spare_reach: {len(ties)} version ties found, not 8")

    where = f"run {args.run}" + (f", commit {args.commit}" if args.commit else "")
    lines = [
        f".. Generated by scripts/spare_reach.py (make spare-note) from {args.def_file}; do not edit.",
        "",
        f"The figures below come from the final layout of {where}.",
        "",
        f"{len(islands)} islands, {spare_cells} spare cells ({share:.2f}% of {cells} "
        f"standard cells, taps and fill aside), {spare_area:.1f} um2 ({100.0 * spare_area / cell_area:.2f}% of "
        f"{cell_area:.0f} um2 of standard-cell area).",
        "",
        "Reach is the largest Manhattan distance from a point of the standard-cell rows",
        "(outside macros and halos) to the nearest spare cell of the kind, over all rows",
        "and over the rows outside the bank register strips.",
        "",
        "=======  =====  =========  ==============  ==============  ===============",
        "Kind     Cells  All rows   At (um)         Outside strips  At (um)",
        "=======  =====  =========  ==============  ==============  ===============",
    ]
    for kind, (count, worst, outer, point, point_outside) in reach.items():
        lines.append(f"{kind:<7}  {count:>5}  {worst:>6.1f} um  ({point[0]:5.1f}, {point[1]:5.1f})  "
                     f"{outer:>11.1f} um  ({point_outside[0]:5.1f}, {point_outside[1]:5.1f})")
    lines.append("=======  =====  =========  ==============  ==============  ===============")
    lines.append("")
    if ties:
        lines.append("Version ties, each with its readers' largest Manhattan distance.")
        lines.append("")
        lines.append("===  ====================  =======  ==============")
        lines.append("Bit  Cell                  Readers  Distance (um)")
        lines.append("===  ====================  =======  ==============")
        for bit, master, readers, far in sorted(ties):
            lines.append(f"{bit:<3}  {master:<20}  {readers:>7}  {far:>14.2f}")
        lines.append("===  ====================  =======  ==============")
    text = "\n".join(lines) + "\n"
    if args.output:
        open(args.output, "w").write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
