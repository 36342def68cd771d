#!/usr/bin/env python3
"""Compare the endpoint slacks of two timing modes of one sign-off run.

Reads timing/MODE/CORNER/sta.tsv of both modes, where each slack row gives an
endpoint's worst slack and the start of that path, and prints the endpoints
that only one mode times and those whose worst path differs, grouped by the
first mode's start point. Fails when the second mode times an endpoint that
the first does not, or reads a worse slack at one, because the second mode is
meant to time a subset of the first one's paths.

Usage: mode_compare.py SIGNOFF_OUT BASE_MODE MODE CORNER [CORNER ...]
"""
import collections
import os
import re
import sys


def read_slacks(name):
    if not os.path.exists(name):
        sys.exit(f"mode_compare: missing {name}")
    rows = {}
    with open(name) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"mode_compare: unread slack row in {name}: {line[:80]!r}")
            _, delay, check, _, slack, end, start = fields
            rows[(check, end)] = (float(slack), start)
    if not rows:
        sys.exit(f"mode_compare: no slack rows in {name}")
    return rows


def short(pin):
    return re.sub(r"\$_\w+_(/\w+)$", r"\1", pin)


folder, base_mode, mode = sys.argv[1:4]
corners = sys.argv[4:]
if not corners:
    sys.exit(__doc__.strip().splitlines()[-1])
failed = False
for corner in corners:
    base = read_slacks(os.path.join(folder, "timing", base_mode, corner, "sta.tsv"))
    other = read_slacks(os.path.join(folder, "timing", mode, corner, "sta.tsv"))
    only_base = sorted(set(base) - set(other))
    only_other = sorted(set(other) - set(base))
    moved = collections.defaultdict(list)
    retimed = []
    worse = []
    for key in sorted(set(base) & set(other)):
        (base_slack, base_start), (slack, start) = base[key], other[key]
        if abs(slack - base_slack) < 1e-6 and start == base_start:
            continue
        if start == base_start:
            retimed.append(slack - base_slack)
        else:
            moved[short(base_start)].append((base_slack, slack))
        if slack < base_slack - 1e-6:
            worse.append((key, base_slack, slack, start))
    print(f"mode_compare {corner}: {len(base)} endpoint checks in {base_mode}, {len(other)} in {mode}, "
          f"{len(only_base)} only in {base_mode}, {len(only_other)} only in {mode}")
    for check, end in only_base:
        print(f"  only in {base_mode}: {check} {short(end)} {base[(check, end)][0] * 1000:+.1f} ps from {short(base[(check, end)][1])}")
    groups = sorted(moved.items(), key=lambda entry: (-len(entry[1]), entry[0]))
    print(f"  another worst path in {mode}: {sum(len(items) for _, items in groups)} endpoints, "
          f"from {len(groups)} start points in {base_mode}")
    for start, items in groups[:4]:
        print(f"    from {start}: {len(items)} endpoints, least slack {min(item[0] for item in items) * 1000:+.1f} ps in {base_mode}, "
              f"{min(item[1] for item in items) * 1000:+.1f} ps in {mode}")
    if retimed:
        print(f"  same worst path, other slack: {len(retimed)} endpoints, {min(retimed) * 1000:+.1f} to {max(retimed) * 1000:+.1f} ps")
    for check, end in only_other:
        failed = True
        print(f"mode_compare {corner}: FAIL {mode} times {check} at {short(end)}, which {base_mode} does not")
    for (check, end), base_slack, slack, start in worse:
        failed = True
        print(f"mode_compare {corner}: FAIL {check} at {short(end)} reads {slack * 1000:+.1f} ps in {mode} "
              f"from {short(start)}, against {base_slack * 1000:+.1f} ps in {base_mode}")
print(f"mode_compare: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
