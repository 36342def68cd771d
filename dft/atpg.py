#!/usr/bin/env python3
# Scan test generation

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import InputError, read_liberty, read_netlist  # noqa: E402
from model import Model  # noqa: E402
from stil import write_stil  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
CLASSES = ["DT", "DI", "TI", "UU", "RE", "AU", "ND"]
KINDS = ["scan input", "scan enable", "scan wiring", "flop output", "flop data", "clock", "logic", "macro pin", "port", "other"]
CAUSES = {"held_input": "held input"}


LOG = []


def log(message):
    line = f"atpg: {message}"
    print(line, flush=True)
    LOG.append(line)


def write_log(folder):
    with open(os.path.join(folder, "atpg.log"), "w") as out:
        out.write("\n".join(LOG) + "\n")


# Build the engine once for each content of its source
def engine_binary(cache):
    source = os.path.join(HERE, "engine.cpp")
    with open(source, "rb") as channel:
        digest = hashlib.sha256(channel.read()).hexdigest()[:16]
    binary = os.path.join(cache, f"engine-{digest}")
    if not os.path.exists(binary):
        os.makedirs(cache, exist_ok=True)
        log(f"compiling the engine into {binary}")
        temporary = binary + f".{os.getpid()}"
        subprocess.run(["g++", "-O2", "-std=c++17", "-pthread", "-o", temporary, source], check=True)
        os.replace(temporary, binary)
    return binary


def unit_of_cells(model, units):
    names = [cell["name"] for cell in model.cells]
    kinds = [model.types[cell["type"]]["kind"] for cell in model.cells]
    result = [None] * len(model.cells)

    def by_name(name):
        if name.startswith("spare_"):
            return "spares"
        for unit, prefix in units:
            if name.startswith(prefix):
                return unit
        return None

    scan_path = set()
    for chain in model.chains:
        for index in chain.get("buffers", []):
            scan_path.add(index)
    for index, name in enumerate(names):
        if index in model.clock_of and kinds[index] in ("comb", "icg"):
            result[index] = "clock tree"
        elif index in scan_path:
            result[index] = "scan path"
        elif kinds[index] in ("flop", "nonscan", "macro") or name.startswith("spare_"):
            result[index] = by_name(name) or "other"
    # Give every other gate the unit of the first register or macro it feeds
    pending = [index for index in range(len(names)) if result[index] is None]
    for _ in range(64):
        if not pending:
            break
        still = []
        for index in pending:
            found = None
            for net in model.cells[index]["out"]:
                if net is None:
                    continue
                for reader, _position in model.readers.get(net, []):
                    if result[reader] is not None:
                        found = result[reader]
                        break
                if found:
                    break
                if model.ports.get(model.nets[net]) == "output":
                    found = by_name(model.nets[net]) or "outputs"
            if found:
                result[index] = found
            else:
                still.append(index)
        if len(still) == len(pending):
            break
        pending = still
    for index in pending:
        result[index] = by_name(names[index]) or "other"
    return result


def coverage(counts):
    total = sum(counts.values())
    detected = counts["DT"] + counts["DI"]
    testable = total - counts["TI"] - counts["UU"] - counts["RE"]
    test = 100.0 * detected / testable if testable else 0.0
    fault = 100.0 * detected / total if total else 0.0
    return test, fault


# Clock periods of the at-speed pulses, such as core_clk=912,fab_clk=1000
def atspeed_periods(text, clocks):
    if text is None:
        return None
    periods = {}
    for item in text.split(","):
        name, _, value = item.partition("=")
        if name not in clocks:
            raise InputError(f"--atspeed-periods names {name!r}, which is not a clock of the configuration")
        if not value.isdigit() or int(value) <= 0:
            raise InputError(f"--atspeed-periods gives {name} the period {value!r}, not a whole number of ps")
        periods[name] = int(value)
    missing = [clock for clock in clocks if clock not in periods]
    if missing:
        raise InputError(f"--atspeed-periods gives no period for {', '.join(missing)}")
    return periods


def patterns_model(name):
    with open(name) as channel:
        header = channel.readline().split()
    return "transition" if header[-2:] == ["model", "transition"] else "stuck-at"


