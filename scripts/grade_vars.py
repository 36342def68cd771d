#!/usr/bin/env python3
"""Print the speed grade of a sign-off configuration as KEY=VALUE words.

The grade is the vars table of the functional mode: core period and core
port budgets in ps. The BIST and at-speed modes must set the same values. Fails when the
configuration has no functional mode or no vars.

Usage: grade_vars.py signoff/NAME.toml
"""
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
modes = {mode["name"]: mode for mode in config.get("mode", [])}

# Take the functional mode's grade and compare the other at-speed modes' with it
if "func" not in modes or not modes["func"].get("vars"):
    sys.exit(f"grade_vars: {sys.argv[1]} has no vars in its func mode")
grade = modes["func"]["vars"]
for name in ("bist", "atspeed"):
    if name in modes and modes[name].get("vars") != grade:
        sys.exit(f"grade_vars: {sys.argv[1]} sets other vars in {name} than in func")
print(" ".join(f"{key}={value}" for key, value in sorted(grade.items())))
