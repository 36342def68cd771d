# STIL writer

import csv


def read_patterns(name):
    with open(name) as channel:
        header = channel.readline().split()
        if header[0] != "patterns":
            raise ValueError(f"{name}: no header")
        sizes = dict(zip(header[0::2], (int(value) for value in header[1::2])))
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
            else:
                raise ValueError(f"{name}: unread line {line[:40]!r}")
    for pattern in patterns:
        for key, size in (("load", "flops"), ("inputs", "inputs"), ("outputs", "outputs"), ("state", "flops")):
            if len(pattern.get(key, "")) != sizes[size]:
                raise ValueError(f"{name}: pattern {pattern['number']} has a {key} vector of the wrong length")
    return sizes, patterns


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


# Write the patterns; the flop order of the pattern file is the traced chain order
def write_stil(patterns_file, stil_file, chain_file, model, inputs, outputs, config, check_chain_test):
    sizes, patterns = read_patterns(patterns_file)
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
        out.write("    }\n  }\n}\n\n")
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
                    elif bit in held:
                        forced.append(str(held[bit]))
                    elif values[bit] == "X":
                        forced.append("0")
                    else:
                        forced.append(values[bit])
                expect = "".join({"0": "L", "1": "H", "X": "X"}[value] for value in pattern["outputs"])
                out.write(f"  V {{ \"_clk\" = {'0' * len(clocks)}; \"_pi\" = {''.join(forced)}; \"_po\" = {compress(expect)}; }}\n")
                for _ in range(pattern["pulses"]):
                    out.write(f"  V {{ \"_clk\" = {'P' * len(clocks)}; \"_po\" = \\r{len(outputs)} X ; }}\n")
                cycles += 1 + pattern["pulses"]
                unknown = pattern["outputs"].count("X") + pattern["state"].count("X")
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
    return {"capture": sum(by_pulses.values()), "by_pulses": ", ".join(f"{count} with {pulses} pulse{'s' if pulses > 1 else ''}" for pulses, count in sorted(by_pulses.items())),
            "masked": masked, "max_masked": max_masked, "cycles": cycles, "length": length}