# Engine activity file: a header line, then one net index and toggle a line
def read_activity(name, model):
    with open(name) as channel:
        fields = channel.readline().split()
        if len(fields) % 2 or fields[0] != "pattern":
            raise InputError(f"{name}: no header")
        header = {key: int(value) for key, value in zip(fields[0::2], fields[1::2])}
        toggles = {}
        for number, line in enumerate(channel, start=2):
            parts = line.split()
            if len(parts) != 2 or parts[1] not in ("0", "1"):
                raise InputError(f"{name}:{number} does not parse: {line.strip()!r}")
            toggles[int(parts[0])] = int(parts[1])
    listed = [index for index in range(2, len(model.nets))
              if index in model.drivers and index not in model.clock_nets]
    missing = [model.nets[index] for index in listed if index not in toggles]
    if missing or len(toggles) != len(listed):
        raise InputError(f"{name} does not give every signal net: {len(toggles)} nets for {len(listed)} "
                         f"({', '.join(missing[:3]) or 'extra nets'})")
    return header, [(model.nets[index], toggles[index]) for index in listed]


def write_activity(name, header, rows, fill, what):
    with open(name, "w") as out:
        out.write(f"# {what} of pattern {header['pattern']}\n")
        if "cycle" in header:
            out.write(f"# shift cycle {header['cycle']}\n")
        out.write(f"# fill {fill}\n")
        out.write(f"# toggles {header['toggles']}\n")
        out.write(f"# weighted {header['weighted']}\n")
        for net, toggled in rows:
            out.write(f"{net}\t{toggled}\n")


def fail(message):
    print(f"atpg: error: {message}", file=sys.stderr)
    sys.exit(1)


def table(out, counts_by_row, first, width=18):
    out.write(f"{first:<{width}}" + "".join(f"{name:>9}" for name in CLASSES) + f"{'all':>9}{'test %':>9}{'fault %':>9}\n")
    totals = {name: 0 for name in CLASSES}
    for row in sorted(counts_by_row):
        counts = counts_by_row[row]
        for name in CLASSES:
            totals[name] += counts[name]
        row_test, row_fault = coverage(counts)
        out.write(f"{row:<{width}}" + "".join(f"{counts[name]:>9}" for name in CLASSES)
                  + f"{sum(counts.values()):>9}{row_test:>9.2f}{row_fault:>9.2f}\n")
    test, fault = coverage(totals)
    out.write(f"{'total':<{width}}" + "".join(f"{totals[name]:>9}" for name in CLASSES)
              + f"{sum(totals.values()):>9}{test:>9.2f}{fault:>9.2f}\n")


