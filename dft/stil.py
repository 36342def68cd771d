# STIL writer

import csv


def read_patterns(name):
    with open(name) as channel:
        header = channel.readline().split()
        if not header or header[0] != "patterns":
            raise ValueError(f"{name}: no header")
        model = "stuck-at"
        if len(header) > 2 and header[-2] == "model":
            model = header[-1]
            header = header[:-2]
        try:
            sizes = dict(zip(header[0::2], (int(value) for value in header[1::2])))
        except ValueError:
            raise ValueError(f"{name}: cannot read the header {' '.join(header)!r}") from None
        patterns = []
        current = None
        for line in channel:
            fields = line.rstrip("\n").split(" ", 1)
            key = fields[0]
            if key == "pattern":
                parts = fields[1].split(" ", 4)
                current = {"number": int(parts[0]), "kind": parts[1], "pulses": int(parts[2]),
                           "detects": int(parts[3]), "note": parts[4] if len(parts) > 4 else "", "scan_in": []}
                patterns.append(current)
            elif key == "scan_in":
                current["scan_in"].append(fields[1])
            elif key in ("load", "inputs", "outputs", "state"):
                current[key] = fields[1]
            elif key == "launch" and model == "transition" and current is not None and "launch" not in current \
                    and len(fields) == 2 and fields[1].isdigit():
                current["launch"] = int(fields[1])
            else:
                raise ValueError(f"{name}: unread line {line[:40]!r}")
    for pattern in patterns:
        for key, size in (("load", "flops"), ("inputs", "inputs"), ("outputs", "outputs"), ("state", "flops")):
            if len(pattern.get(key, "")) != sizes[size]:
                raise ValueError(f"{name}: pattern {pattern['number']} has a {key} vector of the wrong length")
        if model == "transition" and pattern["kind"] == "capture":
            launch = pattern.get("launch")
            if launch is None or not 1 <= launch < pattern["pulses"]:
                raise ValueError(f"{name}: pattern {pattern['number']} has {pattern['pulses']} pulses and "
                                 f"{'no launch' if launch is None else f'launch {launch}'}, a launch and the capture after it are due")
        elif "launch" in pattern:
            raise ValueError(f"{name}: chain test pattern {pattern['number']} gives a launch")
    return sizes, patterns, model


