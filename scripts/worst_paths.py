#!/usr/bin/env python3
"""Print the worst setup and hold path of each mode from a sign-off run.

Reads timing/MODE/CORNER/setup.rpt and hold.rpt under the run's folder and
prints one line a mode, kind and corner: the smallest slack, its start and
its end. The run records' worst-path excerpts are its output. A report that
is missing or has no slack line fails the script.

Usage: worst_paths.py SIGNOFF_OUT [MODE:KIND:CORNER ...]
"""
import os
import re
import sys

DEFAULT = ["func:setup:SS", "func:hold:FF", "func:hold:SS",
           "bist:setup:SS", "bist:hold:FF", "bist:hold:SS",
           "shift:setup:SS", "shift:hold:FF", "shift:hold:SS"]


def clean(name):
    name = re.sub(r"\s*\(.*\)$", "", name.strip())
    name = re.sub(r"\$_\w+$", "", name)
    return name


def worst(report):
    with open(report) as handle:
        text = handle.read()
    best = None
    for block in text.split("Startpoint: ")[1:]:
        start = clean(block.splitlines()[0])
        end_match = re.search(r"Endpoint: (\S+)", block)
        slack_match = re.search(r"(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not end_match or not slack_match:
            sys.exit(f"worst_paths: a path in {report} has no endpoint or slack line")
        slack = float(slack_match.group(1))
        if best is None or slack < best[0]:
            best = (slack, start, clean(end_match.group(1)))
    if best is None:
        sys.exit(f"worst_paths: no path in {report}")
    return best


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: worst_paths.py SIGNOFF_OUT [MODE:KIND:CORNER ...]")
    folder = sys.argv[1]
    for entry in sys.argv[2:] or DEFAULT:
        mode, kind, corner = entry.split(":")
        report = os.path.join(folder, "timing", mode, corner, f"{kind}.rpt")
        if not os.path.isfile(report):
            sys.exit(f"worst_paths: missing {report}")
        slack, start, end = worst(report)
        print(f"{mode:5} {kind:5} {corner}  {slack * 1000:+9.1f} ps  {start} -> {end}")


if __name__ == "__main__":
    main()
