#!/usr/bin/env python3
"""Lists the worst paths of sign-off's timing reports, for run records.

Usage: worst_paths.py SIGNOFF_OUT CHECK [COUNT] [SHIFT_PS]
Reads SIGNOFF_OUT/timing/MODE/CORNER/CHECK.rpt (CHECK is hold or setup) for every mode and corner
there, and prints the COUNT worst paths of each (default 3) as startpoint, endpoint and slack in ps.
SHIFT_PS, if given, is added to each slack and the line says so (for a constraint that differs
from the one the report was timed with by a uniform clock uncertainty). A report that holds no
path, or a path without a slack line, stops the script with an error.
"""
import pathlib
import re
import sys


def paths(report):
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    found = []
    for block in blocks:
        if not block.lstrip().startswith("Startpoint:"):
            continue
        start = re.search(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if end is None or slack is None:
            sys.exit(f"{report}: a path from {start} has no endpoint or slack line")
        found.append((float(slack.group(1)) * 1000.0, start, end.group(1)))
    if not found:
        sys.exit(f"{report}: no path found")
    return sorted(found)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out = pathlib.Path(sys.argv[1])
    check = sys.argv[2]
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 3
    shift = float(sys.argv[4]) if len(sys.argv) > 4 else 0.0
    reports = sorted(out.glob(f"timing/*/*/{check}.rpt"))
    if not reports:
        sys.exit(f"{out}: no timing/*/*/{check}.rpt")
    for report in reports:
        mode, corner = report.parts[-3], report.parts[-2]
        note = f" (slack {shift:+.1f} ps from the report)" if shift else ""
        print(f"{mode} {corner} {check}{note}")
        for slack, start, end in paths(report)[:count]:
            print(f"  {slack + shift:8.1f} ps  {start} -> {end}")


if __name__ == "__main__":
    main()