def read_chains(name):
    chains = {}
    with open(name) as channel:
        for row in csv.DictReader(channel, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"], row["polarity"]))
    result = []
    for number in sorted(chains):
        members = sorted(chains[number])
        if [position for position, _, _ in members] != list(range(len(members))):
            raise ValueError(f"{name}: chain {number} has gaps")
        result.append([(instance, polarity == "inverted") for _, instance, polarity in members])
    return result


def quoted(name):
    return f'"{name}"'


def compress(text):
    out = []
    index = 0
    while index < len(text):
        run = index
        while run < len(text) and text[run] == text[index]:
            run += 1
        count = run - index
        if count >= 8 and text[index] in "X0":
            out.append(f"\\r{count} {text[index]} ")
        else:
            out.append(text[index:run])
        index = run
    return "".join(out)


def at_speed_timing(clocks, atspeed_ps):
    if not atspeed_ps or sorted(atspeed_ps) != sorted(clocks):
        raise ValueError(f"transition patterns need an at-speed period for each of {', '.join(clocks)}")
    periods = {}
    for clock in clocks:
        period = atspeed_ps[clock]
        # The launch edge must stay 10 ns after the slow pulse before it,
        # which rises 5 ns into its own cycle
        if not isinstance(period, int) or not 100 <= period <= 5000:
            raise ValueError(f"the at-speed period of {clock} is {period!r}, 100 to 5000 ps are written")
        periods[clock] = period
    return periods


def nanoseconds(picoseconds):
    return f"'{picoseconds / 1000:g}ns'"


# Write the patterns; the flop order of the pattern file is the traced chain order
def write_stil(patterns_file, stil_file, chain_file, model, inputs, outputs, config, check_chain_test,
               fault_model="stuck-at", atspeed_ps=None):
    if fault_model not in ("stuck-at", "transition"):
        raise ValueError(f"unknown fault model {fault_model!r}")
    sizes, patterns, file_model = read_patterns(patterns_file)
    if file_model != fault_model:
        raise ValueError(f"{patterns_file} holds {file_model} patterns, {fault_model} ones are due")
    transition = fault_model == "transition"
    chains = read_chains(chain_file)
    traced = [[model.cells[index]["name"] for index in chain["members"]] for chain in model.chains]
    if [[name for name, _ in chain] for chain in chains] != traced:
        raise ValueError(f"{chain_file} does not list the traced chains in their order")
    inversions = [chain["inversion"] for chain in model.chains]
    length = max(len(chain) for chain in chains)
    offsets = []
    position = 0
    for chain in chains:
        offsets.append(position)
        position += len(chain)
    clocks = config["clocks"]
    primary = [bit for bit in inputs if bit not in clocks]
    held = config.get("held", {})
    scan_enable = config["scan_enable"]
    shift_held = config.get("shift_held", {})
    if transition:
        periods = at_speed_timing(clocks, atspeed_ps)
        # Inputs held only in the at-speed test, such as the reset, keep their values through the capture
        capture_held = dict(held)
        capture_held.update(config.get("atspeed_held", {}))
    else:
        capture_held = held

    def load_strings(pattern):
        strings = []
        for number, chain in enumerate(chains):
            if pattern["kind"] == "chain" and pattern["scan_in"]:
                text = pattern["scan_in"][number]
                if check_chain_test:
                    # The shifted bits must rebuild the simulated load through the polarities
                    for place, (_, inverted) in enumerate(chain):
                        stored = pattern["load"][offsets[number] + place]
                        if str(int(text[length - 1 - place]) ^ inverted) != stored:
                            raise ValueError(f"chain {number}: chain test load disagrees with the polarity of position {place}")
                strings.append(text)
                continue
            characters = ["0"] * length
            for place, (_, inverted) in enumerate(chain):
                stored = pattern["load"][offsets[number] + place]
                characters[length - 1 - place] = str(int(stored) ^ inverted)
            strings.append("".join(characters))
        return strings

    def unload_strings(pattern):
        strings = []
        for number, chain in enumerate(chains):
            characters = ["X"] * length
            size = len(chain)
            for place, (_, inverted) in enumerate(chain):
                expected = pattern["state"][offsets[number] + place]
                if expected == "X":
                    continue
                seen = int(expected) ^ inverted ^ inversions[number]
                characters[size - 1 - place] = "H" if seen else "L"
            strings.append("".join(characters))
        return strings

    masked = 0
    max_masked = 0
    by_pulses = {}
    cycles = 0
    with open(stil_file, "w") as out:
        out.write("STIL 1.0;\n\n")
        if transition:
            out.write(f'Header {{\n  Title "transition-delay patterns, {clocks[0]} {periods[clocks[0]]} ps";\n')
            intervals = " and ".join(f"{clock} {periods[clock]} ps" for clock in clocks)
            out.write(f"  Ann {{* launch to capture at speed: {intervals}, all other cycles 10 ns *}}\n}}\n\n")
        else:
            out.write('Header {\n  Title "stuck-at patterns";\n}\n\n')
        out.write("Signals {\n")
        for bit in inputs:
            if bit in config["scan_in"]:
                out.write(f"  {quoted(bit)} In {{ ScanIn; }}\n")
            else:
                out.write(f"  {quoted(bit)} In;\n")
        for bit in outputs:
            if bit in config["scan_out"]:
                out.write(f"  {quoted(bit)} Out {{ ScanOut; }}\n")
            else:
                out.write(f"  {quoted(bit)} Out;\n")
        out.write("}\n\n")
        out.write("SignalGroups {\n")
        out.write(f"  \"_clk\" = '{' + '.join(quoted(bit) for bit in clocks)}';\n")
        out.write(f"  \"_pi\" = '{' + '.join(quoted(bit) for bit in primary)}';\n")
        out.write(f"  \"_po\" = '{' + '.join(quoted(bit) for bit in outputs)}';\n")
        out.write(f"  \"_si\" = '{' + '.join(quoted(bit) for bit in config['scan_in'])}' {{ ScanIn; }}\n")
        out.write(f"  \"_so\" = '{' + '.join(quoted(bit) for bit in config['scan_out'])}' {{ ScanOut; }}\n")
        out.write("}\n\n")
        out.write("ScanStructures {\n")
        for number, chain in enumerate(chains):
            clock = model.clock_of.get(model.chains[number]["members"][0], ("-",))[0]
            out.write(f"  ScanChain \"chain{number}\" {{ ScanLength {len(chain)}; ScanIn {quoted(config['scan_in'][number])}; "
                      f"ScanOut {quoted(config['scan_out'][number])}; ScanInversion {inversions[number]}; "
                      f"ScanMasterClock {quoted(clock)}; }}\n")
        out.write("}\n\n")
        out.write("Timing {\n  WaveformTable \"test_cycle\" {\n    Period '10ns';\n    Waveforms {\n")
        out.write("      \"_clk\" { 0 { '0ns' D; } }\n")
        out.write("      \"_clk\" { P { '0ns' D; '5ns' U; } }\n")
        out.write("      \"_pi\" { 01 { '0ns' D/U; } }\n")
        out.write("      \"_po\" { LHX { '0ns' X; '4ns' L/H/X; } }\n")
        out.write("    }\n  }\n")
        if transition:
            # Launch late in a 10 ns cycle and capture at the start of the next,
            # so that each clock's two rising edges lie its period apart
            for table in ("launch_cycle", "capture_cycle"):
                out.write(f"  WaveformTable \"{table}\" {{\n    Period '10ns';\n    Waveforms {{\n")
                for clock in clocks:
                    period = periods[clock]
                    rise = 10000 - period if table == "launch_cycle" else 0
                    edges = f"'0ns' D; {nanoseconds(rise)} U; {nanoseconds(rise + period // 2)} D;" \
                        if table == "launch_cycle" else f"'0ns' U; {nanoseconds(period // 2)} D;"
                    out.write(f"      {quoted(clock)} {{ P {{ {edges} }} }}\n")
                out.write("      \"_pi\" { 01 { '0ns' D/U; } }\n")
                out.write("      \"_po\" { X { '0ns' X; } }\n")
                out.write("    }\n  }\n")
        out.write("}\n\n")
        out.write('PatternBurst "_burst" { PatList { "_pattern"; } }\n')
        out.write('PatternExec { PatternBurst "_burst"; }\n\n')
        # Every input but the clocks is set for the shift: the enable high, the held ones, the rest low
        shift_values = []
        for bit in primary:
            if bit == scan_enable:
                shift_values.append("1")
            elif bit in held:
                shift_values.append(str(held[bit]))
            elif bit in shift_held:
                shift_values.append(str(shift_held[bit]))
            else:
                shift_values.append("0")
        setup = [f'"_clk" = {"0" * len(clocks)};', f'"_pi" = {compress("".join(shift_values))};',
                 f'"_po" = \\r{len(outputs)} X ;']
        out.write("Procedures {\n  \"load_unload\" {\n    W \"test_cycle\";\n")
        out.write(f"    V {{ {' '.join(setup)} }}\n")
        hashes = "#" * len(config["scan_in"])
        out.write(f"    Shift {{ V {{ \"_clk\" = {'P' * len(clocks)}; \"_si\" = {hashes}; \"_so\" = {hashes}; }} }}\n")
        out.write("  }\n}\n\n")
        out.write('Pattern "_pattern" {\n  W "test_cycle";\n')
        previous = None
        for pattern in patterns:
            chain_number = sum(1 for item in patterns[:patterns.index(pattern)] if item["kind"] == "chain") if pattern["kind"] == "chain" else 0
            label = "chain_test" if pattern["kind"] == "chain" and chain_number == 0 else (
                f"chain_test_{chain_number + 1}" if pattern["kind"] == "chain" else f"pattern_{pattern['number']}")
            if transition and pattern["kind"] == "capture":
                out.write(f"  Ann {{* {pattern['note']}, {pattern['pulses']} pulses, launch {pattern['launch']}, "
                          f"capture {pattern['launch'] + 1} at speed, detects {pattern['detects']} *}}\n")
            else:
                out.write(f"  Ann {{* {pattern['note']}, {pattern['pulses']} pulses, detects {pattern['detects']} *}}\n")
            out.write(f"  {quoted(label)}: Call \"load_unload\" {{\n")
            for bit, text in zip(config["scan_in"], load_strings(pattern)):
                out.write(f"    {quoted(bit)} = {text};\n")
            if previous is not None:
                for bit, text in zip(config["scan_out"], unload_strings(previous)):
                    out.write(f"    {quoted(bit)} = {compress(text)};\n")
            out.write("  }\n")
            cycles += 1 + length
            if pattern["kind"] == "capture":
                values = dict(zip(inputs, pattern["inputs"]))
                forced = []
                for bit in primary:
                    if bit == scan_enable:
                        forced.append("0")
                    elif bit in capture_held:
                        if transition and values[bit] not in ("X", str(capture_held[bit])):
                            raise ValueError(f"pattern {pattern['number']} sets {bit} to {values[bit]}, "
                                             f"which the at-speed test holds at {capture_held[bit]}")
                        forced.append(str(capture_held[bit]))
                    elif values[bit] == "X":
                        forced.append("0")
                    else:
                        forced.append(values[bit])
                if transition and pattern["outputs"].strip("X"):
                    raise ValueError(f"pattern {pattern['number']} expects outputs, which the at-speed test never strobes")
                expect = "".join({"0": "L", "1": "H", "X": "X"}[value] for value in pattern["outputs"])
                out.write(f"  V {{ \"_clk\" = {'0' * len(clocks)}; \"_pi\" = {''.join(forced)}; \"_po\" = {compress(expect)}; }}\n")
                for pulse in range(1, pattern["pulses"] + 1):
                    if transition and pulse == pattern["launch"]:
                        out.write('  W "launch_cycle";\n')
                    elif transition and pulse == pattern["launch"] + 1:
                        out.write('  W "capture_cycle";\n')
                    out.write(f"  V {{ \"_clk\" = {'P' * len(clocks)}; \"_po\" = \\r{len(outputs)} X ; }}\n")
                    if transition and pulse == pattern["launch"] + 1:
                        out.write('  W "test_cycle";\n')
                cycles += 1 + pattern["pulses"]
                # Outputs are no expected bits of an at-speed pattern, since they are never strobed
                unknown = pattern["state"].count("X") + (0 if transition else pattern["outputs"].count("X"))
                masked += unknown
                max_masked = max(max_masked, unknown)
                by_pulses[pattern["pulses"]] = by_pulses.get(pattern["pulses"], 0) + 1
            previous = pattern
        out.write("  \"end\": Call \"load_unload\" {\n")
        for bit in config["scan_in"]:
            out.write(f"    {quoted(bit)} = \\r{length} 0 ;\n")
        for bit, text in zip(config["scan_out"], unload_strings(previous)):
            out.write(f"    {quoted(bit)} = {compress(text)};\n")
        out.write("  }\n}\n")
        cycles += 1 + length
    summary = {"capture": sum(by_pulses.values()), "by_pulses": ", ".join(f"{count} with {pulses} pulse{'s' if pulses > 1 else ''}" for pulses, count in sorted(by_pulses.items())),
               "masked": masked, "max_masked": max_masked, "cycles": cycles, "length": length}
    if transition:
        summary["atspeed_ps"] = periods
    return summary
