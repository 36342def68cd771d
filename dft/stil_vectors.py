#!/usr/bin/env python3
# Vector files for the pattern simulation

import argparse
import operator
import os
import re
import sys

CLOCKS = ("core_clk", "fab_clk")
MAX_PULSES = 5
SLOTS = MAX_PULSES + 1
# The vector count of a pattern is one hexadecimal digit of its info word
MAX_VECTORS = 15
LAUNCH_TABLE = "launch_cycle"
CAPTURE_TABLE = "capture_cycle"
NO_SHIFT = 0xFFFF
NO_PATTERN = 0xFFFF

# Kinds of serial cycles
PROCEDURE_CYCLE = 0
SHIFT_CYCLE = 1
CAPTURE_CYCLE = 2
PULSE_CYCLE = 3

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<annotation>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<quoted>'[^']*')
  | (?P<punct>[{};:=])
  | (?P<word>[^\s{};:="']+)
""", re.S | re.X)

PORT_NAME = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)(\[(\d+)\])?$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
TIME = re.compile(r"^\s*([0-9]*\.?[0-9]+)\s*(ns|ps)?\s*$")
CHAIN_TEST = re.compile(r"^chain_test(_[0-9]+)?$")
REPEAT = re.compile(r"\\r(\d+) ?(\S)")


class InputError(Exception):
    pass


def progress(message):
    print("stil_vectors: " + message, flush=True)


class Source:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="ascii", errors="replace") as handle:
            self.text = handle.read()

    def where(self, offset):
        return "%s:%d" % (self.path, self.text.count("\n", 0, offset) + 1)

    def error(self, offset, message):
        raise InputError("%s: %s" % (self.where(offset), message))


class Statement:
    __slots__ = ("words", "block", "offset")

    def __init__(self, words, block, offset):
        self.words = words
        self.block = block
        self.offset = offset

    def texts(self):
        return [text for kind, text in self.words]


def tokenize(source):
    tokens = []
    text = source.text
    position = 0
    match = TOKEN.match
    while position < len(text):
        found = match(text, position)
        if not found:
            source.error(position, "cannot read %r" % text[position:position + 20])
        kind = found.lastgroup
        if kind not in ("space", "comment", "annotation"):
            tokens.append((kind, found.group(), position))
        position = found.end()
    return tokens


def parse_block(source, tokens, position, opening):
    statements = []
    words = []
    start = None
    while position < len(tokens):
        kind, text, offset = tokens[position]
        position += 1
        if kind != "punct" or text in ":=":
            if start is None:
                start = offset
            words.append((kind, text))
        elif text == ";":
            if not words:
                source.error(offset, "empty statement")
            statements.append(Statement(words, None, start))
            words, start = [], None
        elif text == "{":
            if not words:
                source.error(offset, "'{' without a statement before it")
            block, position = parse_block(source, tokens, position, offset)
            statements.append(Statement(words, block, start))
            words, start = [], None
        else:
            if words:
                source.error(start, "statement '%s' does not end with ';'" % " ".join(t for k, t in words))
            if opening is None:
                source.error(offset, "'}' without '{'")
            return statements, position
    if opening is not None:
        source.error(opening, "'{' is never closed")
    if words:
        source.error(start, "statement does not end with ';'")
    return statements, position


def unquote(kind, text):
    if kind == "string":
        return text[1:-1]
    return text


def parse_time(source, offset, text):
    found = TIME.match(text)
    if not found:
        source.error(offset, "cannot read the time '%s'" % text)
    value = float(found.group(1))
    return value / 1000.0 if found.group(2) == "ps" else value


class Chain:
    def __init__(self, name, offset):
        self.name = name
        self.offset = offset
        self.length = None
        self.scan_in = None
        self.scan_out = None
        self.inversion = 0
        self.clock = None
        self.index = None
        self.flops = []


class Flop:
    __slots__ = ("chain", "position", "instance", "clock", "inverted", "index")

    def __init__(self, chain, position, instance, clock, inverted):
        self.chain = chain
        self.position = position
        self.instance = instance
        self.clock = clock
        self.inverted = inverted
        self.index = None


class Step:
    __slots__ = ("kind", "label", "name", "assignments", "params", "offset", "number", "response", "table")

    def __init__(self, kind, label, offset):
        self.kind = kind
        self.label = label
        self.offset = offset
        self.name = None
        self.assignments = []
        self.params = {}
        self.number = None
        self.response = None
        self.table = None


class Pattern:
    def __init__(self, number, call, unload):
        self.number = number
        self.call = call
        self.unload = unload
        self.vectors = []
        self.launch = 0

    def pulses(self):
        return max(len(self.vectors) - 1, 0)


class Stil:
    def __init__(self, source):
        self.source = source
        self.signals = []
        self.direction = {}
        self.index = {}
        self.groups = {}
        self.wfcs = {}
        self.chains = []
        self.tables = {}
        self.procedures = {}
        self.table = None
        self.transition = False
        self.at_speed = {}
        self.pattern_statements = None

    def error(self, offset, message):
        self.source.error(offset, message)

    def names(self, offset, name):
        if name in self.groups:
            return self.groups[name]
        if name in self.direction:
            return [name]
        self.error(offset, "unknown signal or group '%s'" % name)

    # Read the top level
    def read(self):
        statements, _ = parse_block(self.source, tokenize(self.source), 0, None)
        if not statements or statements[0].texts()[:1] != ["STIL"]:
            self.error(0, "the file does not begin with 'STIL 1.0;'")
        first = statements[0]
        if first.texts() != ["STIL", "1.0"] or first.block is not None:
            self.error(first.offset, "only 'STIL 1.0;' is read")
        readers = {
            "Header": self.read_header,
            "Signals": self.read_signals,
            "SignalGroups": self.read_groups,
            "ScanStructures": self.read_scan_structures,
            "Timing": self.read_timing,
            "PatternBurst": self.read_burst,
            "PatternExec": self.read_exec,
            "Procedures": self.read_procedures,
            "Pattern": self.read_pattern,
        }
        for statement in statements[1:]:
            keyword = statement.texts()[0]
            if keyword not in readers or statement.block is None:
                self.error(statement.offset, "unknown statement '%s'" % " ".join(statement.texts()))

        # Read the blocks in the order that they depend on each other
        for keyword in readers:
            for statement in statements[1:]:
                if statement.texts()[0] == keyword:
                    readers[keyword](statement)
            if keyword == "Timing":
                if not self.tables:
                    self.error(len(self.source.text), "no Timing block")
                self.check_timing()
        for name, what in ((self.signals, "Signals"), (self.chains, "ScanStructures"), (self.procedures, "Procedures"),
                           (self.pattern_statements, "Pattern")):
            if not name:
                self.error(len(self.source.text), "no %s block" % what)

    def read_header(self, statement):
        for entry in statement.block:
            if entry.texts()[0] not in ("Title", "Date", "Source", "History", "Ann"):
                self.error(entry.offset, "unknown Header statement '%s'" % entry.texts()[0])

    def read_signals(self, statement):
        for entry in statement.block:
            if len(entry.words) != 2 or entry.words[0][0] not in ("string", "word"):
                self.error(entry.offset, "cannot read the signal '%s'" % " ".join(entry.texts()))
            name = unquote(*entry.words[0])
            direction = entry.words[1][1]
            if direction not in ("In", "Out"):
                self.error(entry.offset, "signal '%s' is %s, only In and Out are read" % (name, direction))
            if name in self.direction:
                self.error(entry.offset, "signal '%s' is declared twice" % name)
            if not PORT_NAME.match(name):
                self.error(entry.offset, "signal '%s' is no port name or bit of a port" % name)
            for attribute in entry.block or []:
                if attribute.texts()[0] not in ("ScanIn", "ScanOut"):
                    self.error(attribute.offset, "unknown signal attribute '%s'" % attribute.texts()[0])
            self.index[name] = len(self.signals)
            self.signals.append(name)
            self.direction[name] = direction

    def read_groups(self, statement):
        for entry in statement.block:
            texts = entry.texts()
            if len(entry.words) != 3 or texts[1] != "=" or entry.words[2][0] != "quoted":
                self.error(entry.offset, "cannot read the group '%s'" % " ".join(texts))
            name = unquote(*entry.words[0])
            members = []
            for term in texts[2][1:-1].split("+"):
                term = term.strip()
                if len(term) < 2 or term[0] != '"' or term[-1] != '"':
                    self.error(entry.offset, "group '%s' has the term '%s', not a quoted name" % (name, term))
                members.extend(self.names(entry.offset, term[1:-1]))
            if len(set(members)) != len(members):
                self.error(entry.offset, "group '%s' names a signal twice" % name)
            for attribute in entry.block or []:
                if attribute.texts()[0] not in ("ScanIn", "ScanOut"):
                    self.error(attribute.offset, "unknown group attribute '%s'" % attribute.texts()[0])
            self.groups[name] = members

    def read_scan_structures(self, statement):
        for entry in statement.block:
            texts = entry.texts()
            if texts[0] != "ScanChain" or len(texts) != 2 or entry.block is None:
                self.error(entry.offset, "unknown ScanStructures statement '%s'" % " ".join(texts))
            chain = Chain(unquote(*entry.words[1]), entry.offset)
            for item in entry.block:
                words = item.texts()
                if len(words) != 2:
                    self.error(item.offset, "cannot read '%s'" % " ".join(words))
                key, value = words[0], unquote(*item.words[1])
                if key == "ScanLength" and value.isdigit():
                    chain.length = int(value)
                elif key == "ScanIn":
                    chain.scan_in = value
                elif key == "ScanOut":
                    chain.scan_out = value
                elif key == "ScanInversion" and value in ("0", "1"):
                    chain.inversion = int(value)
                elif key == "ScanMasterClock":
                    chain.clock = value
                else:
                    self.error(item.offset, "unknown ScanChain statement '%s'" % " ".join(words))
            if chain.length is None or chain.length < 1 or chain.scan_in is None or chain.scan_out is None:
                self.error(entry.offset, "chain '%s' lacks ScanLength, ScanIn or ScanOut" % chain.name)
            for signal, direction in ((chain.scan_in, "In"), (chain.scan_out, "Out")):
                if self.direction.get(signal) != direction:
                    self.error(entry.offset, "chain '%s' names '%s', which is no %s signal" % (chain.name, signal, direction))
            if chain.clock is not None and chain.clock not in CLOCKS:
                self.error(entry.offset, "chain '%s' shifts on '%s', which is no clock" % (chain.name, chain.clock))
            self.chains.append(chain)

    def read_timing(self, statement):
        for table in statement.block:
            texts = table.texts()
            if texts[0] != "WaveformTable" or len(texts) != 2 or table.block is None:
                self.error(table.offset, "unknown Timing statement '%s'" % " ".join(texts))
            name = unquote(*table.words[1])
            period = None
            waves = {}
            for item in table.block:
                key = item.texts()[0]
                if key == "Period" and len(item.words) == 2 and item.words[1][0] == "quoted":
                    period = parse_time(self.source, item.offset, item.words[1][1][1:-1])
                elif key == "Waveforms" and item.block is not None:
                    self.read_waveforms(item, waves)
                else:
                    self.error(item.offset, "unknown WaveformTable statement '%s'" % key)
            if period is None:
                self.error(table.offset, "WaveformTable '%s' has no Period" % name)
            self.tables[name] = (period, waves, table.offset)

    def read_waveforms(self, statement, waves):
        for entry in statement.block:
            if len(entry.words) != 1 or entry.block is None:
                self.error(entry.offset, "cannot read the waveform '%s'" % " ".join(entry.texts()))
            signals = self.names(entry.offset, unquote(*entry.words[0]))
            for shape in entry.block:
                if len(shape.words) != 1 or shape.block is None:
                    self.error(shape.offset, "cannot read the waveform characters '%s'" % " ".join(shape.texts()))
                characters = shape.words[0][1]
                events = []
                for edge in shape.block:
                    if len(edge.words) != 2 or edge.words[0][0] != "quoted":
                        self.error(edge.offset, "cannot read the event '%s'" % " ".join(edge.texts()))
                    time = parse_time(self.source, edge.offset, edge.words[0][1][1:-1])
                    kinds = edge.words[1][1].split("/")
                    if len(kinds) == 1:
                        kinds = kinds * len(characters)
                    if len(kinds) != len(characters):
                        self.error(edge.offset, "%d events for the %d characters '%s'" % (len(kinds), len(characters), characters))
                    events.append((time, kinds))
                for position, character in enumerate(characters):
                    wave = tuple((time, kinds[position]) for time, kinds in events)
                    for signal in signals:
                        waves.setdefault(signal, {})[character] = (wave, shape.offset)

    def read_burst(self, statement):
        for item in statement.block:
            if item.texts()[0] != "PatList" or item.block is None:
                self.error(item.offset, "unknown PatternBurst statement '%s'" % item.texts()[0])

    def read_exec(self, statement):
        for item in statement.block:
            if item.texts()[0] not in ("PatternBurst", "Timing", "Category"):
                self.error(item.offset, "unknown PatternExec statement '%s'" % item.texts()[0])

    def read_procedures(self, statement):
        for entry in statement.block:
            if len(entry.words) != 1 or entry.block is None:
                self.error(entry.offset, "cannot read the procedure '%s'" % " ".join(entry.texts()))
            name = unquote(*entry.words[0])
            steps = []
            shifts = 0
            for item in entry.block:
                keyword = item.texts()[0]
                if keyword == "W":
                    steps.append(self.read_wait(item, None))
                elif keyword == "V":
                    steps.append(self.read_vector(item, None, True))
                elif keyword == "Shift" and item.block is not None and len(item.block) == 1 \
                        and item.block[0].texts()[0] == "V":
                    step = self.read_vector(item.block[0], None, True)
                    step.kind = "Shift"
                    steps.append(step)
                    shifts += 1
                else:
                    self.error(item.offset, "unknown procedure statement '%s'" % keyword)
            if shifts != 1:
                self.error(entry.offset, "procedure '%s' must hold exactly one Shift with one V" % name)
            self.procedures[name] = steps

    def read_pattern(self, statement):
        if self.pattern_statements is not None:
            self.error(statement.offset, "a second Pattern block")
        self.pattern_statements = statement.block

    def read_wait(self, statement, label):
        if len(statement.words) != 2:
            self.error(statement.offset, "cannot read '%s'" % " ".join(statement.texts()))
        step = Step("W", label, statement.offset)
        step.name = unquote(*statement.words[1])
        return step

    def read_vector(self, statement, label, in_procedure):
        if statement.block is None:
            self.error(statement.offset, "V without a block")
        step = Step("V", label, statement.offset)
        for item in statement.block:
            signals, data = self.read_assignment(item, in_procedure)
            step.assignments.append((signals, data))
        return step

    def read_assignment(self, item, in_procedure):
        texts = item.texts()
        if len(texts) < 3 or texts[1] != "=" or item.block is not None:
            self.error(item.offset, "cannot read the assignment '%s'" % " ".join(texts))
        signals = self.names(item.offset, unquote(*item.words[0]))
        data = self.expand(item, item.words[2:])
        if len(data) != len(signals):
            self.error(item.offset, "'%s' gives %d characters for %d signals" % (texts[0], len(data), len(signals)))
        for signal, character in zip(signals, data):
            if character == "#" and in_procedure:
                continue
            self.check_character(item.offset, signal, character)
        return signals, data

    def read_call_parameter(self, item):
        texts = item.texts()
        if len(texts) < 3 or texts[1] != "=" or item.block is not None:
            self.error(item.offset, "cannot read the parameter '%s'" % " ".join(texts))
        name = unquote(*item.words[0])
        if name not in self.direction:
            self.error(item.offset, "unknown signal '%s'" % name)
        return name, self.expand(item, item.words[2:])

    def expand(self, item, words):
        for kind, text in words:
            if kind != "word":
                self.error(item.offset, "vector data '%s' is not plain characters" % text)
        data = " ".join(text for kind, text in words)
        if "\\" not in data:
            return data.replace(" ", "")
        parts = []
        position = 0
        while position < len(data):
            character = data[position]
            if character == " ":
                position += 1
            elif data.startswith("\\r", position):
                found = REPEAT.match(data, position)
                if not found:
                    self.error(item.offset, "cannot read the repeat at '%s'" % data[position:position + 12])
                parts.append(found.group(2) * int(found.group(1)))
                position = found.end()
            elif character == "\\":
                self.error(item.offset, "unsupported vector data '%s'" % data[position:position + 12])
            else:
                parts.append(character)
                position += 1
        return "".join(parts)

    def check_character(self, offset, signal, character):
        if character not in self.wfcs.get(signal, ""):
            self.error(offset, "'%s' is no waveform character of '%s' (it has '%s')"
                       % (character, signal, self.wfcs.get(signal, "")))

    # Check the timing against the cycle that the testbench drives
    def check_timing(self):
        at_speed = [name for name in (LAUNCH_TABLE, CAPTURE_TABLE) if name in self.tables]
        if at_speed and len(at_speed) != 2:
            self.error(self.tables[at_speed[0]][2], "WaveformTable '%s' without '%s'"
                       % (at_speed[0], CAPTURE_TABLE if at_speed[0] == LAUNCH_TABLE else LAUNCH_TABLE))
        others = [name for name in self.tables if name not in at_speed]
        if len(others) != 1:
            self.error(0, "%d WaveformTables besides the at-speed ones, the testbench drives one" % len(others))
        self.table = others[0]
        period, waves, offset = self.tables[self.table]
        if abs(period - 10.0) > 1e-9:
            self.error(offset, "the period is %g ns, the testbench runs at 10 ns" % period)
        expected_clock = {"0": ((0.0, "D"),), "P": ((0.0, "D"), (5.0, "U"))}
        expected_input = {"0": ((0.0, "D"),), "1": ((0.0, "U"),)}
        expected_output = {"L": ((0.0, "X"), (4.0, "L")), "H": ((0.0, "X"), (4.0, "H")),
                           "X": ((0.0, "X"), (4.0, "X"))}
        for signal in self.signals:
            if signal in CLOCKS:
                expected = expected_clock
            elif self.direction[signal] == "In":
                expected = expected_input
            else:
                expected = expected_output
            shapes = waves.get(signal, {})
            for character, (wave, where) in shapes.items():
                if character == "X" and wave == ((0.0, "X"),):
                    continue
                if expected.get(character) != wave:
                    self.error(where, "waveform '%s' of '%s' is %s, the testbench drives inputs at 0 ns, "
                               "strobes outputs at 4 ns and raises clocks at 5 ns"
                               % (character, signal, " ".join("%gns %s" % edge for edge in wave)))
            self.wfcs[signal] = "".join(shapes)
        for clock in CLOCKS:
            if self.direction.get(clock) != "In" or "P" not in self.wfcs.get(clock, ""):
                self.error(0, "no clock '%s' with a pulse waveform P" % clock)
        if at_speed:
            self.check_at_speed()

    # The launch cycle raises each clock late and the capture cycle at its
    # start, so a clock's launch-to-capture interval is 10 ns less its launch
    # edge. Both cycles keep the inputs and strobe nothing.
    def check_at_speed(self):
        self.transition = True
        launch_period, launch_waves, launch_offset = self.tables[LAUNCH_TABLE]
        capture_period, capture_waves, capture_offset = self.tables[CAPTURE_TABLE]
        for name, period, offset in ((LAUNCH_TABLE, launch_period, launch_offset),
                                     (CAPTURE_TABLE, capture_period, capture_offset)):
            if abs(period - 10.0) > 1e-9:
                self.error(offset, "WaveformTable '%s' has a period of %g ns, each at-speed vector takes "
                           "one 10 ns tester cycle" % (name, period))
        for signal in self.signals:
            for name, waves in ((LAUNCH_TABLE, launch_waves), (CAPTURE_TABLE, capture_waves)):
                shapes = waves.get(signal, {})
                for character, (wave, where) in shapes.items():
                    if signal in CLOCKS:
                        good = character == "P"
                    elif self.direction[signal] == "In":
                        good = {"0": ((0.0, "D"),), "1": ((0.0, "U"),)}.get(character) == wave
                    else:
                        good = character == "X" and wave == ((0.0, "X"),)
                    if not good:
                        self.error(where, "waveform '%s' of '%s' in '%s' is %s: an at-speed cycle pulses the clocks, "
                                   "holds the inputs and strobes no output"
                                   % (character, signal, name, " ".join("%gns %s" % edge for edge in wave)))
        for clock in CLOCKS:
            if "P" not in launch_waves.get(clock, {}) or "P" not in capture_waves.get(clock, {}):
                self.error(launch_offset, "clock '%s' has no pulse P in both at-speed cycles" % clock)
            launch, where = launch_waves[clock]["P"]
            capture, capture_where = capture_waves[clock]["P"]
            if len(launch) != 3 or launch[0] != (0.0, "D") or launch[1][1] != "U" or launch[2][1] != "D" \
                    or not 5.0 <= launch[1][0] < launch[2][0] < 10.0:
                self.error(where, "the launch pulse of '%s' is %s, a rise from 5 ns on and a fall within the cycle "
                           "are due, so that it comes 10 ns after a slow pulse"
                           % (clock, " ".join("%gns %s" % edge for edge in launch)))
            if len(capture) != 2 or capture[0] != (0.0, "U") or capture[1][1] != "D" or not 0.0 < capture[1][0] < 5.0:
                self.error(capture_where, "the capture pulse of '%s' is %s, a rise at 0 ns and a fall before 5 ns are due"
                           % (clock, " ".join("%gns %s" % edge for edge in capture)))
            self.at_speed[clock] = int(round((10.0 - launch[1][0]) * 1000))


def read_chains(path):
    if not os.path.isfile(path):
        raise InputError("missing chain list %s" % path)
    chains = {}
    seen = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        columns = {}
        for name in ("chain", "position", "instance", "clock", "polarity"):
            if name not in header:
                raise InputError("%s:1: no column '%s'" % (path, name))
            columns[name] = header.index(name)
        for number, line in enumerate(handle, 2):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != len(header):
                raise InputError("%s:%d: %d fields where the header has %d" % (path, number, len(fields), len(header)))
            chain, position, instance, clock, polarity = (fields[columns[name]] for name in
                                                          ("chain", "position", "instance", "clock", "polarity"))
            if not chain.isdigit() or not position.isdigit() or polarity not in ("true", "inverted") \
                    or clock not in CLOCKS or not instance or " " in instance:
                raise InputError("%s:%d: cannot read '%s'" % (path, number, line))
            if instance in seen:
                raise InputError("%s:%d: %s is listed twice" % (path, number, instance))
            seen.add(instance)
            flops = chains.setdefault(int(chain), [])
            if int(position) != len(flops):
                raise InputError("%s:%d: chain %s position %s where %d was due" % (path, number, chain, position, len(flops)))
            flops.append(Flop(int(chain), int(position), instance, clock, polarity == "inverted"))
    if not chains:
        raise InputError("%s lists no flops" % path)
    return chains


def bind_chains(stil, chains, path):
    bound = set()
    for chain in stil.chains:
        found = PORT_NAME.match(chain.scan_in)
        if not found or found.group(1) != "scan_in" or found.group(3) is None:
            stil.error(chain.offset, "chain '%s' starts at '%s', not at a bit of scan_in" % (chain.name, chain.scan_in))
        index = int(found.group(3))
        if chain.scan_out != "scan_out[%d]" % index:
            stil.error(chain.offset, "chain '%s' starts at %s and ends at %s" % (chain.name, chain.scan_in, chain.scan_out))
        if index in bound:
            stil.error(chain.offset, "two chains start at %s" % chain.scan_in)
        if index not in chains:
            stil.error(chain.offset, "chain '%s' (%s) is missing from %s" % (chain.name, chain.scan_in, path))
        if len(chains[index]) != chain.length:
            stil.error(chain.offset, "chain '%s' has ScanLength %d, %s lists %d flops"
                       % (chain.name, chain.length, path, len(chains[index])))
        clocks = set(flop.clock for flop in chains[index])
        if chain.clock is not None and clocks != {chain.clock}:
            stil.error(chain.offset, "chain '%s' shifts on %s, %s lists its flops on %s"
                       % (chain.name, chain.clock, path, ", ".join(sorted(clocks))))
        chain.index = index
        chain.flops = chains[index]
        bound.add(index)
    missing = sorted(set(chains) - bound)
    if missing:
        raise InputError("%s lists chains %s, which the STIL does not declare" % (path, " ".join(map(str, missing))))
    stil.chains.sort(key=lambda chain: chain.index)
    flops = []
    for chain in stil.chains:
        for flop in chain.flops:
            flop.index = len(flops)
            flops.append(flop)
    return flops


def read_steps(stil):
    steps = []
    for statement in stil.pattern_statements:
        words = statement.words
        label = None
        if len(words) >= 2 and words[0][0] == "string" and words[1] == ("punct", ":"):
            label = words[0][1][1:-1]
            words = words[2:]
        if not words:
            stil.error(statement.offset, "label without a statement")
        keyword = words[0][1]
        inner = Statement(words, statement.block, statement.offset)
        if keyword == "W":
            step = stil.read_wait(inner, label)
            if step.name not in stil.tables:
                stil.error(statement.offset, "unknown WaveformTable '%s'" % step.name)
        elif keyword == "V":
            step = stil.read_vector(inner, label, False)
        elif keyword == "Call" and len(words) == 2 and statement.block is not None:
            step = Step("Call", label, statement.offset)
            step.name = unquote(*words[1])
            if step.name not in stil.procedures:
                stil.error(statement.offset, "unknown procedure '%s'" % step.name)
            for item in statement.block:
                signals, data = stil.read_call_parameter(item)
                if signals in step.params:
                    stil.error(item.offset, "'%s' is given twice" % signals)
                step.params[signals] = data
        else:
            stil.error(statement.offset, "unknown statement '%s'" % keyword)
        steps.append(step)
    return steps


def build_patterns(stil, steps):
    length = max(chain.length for chain in stil.chains)
    scan_in = [chain.scan_in for chain in stil.chains]
    scan_out = [chain.scan_out for chain in stil.chains]
    calls = [step for step in steps if step.kind == "Call"]
    if len(calls) < 2:
        stil.error(len(stil.source.text), "the pattern holds %d Calls, at least the chain test and 'end' are due" % len(calls))
    if steps[0].kind != "W":
        stil.error(steps[0].offset, "the pattern must begin with W")
    last_number = 0
    for position, call in enumerate(calls):
        if position == len(calls) - 1:
            if call.label != "end":
                stil.error(call.offset, "the last Call must be labelled end")
        elif CHAIN_TEST.match(call.label or ""):
            if last_number > 0:
                stil.error(call.offset, "chain test '%s' after pattern %d, the chain tests come first" % (call.label, last_number))
            call.number = 0
        else:
            found = re.match(r"^pattern_(\d+)$", call.label or "")
            if position == 0 or not found:
                stil.error(call.offset, "Call labelled '%s', %s is due"
                           % (call.label, "chain_test" if position == 0 else "pattern_N or chain_test_N"))
            call.number = int(found.group(1))
            if call.number <= last_number:
                stil.error(call.offset, "pattern %d comes after pattern %d" % (call.number, last_number))
            last_number = call.number
        expected = set(scan_in) | (set(scan_out) if position > 0 else set())
        given = set(call.params)
        for signal in sorted(given - expected):
            stil.error(call.offset, "Call '%s' gives '%s', which is no %s of a chain"
                       % (call.label, signal, "scan input" if position == 0 else "scan input or output"))
        for signal in sorted(expected - given):
            stil.error(call.offset, "Call '%s' gives no string for '%s'" % (call.label, signal))
        for signal, data in call.params.items():
            if len(data) != length:
                stil.error(call.offset, "Call '%s': '%s' has %d characters, the longest chain %d"
                           % (call.label, signal, len(data), length))
            if re.search("[^01]" if stil.direction[signal] == "In" else "[^LHX]", data):
                stil.error(call.offset, "Call '%s': '%s' holds a character other than %s"
                           % (call.label, signal, "0 and 1" if stil.direction[signal] == "In" else "L, H and X"))
        for chain in stil.chains:
            if chain.scan_out in call.params and re.search("[^X]", call.params[chain.scan_out][chain.length:]):
                stil.error(call.offset, "Call '%s': '%s' expects L or H beyond the %d flops of its chain"
                           % (call.label, chain.scan_out, chain.length))

    # Group the vectors after each Call into its capture
    patterns = []
    current = None
    if steps[0].name != stil.table:
        stil.error(steps[0].offset, "the pattern begins with W '%s', '%s' is due" % (steps[0].name, stil.table))
    table = stil.table
    for step in steps[1:]:
        if step.kind == "W":
            if step.name != stil.table and not stil.transition:
                stil.error(step.offset, "W names '%s'" % step.name)
            table = step.name
            continue
        step.table = table
        if step.kind == "Call":
            if table != stil.table:
                stil.error(step.offset, "Call '%s' in the WaveformTable '%s', the load runs in '%s'"
                           % (step.label, table, stil.table))
            if current is not None:
                current.unload = step
            if step.label == "end":
                current = None
                continue
            current = Pattern(step.number, step, None)
            patterns.append(current)
            continue
        if current is None:
            stil.error(step.offset, "V outside a pattern")
        step.number = current.number
        current.vectors.append(step)
    for pattern in patterns:
        clocks = [vector_clocks(stil, vector) for vector in pattern.vectors]
        if pattern.number == 0:
            if pattern.vectors:
                stil.error(pattern.vectors[0].offset, "chain test '%s' captures, its load must be unloaded by the next Call"
                           % pattern.call.label)
            continue
        if not clocks or clocks[0] != "00":
            stil.error(pattern.call.offset, "pattern %d has no capture vector with both clocks at 0" % pattern.number)
        assigned = set()
        for signals, data in pattern.vectors[0].assignments:
            assigned.update(signals)
        missing = [name for name in stil.groups["_pi"] + stil.groups["_po"] if name not in assigned]
        if missing:
            stil.error(pattern.vectors[0].offset, "the capture vector of pattern %d leaves '%s' unassigned"
                       % (pattern.number, missing[0]))
        most = MAX_VECTORS - 1 if stil.transition else MAX_PULSES
        if not 1 <= len(clocks) - 1 <= most:
            stil.error(pattern.call.offset, "pattern %d has %d capture pulses, 1 to %d are read"
                       % (pattern.number, len(clocks) - 1, most))
        for vector, pulse in zip(pattern.vectors[1:], clocks[1:]):
            if "P" not in pulse:
                stil.error(vector.offset, "a vector without a clock pulse after the capture of pattern %d" % pattern.number)
        if stil.transition:
            check_launch(stil, pattern, clocks)
    return patterns, length


# A transition pattern has one launch vector, with the capture vector right
# after it, both pulsing both clocks; its inputs hold from the capture vector
# on and no vector strobes an output
def check_launch(stil, pattern, clocks):
    tables = [vector.table for vector in pattern.vectors]
    if tables[0] != stil.table:
        stil.error(pattern.vectors[0].offset, "the capture vector of pattern %d runs in '%s'" % (pattern.number, tables[0]))
    launches = [slot for slot, table in enumerate(tables) if table == LAUNCH_TABLE]
    captures = [slot for slot, table in enumerate(tables) if table == CAPTURE_TABLE]
    if len(launches) != 1 or captures != [launches[0] + 1]:
        stil.error(pattern.call.offset, "pattern %d has %d launch and %d capture vectors, one launch followed by "
                   "one capture is due" % (pattern.number, len(launches), len(captures)))
    pattern.launch = launches[0]
    for slot in (pattern.launch, pattern.launch + 1):
        if clocks[slot] != "P" * len(CLOCKS):
            stil.error(pattern.vectors[slot].offset, "the %s vector of pattern %d pulses %s, both clocks are due"
                       % ("launch" if slot == pattern.launch else "capture", pattern.number, clocks[slot]))
    inputs = set(stil.groups["_pi"])
    for slot, vector in enumerate(pattern.vectors):
        waves = stil.tables[vector.table][1]
        for signals, data in vector.assignments:
            for signal, character in zip(signals, data):
                if slot > 0 and signal in inputs:
                    stil.error(vector.offset, "pattern %d sets '%s' after its capture vector, the inputs hold "
                               "to the unload" % (pattern.number, signal))
                if stil.direction[signal] == "Out" and character != "X":
                    stil.error(vector.offset, "pattern %d strobes '%s', outputs are never strobed in an at-speed "
                               "capture" % (pattern.number, signal))
                if character not in waves.get(signal, {}):
                    stil.error(vector.offset, "'%s' is no waveform character of '%s' in '%s'"
                               % (character, signal, vector.table))


def vector_clocks(stil, vector):
    clocks = {}
    for signals, data in vector.assignments:
        for signal, character in zip(signals, data):
            if signal in CLOCKS:
                clocks[signal] = character
    return "".join(clocks.get(clock, "0") for clock in CLOCKS)


class Machine:
    def __init__(self, stil, length):
        self.stil = stil
        self.length = length
        self.state = bytearray(b"X" * len(stil.signals))
        for signal in stil.signals:
            if stil.direction[signal] == "In":
                self.state[stil.index[signal]] = ord("0")
        self.cycles = 0
        self.compiled = {}

    def apply(self, assignments, params=None, shift=None):
        key = id(assignments)
        if key not in self.compiled:
            index = self.stil.index
            self.compiled[key] = [(index[signal], signal, character, self.stil.direction[signal] == "Out")
                                  for signals, data in assignments for signal, character in zip(signals, data)]
        state = self.state
        for position, signal, character, output in self.compiled[key]:
            if character == "#":
                if signal in params:
                    character = params[signal][shift]
                elif output:
                    character = "X"
                else:
                    raise InputError("no string for '%s' in a Call" % signal)
            state[position] = ord(character)

    # Run the steps and hand each cycle to the visitor. Without every_shift a
    # shift is visited at its last cycle only, which leaves the same state.
    def run(self, steps, visit, every_shift):
        for step in steps:
            if step.kind == "W":
                continue
            if step.kind == "V":
                self.apply(step.assignments)
                self.cycles += 1
                visit(self.state, step, None)
                continue
            for part in self.stil.procedures[step.name]:
                if part.kind == "W":
                    continue
                if part.kind == "V":
                    self.apply(part.assignments, step.params)
                    self.cycles += 1
                    visit(self.state, step, None)
                    continue
                shifts = range(self.length) if every_shift else [self.length - 1]
                for shift in shifts:
                    self.apply(part.assignments, step.params, shift)
                    visit(self.state, step, shift)
                self.cycles += self.length


def hex_number(value, width):
    return format(value, "0%dx" % ((width + 3) // 4))


# Write a string of bits, bit 0 first, as a hexadecimal word
def hex_word(bits, width):
    return hex_number(int(bits[::-1], 2) if bits else 0, width)


class Writer:
    def __init__(self, stil, flops, length, folder, slots):
        self.stil = stil
        self.flops = flops
        self.length = length
        self.folder = folder
        self.slots = slots
        self.pi_width = len(stil.groups["_pi"])
        self.po_width = len(stil.groups["_po"])
        self.pi_pick = operator.itemgetter(*[stil.index[name] for name in stil.groups["_pi"]])
        self.po_pick = operator.itemgetter(*[stil.index[name] for name in stil.groups["_po"]])
        self.clocks = [stil.index[name] for name in CLOCKS]
        self.value = bytes.maketrans(b"LHX", b"010")
        self.care = bytes.maketrans(b"LHX", b"110")
        scan_outputs = set(chain.scan_out for chain in stil.chains)
        self.other_outputs = [position for position, name in enumerate(stil.groups["_po"]) if name not in scan_outputs]
        self.files = {}

        # Per chain: its first flop, and the flops that hold a shifted bit
        # inverted, and those whose scan output shows their stored bit inverted
        self.layout = []
        for chain in stil.chains:
            inverted = sum(1 << flop.position for flop in chain.flops if flop.inverted)
            flipped = inverted ^ ((1 << chain.length) - 1 if chain.inversion else 0)
            self.layout.append((chain, chain.flops[0].index, inverted, flipped))

    def pi_bits(self, state):
        return bytes(self.pi_pick(state)).decode()

    def po_bits(self, state):
        strobe = bytes(self.po_pick(state))
        return strobe.translate(self.value).decode(), strobe.translate(self.care).decode()

    def clock_bits(self, state):
        return sum(1 << position for position, index in enumerate(self.clocks) if state[index] == ord("P"))

    # Stored bit of every flop after a load; character L-1-p of a chain's
    # string ends up in position p
    def load_word(self, call):
        word = 0
        for chain, first, inverted, flipped in self.layout:
            text = call.params[chain.scan_in][self.length - chain.length:]
            word |= (int(text, 2) ^ inverted) << first
        return hex_number(word, len(self.flops))

    # Expected stored bit of every flop, and whether it is compared; character
    # k of an unload shows position n-1-k
    def unload_words(self, call):
        value = 0
        care = 0
        for chain, first, inverted, flipped in self.layout:
            text = call.params[chain.scan_out][:chain.length].encode()
            chain_care = int(text.translate(self.care), 2)
            value |= ((int(text.translate(self.value), 2) ^ flipped) & chain_care) << first
            care |= chain_care << first
        return hex_number(value, len(self.flops)), hex_number(care, len(self.flops))

    def write(self, key, name, words):
        path = os.path.join(self.folder, name)
        with open(path, "w") as handle:
            handle.write("\n".join(words))
            handle.write("\n")
        self.files[key] = os.path.abspath(path)


# A chain test unloads what it loaded, whatever the flops' polarities, so
# each of its expected bits follows from its load and ScanInversion alone
def check_chain_tests(stil, patterns, length):
    for test in patterns:
        if test.number != 0:
            continue
        for chain in stil.chains:
            loaded = test.call.params[chain.scan_in]
            unloaded = test.unload.params[chain.scan_out]
            for shift in range(chain.length):
                expected = unloaded[shift]
                if expected == "X":
                    continue
                bit = int(loaded[length - chain.length + shift]) ^ chain.inversion
                if expected != "LH"[bit]:
                    progress("warning: %s expects %s at %s shift %d, its load and ScanInversion %d give %s"
                             % (test.call.label, expected, chain.scan_out, shift, chain.inversion, "LH"[bit]))
                    break


# Run the whole STIL once for the inputs at each load, the capture cycles and
# the test time. STIL keeps an output's last expected value until it is
# assigned again: a capture that leaves L or H on other outputs has them
# strobed in every shift of the next load, and a load that follows another
# strobes the last shift's scan outputs again in its own first vector.
def read_cycles(stil, writer, steps, length):
    machine = Machine(stil, length)
    load_inputs = {}
    captures = {}
    carried_to_shift = []
    carried_to_load = []

    def collect(state, step, shift):
        if step.kind == "V":
            captures.setdefault(step.number, []).append(
                (writer.pi_bits(state), writer.clock_bits(state)) + writer.po_bits(state))
            return
        care = writer.po_bits(state)[1]
        if shift is None and "1" in care:
            carried_to_load.append(step.label)
        elif shift is not None:
            if step.number is not None:
                load_inputs[step.number] = writer.pi_bits(state)
            if any(care[position] == "1" for position in writer.other_outputs):
                carried_to_shift.append(step.label)

    machine.run(steps, collect, False)
    if carried_to_shift:
        progress("warning: %d loads strobe outputs other than the scan outputs in every shift, "
                 "carried from the capture before them (first at %s)" % (len(carried_to_shift), carried_to_shift[0]))
    if carried_to_load:
        progress("warning: %d loads strobe outputs in the first vector of load_unload, carried from the "
                 "vector before them (first at %s); the scan outputs have moved on by then" % (len(carried_to_load), carried_to_load[0]))
    progress("test time %d cycles, %.3f ms at 100 MHz" % (machine.cycles, machine.cycles * 10e-6))
    return load_inputs, captures


def write_direct(writer, captures, load_inputs, cycles):
    loads, load_pi, states, masks, info, launches = [], [], [], [], [], []
    slot_pi, slot_po, slot_mask = [], [], []
    clock_digits = (2 * writer.slots + 3) // 4
    for pattern in captures:
        loads.append(writer.load_word(pattern.call))
        load_pi.append(hex_word(load_inputs[pattern.number], writer.pi_width))
        values, care = writer.unload_words(pattern.unload)
        states.append(values)
        masks.append(care)
        vectors = cycles[pattern.number]
        clock_field = 0
        for slot in range(writer.slots):
            pi, value, care = "", "", ""
            if slot < len(vectors):
                pi, clocks, value, care = vectors[slot]
                clock_field |= clocks << (2 * slot)
            slot_pi.append(hex_word(pi, writer.pi_width))
            slot_po.append(hex_word(value, writer.po_width))
            slot_mask.append(hex_word(care, writer.po_width))
        info.append("%04x%0*x%x" % (pattern.number, clock_digits, clock_field, len(vectors)))
        launches.append("%x" % pattern.launch)
    writer.write("DIRECT_LOAD_FILE", "direct_load.hex", loads)
    writer.write("DIRECT_LOAD_PI_FILE", "direct_load_pi.hex", load_pi)
    writer.write("DIRECT_STATE_FILE", "direct_state.hex", states)
    writer.write("DIRECT_STATE_MASK_FILE", "direct_state_mask.hex", masks)
    writer.write("DIRECT_INFO_FILE", "direct_info.hex", info)
    writer.write("DIRECT_PI_FILE", "direct_pi.hex", slot_pi)
    writer.write("DIRECT_PO_FILE", "direct_po.hex", slot_po)
    writer.write("DIRECT_PO_MASK_FILE", "direct_po_mask.hex", slot_mask)
    writer.write("DIRECT_LAUNCH_FILE", "direct_launch.hex", launches)
    single = 2 if writer.stil.transition else 1
    progress("direct run: %d patterns, %d with more than %s"
             % (len(captures), sum(1 for pattern in captures if pattern.pulses() > single),
                "two pulses" if single > 1 else "one pulse"))


def select_serial(stil, patterns, choice):
    if choice == "all":
        return list(patterns)
    captures = [pattern for pattern in patterns if pattern.number > 0]
    # Every at-speed pattern has two pulses, so only those with more are RAM-sequential
    single = 2 if stil.transition else 1
    chosen = [pattern for pattern in patterns if pattern.number == 0 or pattern is captures[0] or pattern.pulses() > single]

    # Add a pattern for every chain that the chosen ones never observe
    for chain in stil.chains:
        unseen = "X" * chain.length
        observing = [pattern for pattern in captures if pattern.unload.params[chain.scan_out][:chain.length] != unseen]
        if observing and not any(pattern in chosen for pattern in observing):
            chosen.append(observing[0])
    return sorted(chosen, key=patterns.index)


# Chain the chosen patterns as a tester would run them alone: each load
# shifts out the response of the pattern before it in the selection
def serial_steps(stil, selected):
    scan_in = set(chain.scan_in for chain in stil.chains)
    scan_out = set(chain.scan_out for chain in stil.chains)
    steps = []
    previous = None
    for pattern in selected + [None]:
        load = pattern.call if pattern else previous.unload
        call = Step("Call", load.label, load.offset)
        call.name = load.name
        call.params = {signal: data for signal, data in load.params.items() if signal in scan_in}
        if previous is not None:
            call.params.update((signal, data) for signal, data in previous.unload.params.items() if signal in scan_out)
        call.response = previous.number if previous is not None else None
        steps.append(call)
        if pattern is None:
            break
        for vector in pattern.vectors:
            vector.response = pattern.number
            steps.append(vector)
        previous = pattern
    return steps


# Only the scan pins and the clocks change within a shift, so a shift cycle
# is written as its scan bits alone and every other cycle in full
def write_serial(writer, stil, patterns, length, choice):
    selected = select_serial(stil, patterns, choice)
    first_vectors = set(id(pattern.vectors[0]) for pattern in selected if pattern.vectors)
    chain_lengths = [chain.length for chain in stil.chains]
    scan_pins = set(chain.scan_in for chain in stil.chains) | set(chain.scan_out for chain in stil.chains)
    for name, procedure in stil.procedures.items():
        for step in procedure:
            if step.kind == "Shift":
                for signals, data in step.assignments:
                    other = [signal for signal in signals if signal not in scan_pins and signal not in CLOCKS]
                    if other:
                        raise InputError("the Shift of procedure %s assigns %s, which the testbench holds during a shift"
                                         % (name, other[0]))
    scan_in_pick = operator.itemgetter(*[stil.index[chain.scan_in] for chain in stil.chains])
    scan_out_pick = operator.itemgetter(*[stil.index[chain.scan_out] for chain in stil.chains])
    scan_width = 3 * len(stil.chains)
    pi_words, po_words, mask_words, scan_words, info_words = [], [], [], [], []
    spans = {}
    other_strobed = [0]

    def record(state, step, shift):
        response = step.response
        if step.kind == "Call":
            kind = PROCEDURE_CYCLE if shift is None else SHIFT_CYCLE
        else:
            kind = CAPTURE_CYCLE if id(step) in first_vectors else PULSE_CYCLE

        # Count the bits that a masked count weighs against: the flops at the
        # scan outputs in a shift, and every output at a capture vector
        if kind == SHIFT_CYCLE:
            outputs = bytes(scan_out_pick(state))
            strobed = len(outputs) - outputs.count(b"X") + other_strobed[0]
            bits = bytes(scan_in_pick(state)) + outputs.translate(writer.value) + outputs.translate(writer.care)
            scan_words.append(hex_word(bits.decode(), scan_width))
        else:
            value, care = writer.po_bits(state)
            strobed = care.count("1")
            other_strobed[0] = sum(1 for position in writer.other_outputs if care[position] == "1")
            pi_words.append(hex_word(writer.pi_bits(state), writer.pi_width))
            po_words.append(hex_word(value, writer.po_width))
            mask_words.append(hex_word(care, writer.po_width))
            scan_words.append(hex_number(0, scan_width))
        eligible = strobed
        if response is not None and kind == SHIFT_CYCLE:
            eligible = max(strobed, sum(1 for chain_length in chain_lengths if shift < chain_length))
        elif kind == CAPTURE_CYCLE and not stil.transition:
            eligible = writer.po_width
        info_words.append("%x%04x%04x%04x" % ((kind << 2) | writer.clock_bits(state), eligible,
                                              NO_SHIFT if shift is None else shift,
                                              NO_PATTERN if response is None else response))
        if response is not None:
            spans[response] = (spans.get(response, (len(info_words) - 1,))[0], len(info_words) - 1)

    Machine(stil, length).run(serial_steps(stil, selected), record, True)
    writer.write("SERIAL_PI_FILE", "serial_pi.hex", pi_words)
    writer.write("SERIAL_PO_FILE", "serial_po.hex", po_words)
    writer.write("SERIAL_PO_MASK_FILE", "serial_po_mask.hex", mask_words)
    writer.write("SERIAL_SCAN_FILE", "serial_scan.hex", scan_words)
    writer.write("SERIAL_INFO_FILE", "serial_info.hex", info_words)
    with open(os.path.join(writer.folder, "serial_patterns.tsv"), "w") as handle:
        handle.write("pattern\tpulses\tfirst_cycle\tlast_cycle\n")
        for pattern in selected:
            if pattern.number > 0 or pattern is selected[0]:
                handle.write("%d\t%d\t%d\t%d\n" % ((pattern.number, pattern.pulses()) + spans[pattern.number]))
    tests = sum(1 for pattern in selected if pattern.number == 0)
    numbers = [str(pattern.number) for pattern in selected if pattern.number > 0]
    progress("serial run: %d cycles, %d chain test loads and %d capture patterns (%s%s)"
             % (len(info_words), tests, len(numbers), " ".join(numbers[:12]), " ..." if len(numbers) > 12 else ""))
    return len(selected), len(info_words), len(pi_words), spans[0][1]


def verilog_name(instance):
    return instance if SIMPLE_NAME.match(instance) else "\\" + instance + " "


def write_includes(writer, stil, length, captures, serial):
    selected, cycles, full_cycles, chain_test_last = serial
    flops = writer.flops
    outputs = stil.groups["_po"]
    with open(os.path.join(writer.folder, "patterns_sim_sizes.vh"), "w") as handle:
        for name, value in (("LENGTH", length), ("SLOTS", writer.slots), ("DIRECT_PATTERNS", len(captures)),
                            ("SERIAL_CYCLES", cycles), ("SERIAL_FULL", full_cycles), ("SERIAL_PATTERNS", selected),
                            ("CHAIN_TEST_LAST", chain_test_last), ("PI_BITS", writer.pi_width),
                            ("PO_BITS", writer.po_width), ("FLOPS", len(flops)), ("CHAINS", len(stil.chains)),
                            ("INFO_BITS", 20 + 4 * ((2 * writer.slots + 3) // 4)), ("TRANSITION", int(stil.transition))):
            handle.write("localparam %s = %d;\n" % (name, value))
        for name, path in sorted(writer.files.items()):
            handle.write("localparam %s = \"%s\";\n" % (name, path))

    # Ports in the order of the STIL's groups
    with open(os.path.join(writer.folder, "patterns_sim_ports.vh"), "w") as handle:
        for position, name in enumerate(stil.groups["_pi"]):
            handle.write("assign %s = pi_now[%d];\n" % (name, position))
        for position, name in enumerate(outputs):
            handle.write("assign po_now[%d] = %s;\n" % (position, name))
        handle.write("\nfunction [8*32-1:0] output_name;\n    input integer index;\n    case (index)\n")
        for position, name in enumerate(outputs):
            handle.write("        %d: output_name = \"%s\";\n" % (position, name))
        handle.write("        default: output_name = \"?\";\n    endcase\nendfunction\n")
        handle.write("\ninteger scan_in_bit [0:CHAINS-1];\ninteger scan_out_bit [0:CHAINS-1];\ninitial begin\n")
        for position, chain in enumerate(stil.chains):
            handle.write("    scan_in_bit[%d] = %d;\n    scan_out_bit[%d] = %d;\n"
                         % (position, stil.groups["_pi"].index(chain.scan_in), position, outputs.index(chain.scan_out)))
        handle.write("end\n")
        handle.write("\nfunction integer output_chain;\n    input integer index;\n    case (index)\n")
        for position, chain in enumerate(stil.chains):
            handle.write("        %d: output_chain = %d;\n" % (outputs.index(chain.scan_out), position))
        handle.write("        default: output_chain = -1;\n    endcase\nendfunction\n")

    # Flops in chain order: the list for the netlist copy, and the state and names for the bench
    with open(os.path.join(writer.folder, "flops.txt"), "w") as handle:
        handle.write("".join(flop.instance + "\n" for flop in flops))
    with open(os.path.join(writer.folder, "patterns_sim_flops.vh"), "w") as handle:
        handle.write("wire [FLOPS-1:0] flop_qn;\n")
        for flop in flops:
            handle.write("assign flop_qn[%d] = dut.%s.QN;\n" % (flop.index, verilog_name(flop.instance)))
        handle.write("\nfunction [8*160-1:0] flop_name;\n    input integer index;\n    case (index)\n")
        for flop in flops:
            handle.write("        %d: flop_name = \"%s\";\n" % (flop.index, flop.instance))
        handle.write("        default: flop_name = \"?\";\n    endcase\nendfunction\n")
        handle.write("\ninteger chain_first [0:CHAINS];\ninteger chain_number [0:CHAINS-1];\ninitial begin\n")
        for position, chain in enumerate(stil.chains):
            handle.write("    chain_first[%d] = %d;\n    chain_number[%d] = %d;\n"
                         % (position, chain.flops[0].index, position, chain.index))
        handle.write("    chain_first[%d] = %d;\nend\n" % (len(stil.chains), len(flops)))


def main():
    parser = argparse.ArgumentParser(description="Write the pattern simulation's vector files from a STIL file and a chain list")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--serial", choices=("sample", "all"), default="sample",
                        help="patterns run through the chains: the chain test, the first capture, "
                             "the multi-pulse ones and one for any chain not yet observed, or all")
    options = parser.parse_args()

    # Read and check the STIL and the chain list
    if not os.path.isfile(options.stil):
        raise InputError("missing STIL file %s" % options.stil)
    progress("reading %s" % options.stil)
    stil = Stil(Source(options.stil))
    stil.read()
    for group in ("_pi", "_po", "_clk"):
        if group not in stil.groups:
            raise InputError("%s: no group %s" % (options.stil, group))
    if sorted(stil.groups["_clk"]) != sorted(CLOCKS):
        raise InputError("%s: _clk holds %s, not the two clocks" % (options.stil, " ".join(stil.groups["_clk"])))
    inputs = [name for name in stil.signals if stil.direction[name] == "In" and name not in CLOCKS]
    outputs = [name for name in stil.signals if stil.direction[name] == "Out"]
    if sorted(stil.groups["_pi"]) != sorted(inputs):
        raise InputError("%s: _pi does not hold exactly the inputs other than the clocks" % options.stil)
    if sorted(stil.groups["_po"]) != sorted(outputs):
        raise InputError("%s: _po does not hold exactly the outputs" % options.stil)
    if "load_unload" not in stil.procedures:
        raise InputError("%s: no procedure load_unload" % options.stil)
    chains = read_chains(options.chains)
    flops = bind_chains(stil, chains, options.chains)
    steps = read_steps(stil)
    patterns, length = build_patterns(stil, steps)
    captures = [pattern for pattern in patterns if pattern.number > 0]
    if not captures:
        raise InputError("%s: no capture pattern" % options.stil)
    progress("%d chains, %d flops, longest chain %d, %d capture patterns after the chain test"
             % (len(stil.chains), len(flops), length, len(captures)))
    slots = SLOTS
    if stil.transition:
        slots = max(len(pattern.vectors) for pattern in captures)
        launches = {}
        for pattern in captures:
            launches[pattern.launch] = launches.get(pattern.launch, 0) + 1
        progress("transition patterns, launch to capture %s, launch at pulse %s"
                 % (" and ".join("%s %d ps" % (clock, stil.at_speed[clock]) for clock in CLOCKS),
                    ", ".join("%d in %d patterns" % item for item in sorted(launches.items()))))
    else:
        progress("stuck-at patterns")
    check_chain_tests(stil, patterns, length)

    # Write the vectors of both runs and the includes
    os.makedirs(options.out, exist_ok=True)
    writer = Writer(stil, flops, length, options.out, slots)
    load_inputs, cycles = read_cycles(stil, writer, steps, length)
    write_direct(writer, captures, load_inputs, cycles)
    serial = write_serial(writer, stil, patterns, length, options.serial)
    write_includes(writer, stil, length, captures, serial)
    progress("wrote the vectors and includes into %s" % options.out)


if __name__ == "__main__":
    try:
        main()
    except InputError as problem:
        print("stil_vectors: error: %s" % problem, file=sys.stderr, flush=True)
        sys.exit(1)
