#!/usr/bin/env python3
# Test generator regression

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

TESTS = Path(__file__).resolve().parent
ROOT = TESTS.parent.parent
CLASSES = ("DT", "DI", "TI", "UU", "RE", "AU", "ND")
OUTPUTS = ("faults.tsv", "coverage.rpt", "chains.tsv", "patterns.stil", "summary.json", "atpg.log")
FAULT_HEADER = ["instance", "pin", "stuck", "class", "unit", "pattern"]
TRANSITION_HEADER = ["instance", "pin", "transition", "class", "unit", "pattern", "cause", "kind"]
VALUES = {"stuck-at": ("0", "1"), "transition": ("rise", "fall")}
CHAIN_HEADER = ["chain", "position", "instance", "clock", "polarity"]
RESPONSE_HEADER = ["kind", "name", "value"]


class Miss(Exception):
    pass


# Read a table whose first columns are the given ones, dropping any further
# columns that the generator adds
def read_table(path, header):
    if not path.is_file():
        raise Miss(f"{path} is missing")
    lines = path.read_text().splitlines()
    width = len(lines[0].split("\t")) if lines else 0
    if not lines or lines[0].split("\t")[:len(header)] != header:
        raise Miss(f"{path} does not start with the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != width:
            raise Miss(f"{path}:{number} does not parse: {line}")
        rows.append((number, fields[:len(header)]))
    return rows


# An expected fault is instance, pin, value and class, and a transition fault
# may add its cause, which runs to the end of the line
def read_expected_faults(path, model="stuck-at"):
    if not path.is_file():
        raise Miss(f"{path} is missing")
    faults = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        width_ok = len(fields) == 4 or (model == "transition" and len(fields) > 4 and fields[3] in ("AU", "ND"))
        if not width_ok or fields[2] not in VALUES[model] or fields[3] not in CLASSES:
            raise Miss(f"{path}:{number} does not parse: {text}")
        key = tuple(fields[:3])
        if key in faults:
            raise Miss(f"{path}:{number} lists {' '.join(key)} twice")
        faults[key] = (fields[3], " ".join(fields[4:]) or None)
    return faults


def read_generated_faults(path, model="stuck-at"):
    header = TRANSITION_HEADER if model == "transition" else FAULT_HEADER
    faults = {}
    misses = []
    unfit = []
    for number, fields in read_table(path, header):
        instance, pin, value, fault_class, _, pattern = fields[:6]
        if value not in VALUES[model] or fault_class not in CLASSES:
            raise Miss(f"{path}:{number} does not parse: {' '.join(fields)}")
        key = (instance, pin, value)
        name = " ".join(key)
        if key in faults:
            misses.append(f"{name}: listed twice in faults.tsv")
        cause = fields[6] if model == "transition" else None
        faults[key] = {"class": fault_class, "cause": cause, "pattern": pattern}

        # Check the pattern column
        if fault_class == "DI":
            pattern_ok = pattern == "0"
        elif fault_class == "DT":
            pattern_ok = pattern.isdigit() and int(pattern) >= 1
        else:
            pattern_ok = pattern == "-"
        if not pattern_ok:
            unfit.append(f"{name} ({fault_class}, pattern {pattern})")
    if unfit:
        misses.append(f"{len(unfit)} faults with a pattern that does not fit their class, first {unfit[0]}")
    return faults, misses


def compare_faults(expected, generated):
    misses = []
    for key, (fault_class, cause) in expected.items():
        name = " ".join(key)
        if key not in generated:
            misses.append(f"{name}: expected {fault_class}, not in faults.tsv")
        elif generated[key]["class"] != fault_class:
            misses.append(f"{name}: expected {fault_class}, got {generated[key]['class']}")
        elif cause and generated[key]["cause"] != cause:
            misses.append(f"{name}: expected {fault_class} {cause}, got cause {generated[key]['cause']}")
    for key in sorted(generated.keys() - expected.keys()):
        misses.append(f"{' '.join(key)}: {generated[key]['class']} in faults.tsv but not expected")
    return misses


def compare_chains(expected_path, generated_path):
    expected = [fields for _, fields in read_table(expected_path, CHAIN_HEADER)]
    generated = [fields for _, fields in read_table(generated_path, CHAIN_HEADER)]
    misses = []
    for row in expected:
        if row not in generated:
            misses.append(f"chain row {' '.join(row)} expected, not in chains.tsv")
    for row in generated:
        if row not in expected:
            misses.append(f"chain row {' '.join(row)} in chains.tsv but not expected")
    return misses


def read_response(path):
    values = {}
    for number, fields in read_table(path, RESPONSE_HEADER):
        kind, name, value = fields
        if kind not in ("output", "flop") or value not in ("0", "1", "X"):
            raise Miss(f"{path}:{number} does not parse: {' '.join(fields)}")
        if (kind, name) in values:
            raise Miss(f"{path}:{number} lists {kind} {name} twice")
        values[(kind, name)] = value
    return values


def compare_responses(expected, generated):
    misses = []
    for key, value in expected.items():
        if key not in generated:
            misses.append(f"{' '.join(key)}: expected {value}, not in response.tsv")
        elif generated[key] != value:
            misses.append(f"{' '.join(key)}: expected {value}, got {generated[key]}")
    for key in sorted(generated.keys() - expected.keys()):
        misses.append(f"{' '.join(key)}: {generated[key]} in response.tsv but not expected")
    return misses


# Read patterns.txt of a transition run: every capture pattern has its launch
# pulse, and every load vector one bit a flop in chain order
def read_patterns(path):
    if not path.is_file():
        raise Miss(f"{path} is missing")
    lines = path.read_text().splitlines()
    header = lines[0].split() if lines else []
    if len(header) % 2 or header[:1] != ["patterns"]:
        raise Miss(f"{path} has no header line")
    sizes = dict(zip(header[0::2], header[1::2]))
    if sizes.get("model") != "transition":
        raise Miss(f"{path} does not say model transition on its header line")
    try:
        flops = int(sizes["flops"])
    except (KeyError, ValueError):
        raise Miss(f"{path} gives no flop count on its header line")
    patterns = {}
    current = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if fields[:1] == ["pattern"] and len(fields) >= 5 and fields[1].isdigit() and fields[3].isdigit():
            current = {"number": int(fields[1]), "kind": fields[2], "pulses": int(fields[3]), "line": number}
            if current["kind"] == "capture":
                if current["number"] in patterns:
                    raise Miss(f"{path}:{number} repeats capture pattern {current['number']}")
                patterns[current["number"]] = current
        elif current and len(fields) == 2 and fields[0] == "launch" and fields[1].isdigit():
            if "launch" in current or current["kind"] != "capture":
                raise Miss(f"{path}:{number} gives a launch pulse to pattern {current['number']} it does not fit")
            current["launch"] = int(fields[1])
        elif current and len(fields) == 2 and fields[0] in ("load", "scan_in", "inputs", "outputs", "state"):
            if fields[0] == "load" and (len(fields[1]) != flops or set(fields[1]) - set("01")):
                raise Miss(f"{path}:{number} is not a load of {flops} bits")
            current[fields[0]] = fields[1]
        else:
            raise Miss(f"{path}:{number} does not parse: {line}")
    for pattern in patterns.values():
        launch = pattern.get("launch")
        if launch is None or "load" not in pattern:
            raise Miss(f"{path}:{pattern['line']} capture pattern {pattern['number']} has no launch or no load")
        if not 1 <= launch < pattern["pulses"]:
            raise Miss(f"{path}:{pattern['line']} launches at pulse {launch} of {pattern['pulses']}")
    return patterns


# Flops in load order, each with the flop before it in its chain
def read_chain_order(path):
    rows = sorted((int(fields[0]), int(fields[1]), fields[2]) for _, fields in read_table(path, CHAIN_HEADER))
    order = {}
    before = {}
    for index, (chain, position, instance) in enumerate(rows):
        order[instance] = index
        if position > 0:
            before[instance] = rows[index - 1][2]
    return order, before


def check_fill(test, patterns, order, before):
    misses = []
    for flop in test["fill"]:
        if flop not in before:
            raise Miss(f"fill flop {flop} is not in a chain after another flop")
    for number in sorted(patterns):
        load = patterns[number]["load"]
        for flop in test["fill"]:
            if load[order[flop]] != load[order[before[flop]]]:
                misses.append(f"pattern {number} loads {flop} with {load[order[flop]]} "
                              f"after {before[flop]} with {load[order[before[flop]]]}")
    if test.get("fill_differs"):
        if not misses:
            return [f"no pattern loads a fill flop unlike the flop before it, over {len(patterns)} patterns"]
        print(f"atpg tests: the fill check failed as it should ({misses[0]})", flush=True)
        return []
    return misses


# Check the pattern that detects each named fault
def check_detections(test, generated, patterns, order):
    misses = []
    for key, found in generated.items():
        if found["class"] == "DT" and found["pattern"].isdigit() and int(found["pattern"]) not in patterns:
            misses.append(f"{' '.join(key)}: detected by pattern {found['pattern']}, not a capture pattern")
    wanted = set(test.get("detect", {})) | set(test.get("slow_before", {})) | set(test.get("slow_after", {}))
    for name in sorted(wanted):
        key = tuple(name.split())
        found = generated.get(key)
        if not found or found["class"] != "DT" or not found["pattern"].isdigit() or int(found["pattern"]) not in patterns:
            misses.append(f"{name}: no detecting pattern to check")
            continue
        pattern = patterns[int(found["pattern"])]
        launch = pattern["launch"]
        rule = test.get("detect", {}).get(name, {})
        if "launch" in rule and launch != rule["launch"]:
            misses.append(f"{name}: pattern {pattern['number']} launches at pulse {launch}, expected {rule['launch']}")
        for flop, value in rule.get("load", {}).items():
            if flop not in order:
                raise Miss(f"{name}: flop {flop} is not in chains.tsv")
            if pattern["load"][order[flop]] != str(value):
                misses.append(f"{name}: pattern {pattern['number']} loads {flop} with "
                              f"{pattern['load'][order[flop]]}, expected {value}")
        before = launch - 1
        after = pattern["pulses"] - launch - 1
        if before < test.get("slow_before", {}).get(name, 0):
            misses.append(f"{name}: pattern {pattern['number']} has {before} slow pulses before the launch, "
                          f"expected at least {test['slow_before'][name]}")
        if after < test.get("slow_after", {}).get(name, 0):
            misses.append(f"{name}: pattern {pattern['number']} has {after} slow pulses after the capture, "
                          f"expected at least {test['slow_after'][name]}")
    return misses


class Runner:
    def __init__(self, arguments, libraries):
        self.atpg = arguments.atpg
        self.out = arguments.out
        self.timeout = arguments.timeout
        self.libraries = libraries

    def command(self, test, folder, out):
        netlist = folder / test.get("netlist", "netlist.v")
        config = folder / test.get("config", "config.json")
        for path in (netlist, config):
            if not path.is_file():
                raise Miss(f"{path} is missing")
        command = [sys.executable, str(self.atpg), "--netlist", str(netlist), "--top", test["top"],
                   "--liberty", *map(str, self.libraries), "--config", str(config), "--out", str(out)]
        options = test.get("options", [])
        if test.get("model") == "transition":
            command += ["--fault-model", "transition"]
            if "--atspeed-periods" not in options:
                clocks = json.loads(config.read_text()).get("clocks", [])
                command += ["--atspeed-periods", ",".join(f"{clock}=1000" for clock in clocks)]
        return command

    def run(self, command, out):
        out.mkdir(parents=True, exist_ok=True)
        for stale in (*OUTPUTS, "patterns.txt", "response.tsv", "run.log"):
            (out / stale).unlink(missing_ok=True)
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=self.timeout)
        except subprocess.TimeoutExpired:
            raise Miss(f"the generator ran past {self.timeout} s")
        text = result.stdout + result.stderr
        (out / "run.log").write_text(" ".join(command) + "\n" + text)
        if result.returncode < 0 or "Traceback (most recent call last)" in text:
            raise Miss(f"the generator crashed (status {result.returncode}), see {out / 'run.log'}")
        return result.returncode, text

    def check_faults(self, name, test, folder):
        out = self.out / name
        model = test.get("model", "stuck-at")
        command = self.command(test, folder, out)
        command += ["--threads", "1", "--seed", "1", *test.get("options", [])]
        # Go on to the fault list after a late crash, so that its misses show too
        misses = []
        try:
            status, text = self.run(command, out)
            if status != 0:
                misses.append(f"the generator exited with {status}: {last_line(text)}")
        except Miss as crash:
            misses.append(str(crash))
        if misses and not (out / "faults.tsv").is_file():
            return misses, ""
        outputs = (*OUTPUTS, "patterns.txt") if model == "transition" else OUTPUTS
        misses += [f"no {output} in {out}" for output in outputs if not (out / output).is_file()]
        if (out / "summary.json").is_file():
            try:
                json.loads((out / "summary.json").read_text())
            except json.JSONDecodeError as error:
                misses.append(f"summary.json does not parse: {error}")

        # Compare the fault list with the hand-made one
        generated, fault_misses = read_generated_faults(out / "faults.tsv", model)
        misses += fault_misses
        if "faults" in test:
            misses += compare_faults(read_expected_faults(folder / test["faults"], model), generated)
        elif "fill" not in test:
            raise Miss("test.json gives no expected fault list")

        # Compare the traced chains and look for the report's causes
        if "chains" in test:
            misses += compare_chains(folder / test["chains"], out / "chains.tsv")
        report = (out / "coverage.rpt").read_text() if (out / "coverage.rpt").is_file() else ""
        for pattern in test.get("report", []):
            if not re.search(pattern, report):
                misses.append(f"coverage.rpt has no line matching {pattern}")

        # Check the detecting patterns and the fill of the loads
        detail = f"{len(generated)} faults"
        if model == "transition":
            patterns = read_patterns(out / "patterns.txt")
            order, before = read_chain_order(out / "chains.tsv")
            misses += check_detections(test, generated, patterns, order)
            if "fill" in test:
                misses += check_fill(test, patterns, order, before)
            detail += f", {len(patterns)} capture patterns"
        return misses, detail

    def check_apply(self, name, test, folder):
        misses = []
        for stimulus, response in test["apply"]:
            case = Path(stimulus).stem
            out = self.out / name / case
            command = self.command(test, folder, out) + ["--threads", "1", "--apply", str(folder / stimulus)]
            status, text = self.run(command, out)
            if status != 0:
                raise Miss(f"{case}: the generator exited with {status}: {last_line(text)}")
            expected = read_response(folder / response)
            generated = read_response(out / "response.tsv")
            case_misses = compare_responses(expected, generated)
            misses += [f"{case}: {miss}" for miss in case_misses]
            print(f"atpg tests: {name} {case} {'differs' if case_misses else 'matches'}", flush=True)
        return misses, f"{len(test['apply'])} captures"

    def check_error(self, name, test, folder):
        out = self.out / name
        command = self.command(test, folder, out) + ["--threads", "1", "--seed", "1", *test.get("options", [])]
        status, text = self.run(command, out)
        if status == 0:
            return [f"the generator accepted the input, expected a message matching {test['error']}"], ""
        if not re.search(test["error"], text):
            return [f"exit {status} without a message matching {test['error']}: {last_line(text)}"], ""
        return [], f"refused with exit {status}"

    def check_against(self, name, test, folder):
        base = self.out / test["against"] / "faults.tsv"
        if not base.is_file():
            raise Miss(f"needs the faults.tsv of {test['against']}, which did not run")
        model = test.get("model", "stuck-at")
        generated, _ = read_generated_faults(base, model)
        misses = compare_faults(read_expected_faults(folder / test["faults"], model), generated)
        found = [miss for miss in misses if re.search(test["error"], miss)]
        if not found:
            return [f"the comparison did not report {test['error']}"], ""
        return [], f"the comparison failed as it should ({found[0]})"


