#!/usr/bin/env python3
"""Worst path of each mode, corner and check, read from signoff's timing reports.

Prints, as a reStructuredText table, the smallest slack in each setup and hold report of the func and
shift modes at SS, TT and FF, with its path group and its start and end points. The run records carry
its output.

    tools/worst_paths.py build/signoff/jambolan_mcc/timing

A missing report, or a report in which a path has no slack line, stops the script.
"""
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = ("setup", "hold")


def read_paths(path):
    text = path.read_text()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    if not blocks:
        sys.exit(f"{path}: no path")
    paths = []
    for block in blocks:
        start = re.match(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            sys.exit(f"{path}: unparsed path from {start}")
        paths.append({
            "start": start,
            "end": end.group(1),
            "group": group.group(1).strip(),
            "slack": float(slack.group(1)),
        })
    return paths


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: worst_paths.py TIMING_FOLDER")
    folder = Path(sys.argv[1])
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                report = folder / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"{report}: missing")
                worst = min(read_paths(report), key=lambda path: path["slack"])
                rows.append((mode, corner, check, f"{worst['slack'] * 1000:+.1f}", worst["group"],
                             f"``{worst['start']}``", f"``{worst['end']}``"))

    header = ("mode", "corner", "check", "slack (ps)", "group", "startpoint", "endpoint")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
