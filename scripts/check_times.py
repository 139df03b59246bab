#!/usr/bin/env python3
"""Table of the time each sign-off check took, by check group.

Reads the report.json of a sign-off run and writes an reStructuredText
table: each check's status and time as the report gives it, grouped as the
sign-off command groups them, with each group's time (its longest check).
Checks run side by side and share tool runs, so a check's time can include
waiting for a tool that another check started. The elapsed time of the
whole command and of `make signoff` are given by the caller
(--command-seconds, --make-seconds) when known.

Fails on a missing or unreadable report, a check without a time, and a
check that belongs to no known group, so that a new check is never left
out of the table unnoticed.
"""
import argparse
import json
import sys

# The sign-off command's groups of block checks.
GROUPS = {
    "project": ["lock", "rebuilt", "levels", "goals", "faults", "record"],
    "function": ["design", "bench", "coverage", "mutants", "gatesim"],
    "logic": ["size", "equiv", "rtl", "structure", "crossings", "frozen"],
    "layout": ["placement", "macros", "grid", "routing", "antenna", "power", "ir"],
    "decks": ["drc", "lvs"],
    "timing": ["corners", "parasitics", "slack", "clocks", "electrical", "sdc", "constrained", "exceptions"],
}
ORDER = ["project", "function", "logic", "layout", "decks", "timing"]


def minutes(seconds):
    return f"{seconds / 60.0:.1f}"


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("report")
    ap.add_argument("--run", required=True, help="run label named in the table's caption")
    ap.add_argument("--command-seconds", type=float, help="elapsed time of the sign-off command")
    ap.add_argument("--make-seconds", type=float, help="elapsed time of make signoff")
    ap.add_argument("-o", "--output", help="output file (default: standard output)")
    args = ap.parse_args()

    try:
        with open(args.report) as f:
            report = json.load(f)
        checks = report["checks"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as e:
        sys.exit(f"check_times: cannot read {args.report}: {e}")
    if not isinstance(checks, dict) or not checks:
        sys.exit(f"check_times: {args.report} lists no checks")

    group_of = {c: g for g, cs in GROUPS.items() for c in cs}
    rows = {g: [] for g in ORDER}
    for name, check in checks.items():
        if name not in group_of:
            sys.exit(f"check_times: check '{name}' belongs to no known group")
        seconds = check.get("seconds")
        status = check.get("status")
        if not isinstance(seconds, (int, float)) or status is None:
            sys.exit(f"check_times: check '{name}' has no time or status")
        rows[group_of[name]].append((name, status, float(seconds)))

    out = []
    out.append(f"Check times of run {args.run} (verdict: {verdict}), from its report.json.")
    out.append("Checks run side by side and share tool runs; a group's time is its longest check's.")
    out.append("")
    header = ("Group", "Check", "Status", "Minutes")
    table = []
    for g in ORDER:
        if not rows[g]:
            continue
        for i, (name, status, seconds) in enumerate(rows[g]):
            table.append((g if i == 0 else "", name, status, minutes(seconds)))
        longest = max(rows[g], key=lambda r: r[2])
        table.append(("", f"group time ({longest[0]})", "", minutes(longest[2])))
    widths = [max(len(header[i]), *(len(r[i]) for r in table)) for i in range(4)]
    rule = "  ".join("=" * w for w in widths)
    out.append(rule)
    out.append("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    out.append(rule)
    for r in table:
        out.append("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    out.append(rule)
    out.append("")
    if args.command_seconds is not None:
        out.append(f"Sign-off command, elapsed: {minutes(args.command_seconds)} minutes.")
    if args.make_seconds is not None:
        out.append(f"make signoff, elapsed: {minutes(args.make_seconds)} minutes.")
    text = "\n".join(out) + "\n"
    if args.output:
        with open(args.output, "w") as f:
            f.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
