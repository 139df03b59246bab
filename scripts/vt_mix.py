#!/usr/bin/env python3
# ============================================================================
# vt_mix.py
# Threshold-voltage mix of a netlist or DEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def masters_of_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("vt_mix: no COMPONENTS section")
    return [part.split()[2] for part in section[1].split(";") if part.strip().startswith("-")]


def masters_of_verilog(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    if not re.search(r"^\s*module\s", text, re.M):
        sys.exit("vt_mix: no module in the netlist")
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    return [match[1] for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+\\?[^\s(]+\s*\(", text, re.M)
            if match[1] not in keywords]


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold flavour.")
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="largest SLVT share, percent")
    args = parser.parse_args()

    text = Path(args.design).read_text()
    is_def = args.design.endswith(".def") or re.search(r"^DESIGN \S+ ;", text, re.M)
    masters = masters_of_def(text) if is_def else masters_of_verilog(text)

    counts = Counter()
    physical = 0
    other = Counter()
    for master in masters:
        match = CELL.match(master)
        if match and PHYSICAL.match(master):
            physical += 1
        elif match:
            counts[match[2]] += 1
        else:
            other[master] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_mix: no standard cells found in {args.design}")

    print(f"{args.design}: {total} standard cells "
          f"(taps, fill and decaps excluded: {physical}; macros and others excluded: {sum(other.values())})")
    for flavour in ("L", "R", "SL"):
        print(f"{FLAVOURS[flavour]:<5} {counts[flavour]:>7}  {100 * counts[flavour] / total:5.1f}%")

    share = 100 * counts["SL"] / total
    if share > args.slvt_limit:
        print(f"FAIL SLVT share {share:.1f}% is above {args.slvt_limit:.0f}%")
        return 1
    print(f"PASS SLVT share {share:.1f}% within {args.slvt_limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
