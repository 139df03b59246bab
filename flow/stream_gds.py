#!/usr/bin/env python3
# ============================================================================
# stream_gds.py
# Merge the cell layouts into the final DEF
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db


def macro_names(lef_paths):
    names = set()
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--layer-map", required=True, help="the platform's .lyt")
    parser.add_argument("--empty", action="append", default=["fakeram*"],
                        help="macros that have no layout and stay empty")
    args = parser.parse_args()

    # The .lyt names its LEF relative to the DEF's folder. Streamed from
    # anywhere else the vias are lost with a warning only, so every LEF is
    # given here by its full path and the .lyt gives the layer map alone.
    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in [args.tech_lef] + args.lef]
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_path, options)
    top = layout.top_cell()
    print(f"stream_gds: read {args.def_path}, top cell {top.name}")

    # ------------------------------------------------------------ cell layouts
    sources = {}
    libraries = []
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        libraries.append(source)
        for cell in source.each_cell():
            sources.setdefault(cell.name, cell)

    masters = macro_names(args.lef)
    replaced = 0
    emptied = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in masters:
            continue
        if cell.name in sources:
            cell.clear()
            cell.copy_tree(sources[cell.name])
            replaced += 1
        elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
            cell.clear()
            emptied.append(cell.name)
        else:
            missing.append(cell.name)

    if missing:
        print(f"stream_gds: no layout for {len(missing)} cells, such as {missing[:5]}")
        return 1

    # No timestamps: GDSII keeps a modification and access date in the
    # library and each structure header, and KLayout writes the time of the
    # run there unless told not to. Without them, the same DEF streams to the
    # same bytes, and a rebuild's GDS can be compared with its record's.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"stream_gds: {replaced} cells from GDS, {len(emptied)} left empty ({', '.join(sorted(emptied))})")
    print(f"stream_gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
