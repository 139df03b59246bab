#!/usr/bin/env python3
# ============================================================================
# path_classes.py
# Path, hold-buffer and congestion classes of the final database
# ============================================================================

import argparse
import collections
import csv
import json
import re
import statistics
import subprocess
import sys
from pathlib import Path

PS = 1e12
HOLD_THRESHOLD_PS = 15.0
SETUP_WORST = 200
HOLD_WORST = 300


class ClassError(Exception):
    pass


# ---------------------------------------------------------------- inputs

def read_table(path, columns):
    path = Path(path)
    if not path.is_file():
        raise ClassError(f"missing input {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ClassError(f"{path} has no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        raise ClassError(f"{path} lacks the columns {', '.join(missing)}")
    return rows


def read_paths(path):
    path = Path(path)
    if not path.is_file():
        raise ClassError(f"missing input {path}")
    checks = json.loads(path.read_text()).get("checks")
    if not checks:
        raise ClassError(f"{path} holds no timing checks")
    for check in checks:
        for key in ("startpoint", "endpoint", "slack", "source_path"):
            if key not in check:
                raise ClassError(f"{path}: a check lacks {key}")
    return sorted(checks, key=lambda check: check["slack"])


def split_pin(name):
    if "/" not in name:
        return None, name
    return tuple(name.rsplit("/", 1))


class Design:
    def __init__(self, folder):
        columns = ["instance", "master", "x_um", "y_um", "leaf_net", "leaf_buffer",
                   "scan_source", "source_leaf_net", "source_leaf_buffer"]
        self.sequentials = {row["instance"]: row for row in read_table(folder / "sequentials.tsv", columns)}
        self.lengths = {row["net"]: float(row["routed_um"])
                        for row in read_table(folder / "net_lengths.tsv", ["net", "routed_um"])}

    def instance(self, name):
        if name not in self.sequentials:
            raise ClassError(f"instance {name} is not a register, clock gate or macro of the netlist")
        return self.sequentials[name]

    def is_macro(self, name):
        return self.instance(name)["master"].startswith("fakeram")

    def length(self, net):
        if net not in self.lengths:
            raise ClassError(f"net {net} has no routed length")
        return self.lengths[net]


# ---------------------------------------------------------------- interfaces
INTERFACES = [
    ("west",       r"^(in_valid|in_desc|in_tap|in_ready)"),
    ("scatter",    r"^scatter_"),
    ("gather",     r"^gather_"),
    ("north",      r"^(snap_|restore_)"),
    ("AHB",        r"^ahb_"),
    ("scan ports", r"^scan_"),
    ("reset",      r"^(rst_n|hresetn)$"),
]


def interface(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    raise ClassError(f"port {port} belongs to no interface")


# ---------------------------------------------------------------- hold classes
# An SI pin is a scan hop, judged by the leaf (the net on the CLK pin, driven
# by one clock-tree buffer) of its own flop and of the flop that feeds it.
# Any other pin is classed by the startpoint of its worst hold path.

def hold_class(design, endpoint, startpoint):
    instance, pin = split_pin(endpoint)
    if instance is None:
        return "output, " + interface(pin)
    if design.is_macro(instance):
        return "SRAM pin"
    if pin == "SI":
        row = design.instance(instance)
        source = row["scan_source"]
        if source == "-":
            raise ClassError(f"scan-in pin {endpoint} has no source")
        if source not in design.sequentials:
            return "input, " + interface(source)
        if row["leaf_net"] == row["source_leaf_net"]:
            return "scan hop within a leaf"
        return "scan hop between leaves"
    if startpoint is None:
        raise ClassError(f"endpoint {endpoint} has no hold path")
    start_instance, start_pin = split_pin(startpoint)
    if start_instance is None:
        return "input, " + interface(start_pin)
    if design.is_macro(start_instance):
        return "SRAM read to register"
    design.instance(start_instance)
    return "register to register"


def hold_starts(folder, mode):
    rows = read_table(folder / f"hold_{mode}_FF.tsv", ["endpoint", "startpoint", "slack_ps"])
    return {row["endpoint"]: row for row in rows}


# ---------------------------------------------------------------- hold buffers

def register_group(name):
    name = re.sub(r"\$[^/]*", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"/(D|SI|SE|QN|Q|ENA)$", "", name)


def buffer_logs(layout):
    counts = {}
    for stage in ("cts", "route", "eco"):
        log = layout / f"{stage}.log"
        if not log.is_file():
            raise ClassError(f"missing input {log}")
        found = [int(value) for value in re.findall(r"Inserted (\d+) hold buffers", log.read_text())]
        if not found:
            raise ClassError(f"{log} reports no hold buffers")
        counts[stage] = found
    return counts


def buffer_classes(folder, design, layout):
    func = hold_starts(folder, "func")
    shift = hold_starts(folder, "shift")
    buffers = read_table(folder / "hold_buffers.tsv", ["buffer", "master", "x_um", "y_um", "served"])

    def served_class(name):
        endpoint = name.split(">")[-1]
        row = func.get(endpoint) or shift.get(endpoint)
        return hold_class(design, endpoint, row["startpoint"] if row else None), row

    table = collections.OrderedDict()
    for buffer in buffers:
        classes = {}
        for name in buffer["served"].split(","):
            served, row = served_class(name)
            classes.setdefault(served, []).append(row)
        label = next(iter(classes)) if len(classes) == 1 else "mixed: " + " + ".join(sorted(classes))
        entry = table.setdefault(label, {"buffers": 0, "masters": collections.Counter(), "pins": set(), "slack": None})
        entry["buffers"] += 1
        entry["masters"][re.sub(r"_ASAP7.*", "", buffer["master"])] += 1
        entry["pins"].update(name.split(">")[-1] for name in buffer["served"].split(","))
        for name in buffer["served"].split(","):
            endpoint = name.split(">")[-1]
            row = func.get(endpoint) or shift.get(endpoint)
            group = register_group(endpoint)
            if endpoint.endswith("/SI"):
                source = design.instance(split_pin(endpoint)[0])["scan_source"]
                group = register_group(source) + " -> " + group
            elif row is not None:
                group = register_group(row["startpoint"]) + " -> " + group
            entry.setdefault("groups", collections.Counter())[group] += 1
        for rows in classes.values():
            for row in rows:
                if row is not None:
                    slack = float(row["slack_ps"])
                    entry["slack"] = slack if entry["slack"] is None else min(entry["slack"], slack)

    logs = buffer_logs(layout)
    logged = sum(sum(values) for values in logs.values())
    if logged != len(buffers):
        raise ClassError(f"{len(buffers)} hold buffers in the database, {logged} in the stage logs")
    return table, logs, len(buffers)


def write_buffer_table(path, table, logs, total):
    lines = [
        "Hold buffers of build/layout/final.odb by the class of the pins they serve",
        "(a buffer is followed through further buffers to register, macro or port pins;",
        " worst slack is func at FF over the served pins)",
        "",
        f"{'class':<40} {'buffers':>8} {'share':>7} {'pins':>6} {'worst_ps':>9}  masters",
    ]
    for label, entry in sorted(table.items(), key=lambda item: -item[1]["buffers"]):
        masters = " ".join(f"{name}:{count}" for name, count in sorted(entry["masters"].items()))
        slack = "-" if entry["slack"] is None else f"{entry['slack']:.1f}"
        lines.append(f"{label:<40} {entry['buffers']:>8} {100.0 * entry['buffers'] / total:>6.1f}% "
                     f"{len(entry['pins']):>6} {slack:>9}  {masters}")
    lines.append(f"{'total':<40} {total:>8}")
    lines.append("")
    lines.append("Main register groups of the four largest classes (served pins, start -> end)")
    for label, entry in sorted(table.items(), key=lambda item: -item[1]["buffers"])[:4]:
        lines.append(f"  {label}")
        for group, count in entry["groups"].most_common(6):
            lines.append(f"    {count:>5}  {group}")
    lines.append("")
    stages = ", ".join(f"{stage} {' + '.join(str(value) for value in values)}" for stage, values in logs.items())
    lines.append(f"stage logs: {stages} = {sum(sum(values) for values in logs.values())}")
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


# ---------------------------------------------------------------- path details

def stage_rows(design, check):
    # Points come as input and output pin of each cell; the launch register
    # is given by its output pin alone.
    points = check["source_path"]
    launch = clock_arrival(check["source_clock_path"]) if check.get("source_clock_path") else 0.0
    rows = [{"cell": points[0]["instance"], "master": points[0]["cell"],
             "cell_ps": points[0]["arrival"] * PS - launch, "out": points[0]}]
    index = 1
    while index < len(points):
        point = points[index]
        net = rows[-1]["out"].get("net") or point.get("net")
        if not net:
            raise ClassError(f"a point of {check['endpoint']} has no net")
        rows[-1]["net"] = net
        rows[-1]["net_ps"] = (point["arrival"] - rows[-1]["out"]["arrival"]) * PS
        rows[-1]["length_um"] = design.length(net)
        following = points[index + 1] if index + 1 < len(points) else None
        if following is None or following.get("instance") != point.get("instance"):
            break
        rows.append({"cell": point["instance"], "master": point["cell"],
                     "cell_ps": (following["arrival"] - point["arrival"]) * PS, "out": following})
        index += 2
    return rows


def describe_path(design, check, title):
    rows = stage_rows(design, check)
    launch = clock_arrival(check["source_clock_path"]) if check.get("source_clock_path") else 0.0
    capture = clock_arrival(check["target_clock_path"]) if check.get("target_clock_path") else 0.0
    lines = [title,
             f"  from {check['startpoint']}",
             f"  to   {check['endpoint']}",
             f"  slack {check['slack'] * PS:.1f} ps, data arrival {check['data_arrival_time'] * PS:.1f} ps, "
             f"required {check['required_time'] * PS:.1f} ps, setup {check['margin'] * PS:.1f} ps, "
             f"CRPR {check.get('crpr', 0.0) * PS:.1f} ps",
             f"  clock arrival at launch {launch:.1f} ps, at capture {capture:.1f} ps "
             f"(capture minus launch {capture - launch:+.1f} ps)",
             f"  {'cell (first: clock to output)':<58} {'master':<22} {'cell_ps':>8} {'net_ps':>7} {'wire_um':>8}"]
    for row in rows:
        lines.append(f"  {row['cell'][:58]:<58} {row['master'][:22]:<22} {row['cell_ps']:>8.1f} "
                     f"{row.get('net_ps', 0.0):>7.1f} {row.get('length_um', 0.0):>8.1f}")
    lines.append(f"  {len(rows) - 1} logic stages; {sum(row['cell_ps'] for row in rows):.1f} ps in cells, "
                 f"{sum(row.get('net_ps', 0.0) for row in rows):.1f} ps in nets, "
                 f"{sum(row.get('length_um', 0.0) for row in rows):.1f} um of routed wire")
    return lines


def clock_arrival(points):
    if not points:
        raise ClassError("a path has no clock points")
    return points[-1]["arrival"] * PS


# ---------------------------------------------------------------- typical hold path

def typical_hold(folder, design, table):
    largest = max(table, key=lambda label: table[label]["buffers"])
    pins = table[largest]["pins"]
    checks = [check for check in read_paths(folder / "hold_served_func_FF.json") if check["endpoint"] in pins]
    if not checks:
        raise ClassError(f"no served path of class {largest} in hold_served_func_FF.json")
    samples = []
    for check in checks:
        launch = clock_arrival(check["source_clock_path"])
        capture = clock_arrival(check["target_clock_path"])
        arrival = check["data_arrival_time"] * PS
        buffers = 0.0
        count = 0
        wire = 0.0
        previous = None
        for point in check["source_path"]:
            if previous is not None and point.get("instance", "").startswith("hold") \
                    and point["instance"] == previous.get("instance"):
                buffers += (point["arrival"] - previous["arrival"]) * PS
                count += 1
            if point.get("net") and previous is not None and point.get("instance") != previous.get("instance"):
                wire += design.length(point["net"])
            previous = point
        samples.append({
            "check": check, "launch": launch, "capture": capture,
            "data": arrival - launch, "buffers": buffers, "count": count,
            "hold": -check["margin"] * PS, "crpr": check.get("crpr", 0.0) * PS,
            "slack": check["slack"] * PS, "wire": wire,
        })
    middle = statistics.median(sample["count"] for sample in samples)
    sample = min(samples, key=lambda item: (abs(item["count"] - middle), item["slack"]))
    median = {key: statistics.median(item[key] for item in samples)
              for key in ("launch", "capture", "data", "buffers", "count", "hold", "crpr", "slack", "wire")}
    lines = [f"Typical hold path of the largest class ({largest}, {len(samples)} served pins), func at FF",
             f"{'figure':<42} {'median':>9} {'example':>9}",
             f"{'launch clock arrival (ps)':<42} {median['launch']:>9.1f} {sample['launch']:>9.1f}",
             f"{'capture clock arrival (ps)':<42} {median['capture']:>9.1f} {sample['capture']:>9.1f}",
             f"{'capture minus launch (ps)':<42} {median['capture'] - median['launch']:>9.1f} "
             f"{sample['capture'] - sample['launch']:>9.1f}",
             f"{'data delay with the buffers (ps)':<42} {median['data']:>9.1f} {sample['data']:>9.1f}",
             f"{'hold buffer cell delay (ps)':<42} {median['buffers']:>9.1f} {sample['buffers']:>9.1f}",
             f"{'data delay without the buffers (ps)':<42} {median['data'] - median['buffers']:>9.1f} "
             f"{sample['data'] - sample['buffers']:>9.1f}",
             f"{'hold buffers on the path':<42} {median['count']:>9.1f} {sample['count']:>9d}",
             f"{'pin hold requirement (ps)':<42} {median['hold']:>9.1f} {sample['hold']:>9.1f}",
             f"{'CRPR credit (ps)':<42} {-median['crpr']:>9.1f} {-sample['crpr']:>9.1f}",
             f"{'routed wire on the data path (um)':<42} {median['wire']:>9.1f} {sample['wire']:>9.1f}",
             f"{'slack (ps)':<42} {median['slack']:>9.1f} {sample['slack']:>9.1f}",
             f"example: {sample['check']['startpoint']} to {sample['check']['endpoint']}",
             "(hold uncertainty 8 ps also enters the required time)"]
    return lines


# ---------------------------------------------------------------- hold per mode

def hold_tables(folder, design):
    lines = []
    for mode in ("func", "shift"):
        starts = hold_starts(folder, mode)
        checks = read_paths(folder / f"hold_{mode}_FF.json")[:HOLD_WORST]
        in_worst = collections.Counter(hold_class(design, check["endpoint"], check["startpoint"]) for check in checks)
        under = collections.Counter()
        every = {}
        for endpoint, row in starts.items():
            slack = float(row["slack_ps"])
            label = hold_class(design, endpoint, row["startpoint"])
            count, worst, example = every.get(label, (0, slack, endpoint))
            every[label] = (count + 1, min(worst, slack), endpoint if slack <= worst else example)
            if slack < HOLD_THRESHOLD_PS:
                under[label] += 1
        missing = set(in_worst) - set(every)
        if missing:
            raise ClassError(f"hold_{mode}_FF.json has classes that the endpoint table lacks: {missing}")
        lines.append(f"Hold at FF, mode {mode}: the worst {len(checks)} endpoints "
                     f"({checks[0]['slack'] * PS:.1f} to {checks[-1]['slack'] * PS:.1f} ps), and every endpoint "
                     f"under {HOLD_THRESHOLD_PS:.0f} ps ({sum(under.values())} of {len(starts)})")
        lines.append(f"{'class':<30} {'in_worst':>8} {'under_15':>8} {'worst_ps':>8} {'endpoints':>9}  worst endpoint")
        for label, (count, worst, example) in sorted(every.items(), key=lambda item: item[1][1]):
            lines.append(f"{label:<30} {in_worst.get(label, 0):>8} {under.get(label, 0):>8} {worst:>8.1f} "
                         f"{count:>9}  {example}")
        lines.append("")
    return lines


# ---------------------------------------------------------------- setup classes
# First match wins. Each rule names a start and an end pattern on the flat
# pin names; None matches anything. Ports have no slash.
SETUP_RULES = [
    ("scan-in pins",                      None, r"/SI$"),
    ("clock-gate enable",                 None, r"\.u_icg/(ENA|SE)$"),
    ("bank read: macro to port register", r"^g_bank\[\d+\]\.u_state_bank\.u_macro/",
                                          r"^g_bank\[\d+\]\.u_bank_port\.read_data"),
    ("bank read: column",                 r"^g_bank\[\d+\]\.u_bank_port\.read_data",
                                          r"^u_read_crossbar\.g_lane\[\d+\]\.(west|east)_word"),
    ("bank read: centre",                 r"^u_read_crossbar\.g_lane\[\d+\]\.(west|east)_word",
                                          r"^u_assembly_buffer\.g_beat"),
    ("assembly slots to gather register", r"^u_assembly_buffer\.", r"^u_assembly_buffer\.gather_"),
    ("gather register to east port",      r"^u_assembly_buffer\.", r"^gather_"),
    ("arbiter enable fan-out",            None, r"^g_bank\[\d+\]\.u_bank_port\.(sram_ce|sram_we|sram_addr|read_pending)"),
    ("scatter write to bank port",        None, r"^g_bank\[\d+\]\.u_bank_port\.sram_wd"),
    ("word scheduler",                    None, r"^u_gather_scheduler\."),
    ("word scheduler to crossbar tags",   r"^u_gather_scheduler\.", r"^u_read_crossbar\."),
    ("west-to-east tap pipeline",         r"^(u_west_ingress\.tap|u_tap_pipeline\.)", None),
    ("west-to-east tap pipeline",         None, r"^u_tap_pipeline\."),
    ("north port",                        r"^(snap_|restore_)[^/]*$", None),
    ("north port",                        None, r"^(snap_|restore_)[^/]*$"),
    ("AHB port",                          r"^ahb_[^/]*$", None),
    ("AHB port",                          None, r"^ahb_[^/]*$"),
    ("west port",                         r"^(in_valid|in_desc|in_tap)[^/]*$", None),
    ("west port",                         None, r"^in_ready$"),
    ("scatter port",                      r"^scatter_[^/]*$", None),
    ("scan port",                         r"^scan_[^/]*$", None),
    ("scan port",                         None, r"^scan_[^/]*$"),
    ("SRAM input pins",                   None, r"\.u_macro/"),
    ("snapshot and restore units",        None, r"^u_snapshot_unit\."),
    ("host unit",                         None, r"^u_host_unit\."),
    ("slot table, ingress and issue",     None, r"^(u_slot_table|u_issue_stage|u_west_ingress|u_scatter_ingress)\."),
    ("window unit",                       None, r"^u_window_unit\."),
    ("assembly buffer, other",            None, r"^u_assembly_buffer\."),
    ("read crossbar, other",              None, r"^u_read_crossbar\."),
    ("bank port, other",                  None, r"^g_bank\[\d+\]\.u_bank_port\."),
    ("top-level event and error flags",   None, r"^(event_|error_)"),
]


def setup_class(startpoint, endpoint, start_clock, end_clock):
    for name in (startpoint, endpoint):
        if "/" not in name:
            interface(name)
    if start_clock not in ("clk", "hclk", "-") or end_clock not in ("clk", "hclk", "-"):
        raise ClassError(f"unknown clock on {startpoint} to {endpoint}")
    if start_clock != "-" and end_clock != "-" and start_clock != end_clock:
        return "clk-hclk crossing"
    for label, start, end in SETUP_RULES:
        if (start is None or re.search(start, startpoint)) and (end is None or re.search(end, endpoint)):
            return label
    return "other"


def setup_tables(folder, design):
    rows = read_table(folder / "setup_func_SS.tsv", ["endpoint", "startpoint", "start_clock", "end_clock", "slack_ps"])
    checks = read_paths(folder / "setup_func_SS.json")[:SETUP_WORST]
    if len(checks) < SETUP_WORST:
        raise ClassError(f"setup_func_SS.json holds {len(checks)} paths, fewer than {SETUP_WORST}")
    worst = collections.OrderedDict()
    for check in checks:
        label = setup_class(check["startpoint"], check["endpoint"], check.get("source_clock", "-"), check.get("target_clock", "-"))
        entry = worst.setdefault(label, {"count": 0, "slack": check["slack"] * PS, "check": check})
        entry["count"] += 1
    every = collections.OrderedDict()
    for row in rows:
        label = setup_class(row["startpoint"], row["endpoint"], row["start_clock"], row["end_clock"])
        slack = float(row["slack_ps"])
        entry = every.setdefault(label, {"count": 0, "slack": slack, "row": row})
        entry["count"] += 1
        if slack < entry["slack"]:
            entry["slack"], entry["row"] = slack, row
    lines = [f"Setup at SS, mode func: the worst {SETUP_WORST} endpoints by class "
             f"({checks[0]['slack'] * PS:.1f} to {checks[-1]['slack'] * PS:.1f} ps)",
             f"{'class':<36} {'in_worst':>8} {'worst_ps':>9} {'endpoints':>10}"]
    for label, entry in sorted(every.items(), key=lambda item: item[1]["slack"]):
        count = worst[label]["count"] if label in worst else 0
        lines.append(f"{label:<36} {count:>8} {entry['slack']:>9.1f} {entry['count']:>10}")
    lines.append(f"{'total':<36} {sum(entry['count'] for entry in worst.values()):>8} {'':>9} "
                 f"{sum(entry['count'] for entry in every.values()):>10}")
    lines.append("")
    lines.append("Worst endpoint of each class")
    for label, entry in sorted(every.items(), key=lambda item: item[1]["slack"]):
        lines.append(f"  {label:<36} {entry['slack']:>7.1f}  {entry['row']['startpoint']} -> {entry['row']['endpoint']}")
    lines.append("")
    every_check = {}
    for check in read_paths(folder / "setup_func_SS.json"):
        label = setup_class(check["startpoint"], check["endpoint"], check.get("source_clock", "-"), check.get("target_clock", "-"))
        every_check.setdefault(label, check)
    lines.append("Worst path of each class within the 1,500 worst endpoints: clock arrivals and wire")
    lines.append(f"  {'class':<36} {'slack':>6} {'launch':>7} {'capture':>7} {'stages':>6} {'cell_ps':>7} "
                 f"{'net_ps':>6} {'wire_um':>7} {'longest':>7}")
    for label, check in sorted(every_check.items(), key=lambda item: item[1]["slack"]):
        lines.append("  " + path_summary(design, label, check))
    lines.append("")
    lines.append("Bank read path and the common gather stages, worst over every bank (func, SS)")
    lines.append(f"  {'stage':<36} {'slack':>6} {'launch':>7} {'capture':>7} {'stages':>6} {'cell_ps':>7} "
                 f"{'net_ps':>6} {'wire_um':>7} {'longest':>7}")
    names = {"macro": "macro to bank port register", "column": "bank port register to column",
             "centre": "column to assembly slot (centre)", "slot": "assembly slot to gather register",
             "port": "gather register to east port"}
    for stage, name in names.items():
        check = read_paths(folder / f"bank_{stage}_SS.json")[0]
        lines.append("  " + path_summary(design, name, check))
        lines.append(f"  {'':<36} {check['startpoint']} -> {check['endpoint']}")
    lines.append("")
    for label in list(worst)[:2]:
        lines += describe_path(design, worst[label]["check"], f"Worst path of class {label}")
        lines.append("")
    means = read_table(folder / "mean_arrival_SS.tsv", ["mode", "clock", "mean_arrival_ps"])
    lines.append("Mean clock arrival at the registers, from which the port budgets count (SS): " +
                 ", ".join(f"{row['mode']} {row['clock']} {float(row['mean_arrival_ps']):.1f} ps" for row in means))
    return lines, every


def path_summary(design, label, check):
    rows = stage_rows(design, check)
    launch = clock_arrival(check["source_clock_path"]) if check.get("source_clock_path") else 0.0
    capture = clock_arrival(check["target_clock_path"]) if check.get("target_clock_path") else 0.0
    wire = sum(row.get("length_um", 0.0) for row in rows)
    longest = max(row.get("length_um", 0.0) for row in rows)
    return (f"{label:<36} {check['slack'] * PS:>6.1f} {launch:>7.1f} {capture:>7.1f} {len(rows) - 1:>6} "
            f"{sum(row['cell_ps'] for row in rows):>7.1f} {sum(row.get('net_ps', 0.0) for row in rows):>6.1f} "
            f"{wire:>7.1f} {longest:>7.1f}")


# ---------------------------------------------------------------- sign-off

def signoff_figures(path, folder):
    report = Path(path)
    if not report.is_file():
        raise ClassError(f"missing input {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    own = {
        "setup func SS": read_paths(folder / "setup_func_SS.json")[0],
        "setup shift SS": read_paths(folder / "setup_shift_SS.json")[0],
        "hold func FF": read_paths(folder / "hold_func_FF.json")[0],
        "hold shift FF": read_paths(folder / "hold_shift_FF.json")[0],
    }
    keys = {"setup func SS": "setup_slack_func_SS_ns", "setup shift SS": "setup_slack_shift_SS_ns",
            "hold func FF": "hold_slack_func_FF_ns", "hold shift FF": "hold_slack_shift_FF_ns"}
    lines = ["Worst slack against sign-off (report.json of run 08)",
             f"{'check':<16} {'own_ps':>8} {'signoff_ps':>11} {'own-signoff':>12}  own worst endpoint"]
    for name, check in own.items():
        if keys[name] not in figures:
            raise ClassError(f"{report} lacks the figure {keys[name]}")
        theirs = figures[keys[name]] * 1000.0
        ours = check["slack"] * PS
        lines.append(f"{name:<16} {ours:>8.1f} {theirs:>11.1f} {ours - theirs:>12.1f}  {check['endpoint']}")
    return lines


# ---------------------------------------------------------------- congestion

def congestion_edges(path):
    path = Path(path)
    if not path.is_file():
        raise ClassError(f"missing input {path}")
    text = path.read_text()
    edges = []
    pattern = re.compile(
        r"violation type: (\w+) congestion\s*\n\s*srcs: (.*?)\n\s*comment: capacity:(\d+) usage:(\d+) "
        r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")
    for match in pattern.finditer(text):
        direction, sources, capacity, usage, over, x0, y0, x1, y1, layer = match.groups()
        edges.append({"direction": direction, "nets": re.findall(r"net:(\S+)", sources),
                      "capacity": int(capacity), "usage": int(usage), "layer": layer,
                      "box": tuple(float(value) for value in (x0, y0, x1, y1))})
    if len(edges) != text.count("violation type:"):
        raise ClassError(f"{path}: {text.count('violation type:')} entries, {len(edges)} read")
    if not edges:
        raise ClassError(f"{path} holds no congested edge")
    return edges


def read_outline(folder):
    rows = read_table(folder / "outline.tsv", ["name", "master", "llx_um", "lly_um", "urx_um", "ury_um"])
    boxes = {row["name"]: (row["master"], tuple(float(row[key]) for key in ("llx_um", "lly_um", "urx_um", "ury_um")))
             for row in rows}
    for name in ("die", "core"):
        if name not in boxes:
            raise ClassError(f"outline.tsv lacks the {name} box")
    return boxes


def region(boxes, box):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    macros = {name: value for name, value in boxes.items() if name not in ("die", "core")}
    for name, (master, (x0, y0, x1, y1)) in macros.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "over " + name.split(".u_macro")[0].split(".")[-1]
    west = max(value[1][2] for name, value in macros.items() if re.match(r"g_bank\[[0-7]\]\.", name))
    east = min(value[1][0] for name, value in macros.items() if re.match(r"g_bank\[(8|9|1[0-5])\]\.", name))
    windows = [value[1] for name, value in macros.items() if name.startswith("g_window")]
    staging = sorted(value[1] for name, value in macros.items() if value[0].startswith("fakeram7"))
    if len(windows) != 4 or len(staging) != 2:
        raise ClassError("outline.tsv lacks the window or staging macros")
    window_left = min(box[0] for box in windows)
    window_right = max(box[2] for box in windows)
    if x >= boxes["core"][1][2]:
        return "east pin strip"
    if x >= east - 8.0:
        return "east column pin side"
    if west < x <= window_left + 1.0:
        return "window channel"
    if window_right <= x <= window_right + 8.0:
        return "beside the window column"
    if staging[0][2] <= x <= staging[1][0] and y >= staging[0][1] - 4.0:
        return "staging channel"
    return "centre"


def nearby_groups(design, box, radius=6.0):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    groups = collections.Counter()
    for name, row in design.sequentials.items():
        if abs(float(row["x_um"]) - x) + abs(float(row["y_um"]) - y) <= radius and not row["master"].startswith("ICG"):
            groups[re.sub(r"\[\d+\]", "", ".".join(name.split(".")[:2]).split("$")[0])] += 1
    return ", ".join(f"{name} {count}" for name, count in groups.most_common(2)) or "-"


def congestion_tables(folder, layout, design):
    edges = congestion_edges(layout / "route_congestion.rpt")
    boxes = read_outline(folder)
    drivers = {row["net"]: row["driver"]
               for row in read_table(folder / "congestion_nets.tsv", ["net", "driver", "master"])}
    lines = [f"Global-route edges over the adjusted capacity: {len(edges)} (route stage)",
             f"{'x_um':>7} {'y_um':>7} {'dir':<4} {'use/cap':>7}  {'place':<24} {'registers within 6 um':<44} "
             f"nets by driver"]
    places = collections.Counter()
    for edge in sorted(edges, key=lambda item: (item["box"][0], item["box"][1])):
        edge["place"] = region(boxes, edge["box"])
        places[(edge["place"], edge["direction"])] += 1
        units = collections.Counter()
        for net in edge["nets"]:
            driver = drivers.get(net, "-")
            if driver == "-":
                units["gone"] += 1
            elif re.match(r"^(u_|g_)", driver):
                units[re.sub(r"\[\d+\]", "", driver.split(".")[0])] += 1
            elif driver.startswith("clkbuf"):
                units["clock"] += 1
            else:
                units["logic"] += 1
        mix = ", ".join(f"{name} {count}" for name, count in units.most_common(3))
        x = (edge["box"][0] + edge["box"][2]) / 2
        y = (edge["box"][1] + edge["box"][3]) / 2
        lines.append(f"{x:>7.1f} {y:>7.1f} {edge['direction'][0]:<4} {edge['usage']:>3}/{edge['capacity']:<3}  "
                     f"{edge['place']:<24} {nearby_groups(design, edge['box']):<44} {mix}")
    lines.append("")
    lines.append(f"{'place':<28} {'dir':<10} {'edges':>5}")
    for (place, direction), count in sorted(places.items(), key=lambda item: -item[1]):
        lines.append(f"{place:<28} {direction:<10} {count:>5}")
    lines.append("")
    clusters = []
    for edge in sorted(edges, key=lambda item: (item["box"][0], item["box"][1])):
        for cluster in clusters:
            if any(abs(edge["box"][0] - other["box"][0]) + abs(edge["box"][1] - other["box"][1]) <= 10.0
                   for other in cluster):
                cluster.append(edge)
                break
        else:
            clusters.append([edge])
    lines.append(f"{len(clusters)} groups of edges (edges within 10 um joined)")
    lines.append(f"{'x_um':>7} {'y_um':>7} {'edges':>5} {'H':>3} {'V':>3}  registers nearby")
    for cluster in sorted(clusters, key=len, reverse=True):
        x = statistics.mean((edge["box"][0] + edge["box"][2]) / 2 for edge in cluster)
        y = statistics.mean((edge["box"][1] + edge["box"][3]) / 2 for edge in cluster)
        horizontal = sum(edge["direction"] == "Horizontal" for edge in cluster)
        lines.append(f"{x:>7.1f} {y:>7.1f} {len(cluster):>5} {horizontal:>3} {len(cluster) - horizontal:>3}  "
                     f"{nearby_groups(design, (x, y, x, y), 8.0)}")
    layers = {edge["layer"] for edge in edges}
    lines.append(f"layer field of every entry: {', '.join(sorted(layers))}")
    return lines, edges, boxes


def draw_congestion(edges, boxes, picture):
    # The KLayout module renders the picture; it is not part of every
    # Python, so the drawing is run by the interpreter that has it.
    script = Path(__file__).with_name("path_classes.py")
    payload = json.dumps({"edges": edges, "boxes": boxes, "picture": str(picture)})
    for python in ("python3", "/opt/eda/bin/python3"):
        probe = subprocess.run([python, "-c", "import klayout.lay"], capture_output=True)
        if probe.returncode == 0:
            result = subprocess.run([python, str(script), "draw"], input=payload, text=True, capture_output=True)
            if result.returncode != 0:
                raise ClassError("drawing failed: " + result.stderr.strip())
            return
    raise ClassError("no Python with the KLayout module to draw the picture")


def draw(payload):
    import klayout.db as db
    import klayout.lay as lay

    data = json.loads(payload)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = {name: layout.layer(number, 0) for number, name in
              enumerate(["die", "core", "bank", "window", "staging", "strip", "horizontal", "vertical"], 1)}

    def box(values, grow=0.0):
        x0, y0, x1, y1 = values
        return db.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow)

    boxes = data["boxes"]
    top.shapes(layers["die"]).insert(box(boxes["die"][1]))
    top.shapes(layers["core"]).insert(box(boxes["core"][1]))
    die = boxes["die"][1]
    core = boxes["core"][1]
    top.shapes(layers["strip"]).insert(db.DBox(core[2], die[1], die[2], die[3]))
    for name, (master, values) in boxes.items():
        if name in ("die", "core"):
            continue
        kind = "staging" if master.startswith("fakeram7") else "window" if "window" in name else "bank"
        top.shapes(layers[kind]).insert(box(values))
    for edge in data["edges"]:
        kind = "horizontal" if edge["direction"] == "Horizontal" else "vertical"
        top.shapes(layers[kind]).insert(box(edge["box"], 1.5))

    gds = Path(data["picture"]).with_suffix(".oas")
    layout.write(str(gds))
    view = lay.LayoutView()
    view.load_layout(str(gds), True)
    view.clear_layers()
    styles = {"die": (0x808080, 0x808080, 1), "core": (0xc0c0c0, 0xc0c0c0, 1), "bank": (0x102060, 0x4060c0, 0),
              "window": (0x105020, 0x40a060, 0), "staging": (0x503010, 0xa07030, 0), "strip": (0xe0c040, 0xe0c040, 2),
              "horizontal": (0xff0000, 0xff0000, 0), "vertical": (0xff00ff, 0xff00ff, 0)}
    for name, (frame, fill, pattern) in styles.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{list(layers).index(name) + 1}/0"
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = 1 if pattern == 1 else (5 if pattern == 2 else 0)
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(data["picture"], 400, 700)
    gds.unlink()


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["buffers", "all", "draw"])
    parser.add_argument("--classes", default="build/classes", type=Path)
    parser.add_argument("--layout", default="build/layout", type=Path)
    parser.add_argument("--signoff", default="build/signoff/becrux_psc/report.json")
    parser.add_argument("--picture", default="runs/09_congestion.png", type=Path)
    args = parser.parse_args()

    if args.step == "draw":
        draw(sys.stdin.read())
        return 0

    design = Design(args.classes)
    table, logs, total = buffer_classes(args.classes, design, args.layout)
    lines = write_buffer_table(args.classes / "hold_buffers_by_class.txt", table, logs, total)
    lines += [""] + typical_hold(args.classes, design, table)
    (args.classes / "hold_buffers_by_class.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.step == "buffers":
        return 0

    hold = hold_tables(args.classes, design)
    (args.classes / "hold_classes.txt").write_text("\n".join(hold) + "\n")
    setup, _ = setup_tables(args.classes, design)
    (args.classes / "setup_classes.txt").write_text("\n".join(setup) + "\n")
    signoff = signoff_figures(args.signoff, args.classes)
    congestion, edges, boxes = congestion_tables(args.classes, args.layout, design)
    (args.classes / "congestion.txt").write_text("\n".join(congestion) + "\n")
    draw_congestion(edges, boxes, args.picture.resolve())
    print("\n".join([""] + hold + setup + signoff + [""] + congestion))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ClassError as error:
        print(f"path_classes: {error}", file=sys.stderr)
        sys.exit(1)
