#!/usr/bin/env python3
# Coverage goal of a scan test

import json
import sys

CLASSES = ("DT", "DI", "TI", "UU", "RE", "AU", "ND")

if len(sys.argv) != 3:
    print("usage: coverage_goal.py SUMMARY.json GOAL_PERCENT", file=sys.stderr)
    sys.exit(2)

# Recount from the classes, not from the figure the generator wrote
try:
    with open(sys.argv[1]) as channel:
        summary = json.load(channel)
    counts = summary["classes"]
    missing = [name for name in CLASSES if name not in counts]
    if missing:
        raise KeyError(f"no count for class {missing[0]}")
    goal = float(sys.argv[2])
except (OSError, ValueError, KeyError) as error:
    print(f"atpg coverage: FAIL cannot read {sys.argv[1]}: {error}")
    sys.exit(1)

total = sum(counts[name] for name in CLASSES)
if total != summary.get("faults"):
    print(f"atpg coverage: FAIL the classes add up to {total}, not to the {summary.get('faults')} faults listed")
    sys.exit(1)
detected = counts["DT"] + counts["DI"]
testable = total - counts["TI"] - counts["UU"] - counts["RE"]
test = 100.0 * detected / testable if testable else 0.0
fault = 100.0 * detected / total if total else 0.0
line = (f"test coverage {test:.2f}% (goal {goal:.2f}%), fault coverage {fault:.2f}%, "
        + ", ".join(f"{name} {counts[name]}" for name in CLASSES))
if test + 1e-9 < goal:
    print(f"atpg coverage: FAIL {line}")
    sys.exit(1)
print(f"atpg coverage: PASS {line}")
