#!/usr/bin/env python3
# ============================================================================
# ir_compare.py
# Routed-grid IR drop against the sign-off figure
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

DROP = re.compile(r"^drop/(\w+)\s+(\d+) points\s+([\d.]+) mV\s+([\d.]+) %$")
SIGNOFF_DROP = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\)")
NETS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"ir_compare: {message}")


def own_drops(path):
    drops = {}
    for line in Path(path).read_text().splitlines():
        if not line.startswith("drop/"):
            continue
        match = DROP.match(line)
        if not match:
            fail(f"unparsed line in {path}: {line}")
        drops[match[1]] = (int(match[2]), float(match[4]))
    for net in NETS:
        if net not in drops:
            fail(f"{path} has no drop for {net}")
    return drops


def signoff_drops(path):
    report = json.loads(Path(path).read_text())
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        fail(f"{path} holds no judged ir check")
    drops = {}
    for item in check.get("items", []):
        net = item["name"].removeprefix("drop/")
        match = SIGNOFF_DROP.match(item["text"])
        if not match:
            fail(f"unparsed sign-off item {item['name']}: {item['text']}")
        drops[net] = (float(match[1]), float(match[2]), item["text"])
    for net in NETS:
        if net not in drops:
            fail(f"{path} has no drop/{net} item")
    return drops


def sources(path):
    try:
        power = tomllib.loads(Path(path).read_text()).get("power", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    found = {}
    for net in NETS:
        points = power.get("sources", {}).get(net)
        if not points:
            fail(f"{path} has no power.sources.{net} list")
        if any(len(point) != 3 or point[0] != "M9" for point in points):
            fail(f"{path}: a point of {net} is not on M9")
        found[net] = sorted((round(float(x), 3), round(float(y), 3)) for _, x, y in points)
    return found


def compare_drops(arguments):
    own = own_drops(arguments.own)
    signoff = signoff_drops(arguments.signoff)
    failed = False
    print(f"{'net':5} {'points':>6} {'own_pct':>8} {'signoff_pct':>11} {'diff':>6} {'allowed':>7}  verdict")
    for net in NETS:
        points, own_pct = own[net]
        signoff_pct, limit, _ = signoff[net]
        allowed = max(arguments.absolute, arguments.relative * signoff_pct)
        difference = abs(own_pct - signoff_pct)
        reasons = []
        if own_pct > limit:
            reasons.append(f"own drop over {limit} %")
        if difference > allowed:
            reasons.append("figures disagree")
        failed |= bool(reasons)
        verdict = "; ".join(reasons) or "pass"
        print(f"{net:5} {points:6d} {own_pct:8.3f} {signoff_pct:11.3f} {difference:6.3f} {allowed:7.3f}  {verdict}")
    print(f"sign-off run: {arguments.signoff}")
    print("IR COMPARE FAIL" if failed else "IR COMPARE PASS")
    return 1 if failed else 0


def compare_sources(arguments):
    configured = sources(arguments.config)
    planned = sources(arguments.planned)
    failed = False
    for net in NETS:
        missing = sorted(set(planned[net]) - set(configured[net]))
        extra = sorted(set(configured[net]) - set(planned[net]))
        state = "pass" if not missing and not extra else "FAIL"
        failed |= state == "FAIL"
        print(f"{net}: {len(configured[net])} configured, {len(planned[net])} planned, "
              f"{len(missing)} missing, {len(extra)} extra  {state}")
        for point in (missing + extra)[:5]:
            print(f"  differs at {point}")
    print("SOURCES FAIL" if failed else "SOURCES PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    drop = commands.add_parser("drop", help="own routed-grid drop against the sign-off report")
    drop.add_argument("--own", required=True)
    drop.add_argument("--signoff", required=True)
    drop.add_argument("--absolute", type=float, default=0.5, help="allowed difference, percentage points")
    drop.add_argument("--relative", type=float, default=0.3, help="allowed difference, share of the sign-off figure")
    drop.set_defaults(run=compare_drops)

    feed = commands.add_parser("sources", help="configured feed points against the planned ones")
    feed.add_argument("--config", required=True)
    feed.add_argument("--planned", required=True)
    feed.set_defaults(run=compare_sources)

    arguments = parser.parse_args()
    for path in vars(arguments).values():
        if isinstance(path, str) and path.endswith((".rpt", ".json", ".toml")) and not Path(path).is_file():
            fail(f"{path} not found")
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