# Outputs of a transition run
def transition_outputs(options, model, config, periods, inputs, outputs, chain_file, started):
    units = unit_of_cells(model, config.get("units", []))
    rows = []
    with open(os.path.join(options.out, "faults.txt")) as channel:
        lines = channel.read().split("\n")
    index = 0
    for cell_index, cell in enumerate(model.cells):
        kind = model.types[cell["type"]]
        for pin in kind["inputs"] + kind["outputs"]:
            for edge in ("rise", "fall"):
                fields = lines[index].split() if index < len(lines) else []
                index += 1
                if len(fields) != 4 or fields[0] not in CLASSES or fields[3].replace("_", " ") not in KINDS:
                    fail(f"unread engine line {index}: {lines[index - 1] if index <= len(lines) else ''!r}")
                pattern = "-" if fields[2] == "-1" else fields[2]
                rows.append((cell["name"], pin, edge, fields[0], units[cell_index], pattern, CAUSES.get(fields[1], fields[1]),
                             fields[3].replace("_", " ")))
    if any(line.strip() for line in lines[index:]):
        fail("the engine wrote more faults than the netlist has pins")
    with open(os.path.join(options.out, "faults.tsv"), "w") as out:
        out.write("instance\tpin\ttransition\tclass\tunit\tpattern\tcause\tkind\n")
        for row in rows:
            out.write("\t".join(str(item) for item in row) + "\n")

    # Count by class, unit, cause and pin kind
    totals = {name: 0 for name in CLASSES}
    per_unit = {}
    per_kind = {}
    causes = {}
    for _, _, _, klass, unit, _, cause, kind in rows:
        totals[klass] += 1
        per_unit.setdefault(unit, {name: 0 for name in CLASSES})[klass] += 1
        per_kind.setdefault(kind, {name: 0 for name in CLASSES})[klass] += 1
        if klass in ("AU", "ND"):
            causes[(klass, cause)] = causes.get((klass, cause), 0) + 1
    test, fault = coverage(totals)

    # Switching of the busiest launch-to-capture and shift cycles
    switching = {}
    try:
        for fill in ("random", "adjacent"):
            header, nets = read_activity(os.path.join(options.out, f"capture_{fill}.txt"), model)
            write_activity(os.path.join(options.out, f"capture_activity_{fill}.tsv"), header, nets, fill, "launch-to-capture cycle")
            switching[fill] = {"pattern": header["pattern"], "toggles": header["toggles"], "weighted": header["weighted"]}
        shutil.copyfile(os.path.join(options.out, f"capture_activity_{options.fill}.tsv"),
                        os.path.join(options.out, "capture_activity.tsv"))
        header, nets = read_activity(os.path.join(options.out, "shift.txt"), model)
        write_activity(os.path.join(options.out, "shift_activity.tsv"), header, nets, options.fill, "shift")
        shift = {"pattern": header["pattern"], "cycle": header["cycle"], "toggles": header["toggles"], "weighted": header["weighted"]}
    except (InputError, OSError, KeyError, ValueError) as error:
        fail(f"activity: {error}")

    # Patterns by pulse count
    patterns_file = os.path.join(options.out, "patterns.txt")
    by_pulses = {}
    with open(patterns_file) as channel:
        for line in channel:
            fields = line.split()
            if fields and fields[0] == "pattern" and fields[2] == "capture":
                by_pulses[int(fields[3])] = by_pulses.get(int(fields[3]), 0) + 1
    capture = sum(by_pulses.values())
    pulses_text = ", ".join(f"{count} with {pulses} pulses" for pulses, count in sorted(by_pulses.items()))

    # The STIL comes last, so that a writer that refuses the patterns leaves the rest
    stil_file = os.path.join(options.out, "patterns.stil")
    if os.path.exists(stil_file):
        os.remove(stil_file)
    stil_error = None
    summary_patterns = {"capture": capture, "by_pulses": pulses_text}
    try:
        summary_patterns = write_stil(patterns_file, stil_file, options.chains or chain_file, model, inputs, outputs, config, True,
                                      fault_model="transition", atspeed_ps=periods)
    except TypeError as error:
        stil_error = f"the STIL writer does not take transition patterns ({error})"
    except (ValueError, OSError) as error:
        stil_error = f"the STIL writer failed: {error}"

    with open(os.path.join(options.out, "coverage.rpt"), "w") as out:
        out.write(f"Transition-delay faults of {options.netlist}\n\n")
        table(out, per_unit, "unit")
        out.write("\nUntested faults by cause\n")
        for (klass, cause), count in sorted(causes.items(), key=lambda item: (-item[1], item[0])):
            out.write(f"  {klass} {cause:<12}{count:>9}\n")
        out.write("\nFaults by pin kind (DI only for pins that serve the scan path alone)\n")
        table(out, per_kind, "kind")
        out.write(f"\nPatterns: {capture} capture patterns after the chain test ({pulses_text}), fill {options.fill}\n")
        out.write("\nSwitching of the busiest launch-to-capture cycle, for the same care bits\n")
        out.write(f"  {'fill':<10}{'pattern':>9}{'toggles':>10}{'weighted':>10}\n")
        for fill in ("random", "adjacent"):
            used = " (used)" if fill == options.fill else ""
            out.write(f"  {fill:<10}{switching[fill]['pattern']:>9}{switching[fill]['toggles']:>10}{switching[fill]['weighted']:>10}{used}\n")
        out.write(f"Busiest shift cycle: pattern {shift['pattern']}, cycle {shift['cycle']}, {shift['toggles']} toggles, "
                  f"{shift['weighted']} weighted\n")
        if stil_error:
            out.write(f"Test time at 100 MHz: not known, {stil_error}\n")
        else:
            out.write(f"Test time at 100 MHz: {summary_patterns['cycles']} cycles, {summary_patterns['cycles'] * 10e-6:.3f} ms\n")
    summary = {"faults": sum(totals.values()), "classes": totals, "test_coverage": round(test, 3),
               "fault_coverage": round(fault, 3), "patterns": summary_patterns,
               "seconds": round(time.time() - started, 1), "seed": options.seed, "threads": options.threads,
               "fault_model": "transition", "fill": options.fill, "atspeed_ps": periods,
               "capture_switching": switching, "shift_switching": shift,
               "di_by_kind": {kind: counts["DI"] for kind, counts in sorted(per_kind.items())}}
    if stil_error:
        summary["stil_error"] = stil_error
    with open(os.path.join(options.out, "summary.json"), "w") as out:
        json.dump(summary, out, indent=2)
    log(f"test coverage {test:.2f}%, fault coverage {fault:.2f}%, {capture} capture patterns, {time.time() - started:.0f} s")
    write_log(options.out)
    if stil_error:
        fail(stil_error)


