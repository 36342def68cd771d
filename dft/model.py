# Test model of a scan netlist

import itertools

from netlist import InputError, parse_expression, truth_table

CONST0 = 0
CONST1 = 1


class Model:
    def __init__(self, order, ports, instances, library, config):
        self.config = config
        self.nets = ["1'b0", "1'b1"]
        self.net_index = {"1'b0": CONST0, "1'b1": CONST1}
        self.types = {}
        self.type_list = []
        self.cells = []
        self.port_order = order
        self.ports = ports
        self.macro_roles = config.get("macros", {})
        self.build_types(instances, library)
        self.build_cells(instances)
        self.check_drivers()
        self.trace_clocks()
        self.trace_chains()

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.nets)
            self.nets.append(name)
        return self.net_index[name]

    # Classify every cell type from its Liberty view
    def build_types(self, instances, library):
        for cell, instance, pins in instances:
            if cell in self.types:
                continue
            if cell in self.macro_roles:
                self.types[cell] = self.macro_type(cell, instance, pins)
            else:
                if cell not in library:
                    raise InputError(f"unknown cell {cell} (instance {instance})")
                self.types[cell] = self.library_type(cell, library[cell])
            self.types[cell]["id"] = len(self.type_list)
            self.type_list.append(cell)

    def macro_type(self, cell, instance, pins):
        roles = self.macro_roles[cell]
        inputs = []
        outputs = []
        for role in ("clock", "enable", "write", "address", "write_data"):
            pin = roles[role]
            if pin not in pins:
                raise InputError(f"macro {instance} has no pin {pin}")
            width = len(pins[pin])
            inputs += [pin] if width == 1 and role in ("clock", "enable", "write") else [f"{pin}[{bit}]" for bit in range(width)]
        read = roles["read_data"]
        if read not in pins:
            raise InputError(f"macro {instance} has no pin {read}")
        outputs = [f"{read}[{bit}]" for bit in range(len(pins[read]))]
        widths = {pin: len(nets) for pin, nets in pins.items()}
        return {"kind": "macro", "inputs": inputs, "outputs": outputs, "widths": widths, "roles": roles,
                "words": int(roles.get("words", 256))}

    def library_type(self, cell, view):
        pins = view["pins"]
        inputs = sorted(pin for pin, data in pins.items() if data.get("direction") == "input")
        outputs = sorted(pin for pin, data in pins.items() if data.get("direction") == "output")
        if view["icg"]:
            if set(inputs) != {"CLK", "ENA", "SE"} or outputs != ["GCLK"]:
                raise InputError(f"clock gate {cell} has pins {inputs} {outputs}")
            return {"kind": "icg", "inputs": ["CLK", "ENA", "SE"], "outputs": ["GCLK"]}
        if view["ff"]:
            state = view["ff"]["state"]
            if view["ff"].get("clocked_on") != "CLK" or len(outputs) != 1 or pins[outputs[0]].get("function") != state:
                raise InputError(f"flop {cell} is not a single-output rising-edge flop")
            data_pins = [pin for pin in inputs if pin != "CLK"]
            program = parse_expression(view["ff"]["next_state"], data_pins)
            table = truth_table(program, len(data_pins))
            if set(data_pins) == {"D", "SE", "SI"}:
                order = ["D", "SE", "SI"]
                expected = truth_table(parse_expression("!((D*!SE)+(SI*SE))", order), 3)
                if truth_table(parse_expression(view["ff"]["next_state"], order), 3) != expected:
                    raise InputError(f"scan flop {cell} does not hold the selected bit inverted")
                return {"kind": "flop", "inputs": ["D", "SE", "SI", "CLK"], "outputs": outputs}
            if data_pins == ["D"] and table == (1, 0):
                return {"kind": "nonscan", "inputs": ["D", "CLK"], "outputs": outputs}
            raise InputError(f"flop {cell} is neither a scan flop nor a plain inverting flop")
        programs = []
        for pin in outputs:
            function = pins[pin].get("function")
            if function is None:
                raise InputError(f"cell {cell} output {pin} has no function")
            programs.append(parse_expression(function, inputs))
        kind = "comb"
        if not inputs and len(outputs) == 1:
            kind = "tie"
        return {"kind": kind, "inputs": inputs, "outputs": outputs, "programs": programs,
                "tables": [truth_table(program, len(inputs)) for program in programs]}

    # Connect every instance to bit-level nets
    def build_cells(self, instances):
        self.drivers = {}
        self.readers = {}
        for bit in self.port_order:
            index = self.net(bit)
            if self.ports[bit] == "input":
                self.drivers[index] = ("port", bit)
        for cell, instance, pins in instances:
            kind = self.types[cell]
            known = set()
            for name in kind["inputs"] + kind["outputs"]:
                known.add(name.split("[")[0] if kind["kind"] == "macro" else name)
            for pin in pins:
                if pin not in known:
                    raise InputError(f"instance {instance}: cell {cell} has no pin {pin}")
            connections_in = []
            for pin in kind["inputs"]:
                connections_in.append(self.pin_net(kind, pins, pin, instance, required=True))
            connections_out = []
            for pin in kind["outputs"]:
                connections_out.append(self.pin_net(kind, pins, pin, instance, required=False))
            cell_index = len(self.cells)
            self.cells.append({"type": cell, "name": instance, "in": connections_in, "out": connections_out})
            for position, index in enumerate(connections_in):
                self.readers.setdefault(index, []).append((cell_index, position))
            for position, index in enumerate(connections_out):
                if index is None:
                    continue
                if index in (CONST0, CONST1):
                    raise InputError(f"instance {instance}: output {kind['outputs'][position]} tied to a constant")
                if index in self.drivers:
                    raise InputError(f"net {self.nets[index]} is driven twice ({instance} and {self.drivers[index]})")
                self.drivers[index] = ("cell", cell_index, position)

    def pin_net(self, kind, pins, pin, instance, required):
        if kind["kind"] == "macro" and "[" in pin:
            base, bit = pin[:-1].split("[")
            nets = pins.get(base, [])
            width = len(nets)
            if not nets:
                return self.missing(pin, instance, required)
            name = nets[width - 1 - int(bit)]
        else:
            nets = pins.get(pin, [])
            if not nets:
                return self.missing(pin, instance, required)
            if len(nets) != 1:
                raise InputError(f"instance {instance}: pin {pin} has {len(nets)} nets")
            name = nets[0]
        return self.net(name)

    def missing(self, pin, instance, required):
        if required:
            raise InputError(f"instance {instance}: input {pin} is not connected")
        return None

    def check_drivers(self):
        for index in range(2, len(self.nets)):
            if index not in self.drivers and (index in self.readers or self.ports.get(self.nets[index]) == "output"):
                raise InputError(f"net {self.nets[index]} has no driver")
        for role in ("scan_enable",):
            if self.config[role] not in self.ports:
                raise InputError(f"port {self.config[role]} is missing")
        for name in (self.config["clocks"] + list(self.config.get("held", {})) + list(self.config.get("shift_held", {}))
                     + list(self.config.get("atspeed_held", {}))):
            if name not in self.ports or self.ports[name] != "input":
                raise InputError(f"input port {name} is missing")
        for name in self.config["scan_in"]:
            if self.ports.get(name) != "input":
                raise InputError(f"scan input {name} is missing")
        for name in self.config["scan_out"]:
            if self.ports.get(name) != "output":
                raise InputError(f"scan output {name} is missing")

    # Follow the clocks through buffers, inverters and clock gates
    def trace_clocks(self):
        self.clock_nets = {}
        self.clock_of = {}
        pending = []
        for name in self.config["clocks"]:
            index = self.net_index[name]
            self.clock_nets[index] = (name, [], 0)
            pending.append(index)
        while pending:
            index = pending.pop()
            root, gates, inversions = self.clock_nets[index]
            for cell_index, position in self.readers.get(index, []):
                cell = self.cells[cell_index]
                kind = self.types[cell["type"]]
                pin = kind["inputs"][position]
                if kind["kind"] == "comb" and len(kind["inputs"]) == 1 and len(kind["outputs"]) == 1:
                    table = kind["tables"][0]
                    out = cell["out"][0]
                    if table not in ((0, 1), (1, 0)):
                        raise InputError(f"clock net {self.nets[index]} drives {cell['name']}, which is not a buffer or inverter")
                    if out is not None:
                        self.clock_nets[out] = (root, gates, inversions + (table == (1, 0)))
                        pending.append(out)
                    self.clock_of[cell_index] = (root, gates, inversions)
                elif kind["kind"] == "icg" and pin == "CLK":
                    out = cell["out"][0]
                    if out is not None:
                        self.clock_nets[out] = (root, gates + [cell_index], inversions)
                        pending.append(out)
                    self.clock_of[cell_index] = (root, gates, inversions)
                elif (kind["kind"] in ("flop", "nonscan") and pin == "CLK") or (
                        kind["kind"] == "macro" and pin == kind["roles"]["clock"]):
                    if inversions % 2:
                        raise InputError(f"{cell['name']} is clocked on the falling edge")
                    self.clock_of[cell_index] = (root, gates, inversions)
                else:
                    raise InputError(f"clock net {self.nets[index]} reaches data pin {pin} of {cell['name']}")

    # Trace every chain from its scan input
    def trace_chains(self):
        self.chains = []
        self.polarity = {}
        chained = set()
        for number, (scan_in, scan_out) in enumerate(zip(self.config["scan_in"], self.config["scan_out"])):
            index = self.net_index[scan_in]
            target = self.net_index[scan_out]
            inversions = 0
            members = []
            buffers = []
            while True:
                found = self.next_link(index, target)
                if len(found) != 1:
                    raise InputError(f"chain {number} ({scan_in}) breaks at net {self.nets[index]}: {len(found)} scan paths leave it")
                step, cell_index, extra, path = found[0]
                inversions += extra
                buffers.extend(path)
                if step == "port":
                    break
                cell = self.cells[cell_index]
                if cell_index in chained:
                    raise InputError(f"chain {number} loops back to {cell['name']}")
                chained.add(cell_index)
                members.append(cell_index)
                self.polarity[cell_index] = inversions % 2
                inversions += 1
                index = cell["out"][0]
                if index is None:
                    raise InputError(f"chain {number} ends at the open output of {cell['name']}")
            self.chains.append({"members": members, "inversion": inversions % 2, "scan_in": scan_in, "scan_out": scan_out,
                                "buffers": buffers})
        self.scan_flops = chained
        self.nonscan = [index for index, cell in enumerate(self.cells)
                        if self.types[cell["type"]]["kind"] in ("flop", "nonscan") and index not in chained]

    def next_link(self, start, target):
        found = []
        pending = [(start, 0, [])]
        seen = set()
        while pending:
            index, inversions, path = pending.pop()
            if index in seen:
                continue
            seen.add(index)
            if index == target:
                found.append(("port", None, inversions, path))
                continue
            for cell_index, position in self.readers.get(index, []):
                cell = self.cells[cell_index]
                kind = self.types[cell["type"]]
                if kind["kind"] == "flop" and kind["inputs"][position] == "SI":
                    found.append(("flop", cell_index, inversions, path))
                elif kind["kind"] == "comb" and len(kind["inputs"]) == 1 and kind["tables"][0] in ((0, 1), (1, 0)):
                    if cell["out"][0] is not None:
                        pending.append((cell["out"][0], inversions + (kind["tables"][0] == (1, 0)), path + [cell_index]))
        return found

    # Write the engine's model file
    def write(self, name, transition=False):
        held = self.config.get("held", {})
        shift_held = self.config.get("shift_held", {})
        atspeed_held = self.config.get("atspeed_held", {}) if transition else {}
        with open(name, "w") as out:
            out.write(f"types {len(self.type_list)}\n")
            for cell in self.type_list:
                kind = self.types[cell]
                out.write(f"type {cell} {kind['kind']} {len(kind['inputs'])} {len(kind['outputs'])}\n")
                out.write("pins " + " ".join(kind["inputs"] + kind["outputs"]) + "\n")
                if kind["kind"] in ("comb", "tie"):
                    for program in kind["programs"]:
                        out.write("prog " + " ".join(program) + "\n")
                if kind["kind"] == "macro":
                    roles = kind["roles"]
                    inputs = kind["inputs"]

                    def positions(pin):
                        return [index for index, name in enumerate(inputs) if name == pin or name.startswith(pin + "[")]
                    address = positions(roles["address"])
                    data = positions(roles["write_data"])
                    out.write(f"macro {kind['words']} {positions(roles['clock'])[0]} {positions(roles['enable'])[0]} "
                              f"{positions(roles['write'])[0]} {len(address)} {' '.join(map(str, address))} "
                              f"{len(data)} {' '.join(map(str, data))}\n")
            out.write(f"nets {len(self.nets)}\n")
            inputs = [bit for bit in self.port_order if self.ports[bit] == "input"]
            outputs = [bit for bit in self.port_order if self.ports[bit] == "output"]
            out.write(f"inputs {len(inputs)}\n")
            for bit in inputs:
                if bit in self.config["clocks"]:
                    role = "clock"
                elif bit == self.config["scan_enable"]:
                    role = "scan_enable"
                elif bit in held:
                    role = f"held{int(held[bit])}"
                elif bit in atspeed_held:
                    role = f"atspeed{int(atspeed_held[bit])}"
                else:
                    role = "free"
                shift = shift_held.get(bit, "-")
                out.write(f"input {self.net_index[bit]} {role} {shift}\n")
            out.write(f"outputs {len(outputs)}\n")
            for bit in outputs:
                out.write(f"output {self.net_index[bit]}\n")
            out.write(f"cells {len(self.cells)}\n")
            for cell in self.cells:
                nets_in = " ".join(str(index) for index in cell["in"])
                nets_out = " ".join("-1" if index is None else str(index) for index in cell["out"])
                out.write(f"cell {self.types[cell['type']]['id']} {nets_in} {nets_out}\n")
            out.write(f"chains {len(self.chains)}\n")
            for chain in self.chains:
                out.write(f"chain {self.net_index[chain['scan_in']]} {self.net_index[chain['scan_out']]} {len(chain['members'])} {' '.join(map(str, chain['members']))}\n")
            out.write(f"clocks {len(self.clock_of)}\n")
            for cell_index in sorted(self.clock_of):
                root, gates, inversions = self.clock_of[cell_index]
                out.write(f"clock {cell_index} {self.net_index[root]} {len(gates)} {' '.join(map(str, gates))}\n")
            if transition:
                polarities = [self.polarity[index] for chain in self.chains for index in chain["members"]]
                out.write(f"polarity {len(polarities)} {' '.join(map(str, polarities))}\n")
            out.write("end\n")