def last_line(text):
    lines = [line for line in text.splitlines() if line.strip()]
    return lines[-1] if lines else "no output"


def main():
    parser = argparse.ArgumentParser(description="Run the test generator on the hand-made circuits.")
    parser.add_argument("libs", nargs="?", default="build/libs", type=Path, help="Liberty folder")
    parser.add_argument("--corner", default="SS", help="corner of the Liberty files to read")
    parser.add_argument("--out", default="build/atpg_tests", type=Path, help="output folder")
    parser.add_argument("--atpg", default=ROOT / "dft" / "atpg.py", type=Path, help="test generator")
    parser.add_argument("--timeout", default=600, type=int, help="seconds allowed for one run")
    parser.add_argument("tests", nargs="*", default=[], metavar="TEST", help="run only these tests")
    arguments = parser.parse_args()

    # Find the Liberty files and the generator
    libraries = sorted(arguments.libs.glob(f"asap7sc7p5t_*_{arguments.corner}_*.lib"))
    if not libraries:
        sys.exit(f"atpg tests: no {arguments.corner} Liberty files in {arguments.libs}, run make libs")
    if not arguments.atpg.is_file():
        sys.exit(f"atpg tests: {arguments.atpg} is missing")
    arguments.out = arguments.out.resolve()
    runner = Runner(arguments, libraries)

    # Read the tests, leaving the comparisons with other tests' output to the end
    tests = []
    for path in sorted(TESTS.glob("*/test.json")):
        name = path.parent.name
        if arguments.tests and name not in arguments.tests:
            continue
        try:
            test = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            sys.exit(f"atpg tests: {path} does not parse: {error}")
        if "against" in test:
            kind = "against"
        elif "error" in test:
            kind = "error"
        elif "apply" in test:
            kind = "apply"
        else:
            kind = "faults"
        tests.append((kind == "against", name, kind, test, path.parent))
    tests.sort()
    print(f"atpg tests: {len(tests)} tests, {len(libraries)} Liberty files, output in {arguments.out}",
          flush=True)

    # Run each test and report its misses
    passed = 0
    for _, name, kind, test, folder in tests:
        print(f"atpg tests: {name} ({kind}) start", flush=True)
        start = time.time()
        try:
            misses, detail = getattr(runner, f"check_{kind}")(name, test, folder)
        except Miss as error:
            misses, detail = [str(error)], ""
        seconds = time.time() - start
        if misses:
            print(f"atpg tests: {name} FAIL in {seconds:.1f} s", flush=True)
            for miss in misses:
                print(f"    {miss}", flush=True)
        else:
            passed += 1
            print(f"atpg tests: {name} PASS, {detail} in {seconds:.1f} s", flush=True)

    result = "PASS" if passed == len(tests) and tests else "FAIL"
    print(f"atpg tests: {result} {passed} of {len(tests)}")
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