def main():
    parser = argparse.ArgumentParser(description="Stuck-at and transition-delay pattern generation on a scan netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-patterns", type=int, default=2048)
    parser.add_argument("--backtracks", type=int, default=200)
    parser.add_argument("--max-pulses", type=int, default=5)
    parser.add_argument("--macro-rounds", type=int, help="rounds of RAM-sequential plans, 2 for stuck-at and 4 for transition")
    parser.add_argument("--proof-seconds", type=int, default=20)
    parser.add_argument("--chains", help="chain list to write the patterns with, instead of the traced one")
    parser.add_argument("--stil-only", metavar="FILE", help="only write the STIL of the patterns in --out to FILE")
    parser.add_argument("--apply")
    parser.add_argument("--engine-cache", default=os.environ.get("ATPG_ENGINE_CACHE", "build/dft"))
    parser.add_argument("--fault-model", choices=["stuck-at", "transition"], help="stuck-at (the default) or transition")
    parser.add_argument("--fill", choices=["random", "adjacent"], default="random",
                        help="fill of the don't-care flops in transition patterns")
    parser.add_argument("--atspeed-periods", metavar="CLOCK=PS,...", help="periods of the at-speed pulses, for the STIL")
    parser.add_argument("--phase-seconds", type=int, default=600, help="time limit of each transition search phase")
    options = parser.parse_args()
    started = time.time()
    transition = options.fault_model == "transition"
    fault_model = options.fault_model or "stuck-at"
    if options.macro_rounds is None:
        options.macro_rounds = 4 if transition else 2
    if options.fill != "random" and not transition:
        parser.error("--fill applies to the transition model only")
    if options.apply and transition:
        parser.error("--apply simulates stuck-at captures only")
    os.makedirs(options.out, exist_ok=True)
    try:
        with open(options.config) as channel:
            config = json.load(channel)
        for key in ("clocks", "scan_enable", "scan_in", "scan_out"):
            if key not in config:
                raise InputError(f"configuration has no {key}")
        if len(config["scan_in"]) != len(config["scan_out"]):
            raise InputError("scan_in and scan_out differ in length")
        periods = atspeed_periods(options.atspeed_periods, config["clocks"])
        log(f"reading {options.netlist}")
        order, ports, instances = read_netlist(options.netlist, options.top)
        wanted = {cell for cell, _, _ in instances} - set(config.get("macros", {}))
        library = read_liberty(options.liberty, wanted)
        model = Model(order, ports, instances, library, config)
    except (InputError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"atpg: error: {error}", file=sys.stderr)
        sys.exit(1)
    log(f"{len(model.cells)} cells, {len(model.chains)} chains of {', '.join(str(len(c['members'])) for c in model.chains)} flops")

    if options.stil_only:
        inputs = [bit for bit in model.port_order if model.ports[bit] == "input"]
        outputs = [bit for bit in model.port_order if model.ports[bit] == "output"]
        try:
            patterns_file = os.path.join(options.out, "patterns.txt")
            found = patterns_model(patterns_file)
            if options.fault_model and found != fault_model:
                raise ValueError(f"{patterns_file} holds {found} patterns, not {fault_model} ones")
            extra = {"fault_model": "transition", "atspeed_ps": periods} if found == "transition" else {}
            write_stil(patterns_file, options.stil_only, options.chains or os.path.join(options.out, "chains.tsv"),
                       model, inputs, outputs, config, True, **extra)
        except (ValueError, OSError, TypeError) as error:
            print(f"atpg: error: {error}", file=sys.stderr)
            sys.exit(1)
        log(f"wrote {options.stil_only}")
        return

    # Write the traced chain list
    chain_file = os.path.join(options.out, "chains.tsv")
    with open(chain_file, "w") as out:
        out.write("chain\tposition\tinstance\tclock\tpolarity\n")
        for number, chain in enumerate(model.chains):
            for position, index in enumerate(chain["members"]):
                clock = model.clock_of.get(index, ("-", [], 0))[0]
                polarity = "inverted" if model.polarity[index] else "true"
                out.write(f"{number}\t{position}\t{model.cells[index]['name']}\t{clock}\t{polarity}\n")
    model_file = os.path.join(options.out, "model.txt")
    model.write(model_file, transition)
    engine = engine_binary(options.engine_cache)
    command = [engine, "--model", model_file, "--out", options.out, "--threads", str(options.threads),
               "--seed", str(options.seed), "--backtracks", str(options.backtracks),
               "--random-blocks", str(max(0, options.random_patterns // 64)), "--max-pulses", str(options.max_pulses),
               "--macro-rounds", str(options.macro_rounds), "--proof-seconds", str(options.proof_seconds)]
    if transition:
        command += ["--fault-model", "transition", "--fill", options.fill, "--phase-seconds", str(options.phase_seconds)]
    inputs = [bit for bit in model.port_order if model.ports[bit] == "input"]
    outputs = [bit for bit in model.port_order if model.ports[bit] == "output"]
    flops = [model.cells[index]["name"] for chain in model.chains for index in chain["members"]]

    if options.apply:
        with open(options.apply) as channel:
            request = json.load(channel)
        load = request.get("load", {})
        missing = [name for name in flops if name not in load]
        if missing:
            print(f"atpg: error: --apply gives no value for flop {missing[0]}", file=sys.stderr)
            sys.exit(1)
        values = request.get("inputs", {})
        held = config.get("held", {})
        vector = []
        for bit in inputs:
            if bit in config["clocks"] or bit == config["scan_enable"] or bit in held:
                vector.append("X")
            elif bit in values:
                vector.append(str(int(values[bit])))
            else:
                print(f"atpg: error: --apply gives no value for input {bit}", file=sys.stderr)
                sys.exit(1)
        apply_file = os.path.join(options.out, "apply.txt")
        with open(apply_file, "w") as out:
            out.write("load " + "".join(str(int(load[name])) for name in flops) + "\n")
            out.write("inputs " + "".join(vector) + "\n")
            out.write(f"pulses {int(request.get('pulses', 1))}\n")
        result = subprocess.run(command + ["--apply", apply_file])
        if result.returncode:
            print("atpg: error: the engine failed", file=sys.stderr)
            sys.exit(1)
        response = {}
        with open(os.path.join(options.out, "response.txt")) as channel:
            for line in channel:
                key, value = line.split()
                response[key] = value
        with open(os.path.join(options.out, "response.tsv"), "w") as out:
            out.write("kind\tname\tvalue\n")
            for bit, value in zip(outputs, response["outputs"]):
                out.write(f"output\t{bit}\t{value}\n")
            for name, value in zip(flops, response["state"]):
                out.write(f"flop\t{name}\t{value}\n")
        log("response written")
        return

    solver = shutil.which("z3")
    if not solver:
        print("atpg: error: the SMT solver z3 is not installed, so redundancy cannot be proven", file=sys.stderr)
        sys.exit(1)
    log("running the engine: " + " ".join(command[1:]))
    result = subprocess.run(command + ["--solver", solver])
    with open(os.path.join(options.out, "engine.log")) as channel:
        text = channel.read()
        sys.stdout.write(text)
        LOG.extend(text.rstrip("\n").split("\n"))
    if result.returncode:
        print(f"atpg: error: the engine exited with {result.returncode}", file=sys.stderr)
        sys.exit(1)
    if transition:
        transition_outputs(options, model, config, periods, inputs, outputs, chain_file, started)
        return

    # Fault list with classes and units
    units = unit_of_cells(model, config.get("units", []))
    rows = []
    with open(os.path.join(options.out, "faults.txt")) as channel:
        lines = channel.read().split("\n")
    index = 0
    for cell_index, cell in enumerate(model.cells):
        kind = model.types[cell["type"]]
        for pin in kind["inputs"] + kind["outputs"]:
            for stuck in (0, 1):
                fields = lines[index].split()
                index += 1
                if len(fields) != 3 or fields[0] not in CLASSES:
                    print(f"atpg: error: unread engine line {index}: {lines[index - 1]!r}", file=sys.stderr)
                    sys.exit(1)
                pattern = "-" if fields[2] == "-1" else fields[2]
                rows.append((cell["name"], pin, stuck, fields[0], units[cell_index], pattern, fields[1]))
    if any(line.strip() for line in lines[index:]):
        print("atpg: error: the engine wrote more faults than the netlist has pins", file=sys.stderr)
        sys.exit(1)
    with open(os.path.join(options.out, "faults.tsv"), "w") as out:
        out.write("instance\tpin\tstuck\tclass\tunit\tpattern\tcause\n")
        for row in rows:
            out.write("\t".join(str(item) for item in row) + "\n")

    # Coverage by class and unit
    totals = {name: 0 for name in CLASSES}
    per_unit = {}
    causes = {}
    for _, _, _, klass, unit, _, cause in rows:
        totals[klass] += 1
        per_unit.setdefault(unit, {name: 0 for name in CLASSES})[klass] += 1
        if klass in ("AU", "ND"):
            causes[(klass, cause)] = causes.get((klass, cause), 0) + 1
    test, fault = coverage(totals)
    patterns_file = os.path.join(options.out, "patterns.txt")
    stil_file = os.path.join(options.out, "patterns.stil")
    chain_list = options.chains or chain_file
    try:
        summary_patterns = write_stil(patterns_file, stil_file, chain_list, model, inputs, outputs, config, True)
    except (ValueError, OSError) as error:
        print(f"atpg: error: {error}", file=sys.stderr)
        sys.exit(1)
    with open(os.path.join(options.out, "coverage.rpt"), "w") as out:
        out.write(f"Stuck-at faults of {options.netlist}\n\n")
        header = f"{'unit':<18}" + "".join(f"{name:>9}" for name in CLASSES) + f"{'all':>9}{'test %':>9}{'fault %':>9}\n"
        out.write(header)
        for unit in sorted(per_unit):
            counts = per_unit[unit]
            unit_test, unit_fault = coverage(counts)
            out.write(f"{unit:<18}" + "".join(f"{counts[name]:>9}" for name in CLASSES)
                      + f"{sum(counts.values()):>9}{unit_test:>9.2f}{unit_fault:>9.2f}\n")
        out.write(f"{'total':<18}" + "".join(f"{totals[name]:>9}" for name in CLASSES)
                  + f"{sum(totals.values()):>9}{test:>9.2f}{fault:>9.2f}\n\n")
        out.write("Untested faults by cause\n")
        for (klass, cause), count in sorted(causes.items(), key=lambda item: -item[1]):
            out.write(f"  {klass} {cause:<12}{count:>9}\n")
        out.write(f"\nPatterns: {summary_patterns['capture']} capture patterns after the chain test "
                  f"({summary_patterns['by_pulses']}), {summary_patterns['masked']} expected bits masked in all, "
                  f"at most {summary_patterns['max_masked']} in one pattern\n")
        out.write(f"Test time at 100 MHz: {summary_patterns['cycles']} cycles, {summary_patterns['cycles'] * 10e-6:.3f} ms\n")
    summary = {"faults": sum(totals.values()), "classes": totals, "test_coverage": round(test, 3),
               "fault_coverage": round(fault, 3), "patterns": summary_patterns,
               "seconds": round(time.time() - started, 1), "seed": options.seed, "threads": options.threads}
    with open(os.path.join(options.out, "summary.json"), "w") as out:
        json.dump(summary, out, indent=2)
    log(f"test coverage {test:.2f}%, fault coverage {fault:.2f}%, {summary_patterns['capture']} capture patterns, "
        f"{time.time() - started:.0f} s")
    write_log(options.out)


if __name__ == "__main__":
    main()
