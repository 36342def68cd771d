# Netlist and cell library reader

import re
import sys


class InputError(Exception):
    pass


# Liberty expressions
def parse_expression(text, pins):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise InputError(f"unread Liberty function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        out = parse_and()
        while peek() in ("+", "|"):
            take()
            out = out + parse_and() + ["|"]
        return out

    def parse_and():
        out = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            out = out + parse_xor() + ["&"]
        return out

    def parse_xor():
        out = parse_unary()
        while peek() == "^":
            take()
            out = out + parse_unary() + ["^"]
        return out

    def parse_unary():
        if peek() == "!":
            take()
            return parse_unary() + ["!"]
        token = take()
        if token == "(":
            out = parse_or()
            if take() != ")":
                raise InputError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            out = [token]
        elif token in pins:
            out = [f"i{pins.index(token)}"]
        else:
            raise InputError(f"Liberty function {text!r} names unknown pin {token}")
        while peek() == "'":
            take()
            out = out + ["!"]
        return out

    program = parse_or()
    if position != len(tokens):
        raise InputError(f"unread Liberty function {text!r}")
    return program


def evaluate(program, values):
    stack = []
    for token in program:
        if token[0] == "i":
            stack.append(values[int(token[1:])])
        elif token == "0":
            stack.append(0)
        elif token == "1":
            stack.append(1)
        elif token == "!":
            stack.append(1 - stack.pop())
        else:
            right = stack.pop()
            left = stack.pop()
            stack.append({"&": left & right, "|": left | right, "^": left ^ right}[token])
    return stack[0]


def truth_table(program, width):
    return tuple(evaluate(program, [(row >> bit) & 1 for bit in range(width)]) for row in range(1 << width))


# Liberty cells: pins, directions, functions, flop and clock-gate groups
def read_liberty(files, wanted):
    cells = {}
    for name in files:
        with open(name) as channel:
            lines = channel.readlines()
        index = 0
        while index < len(lines):
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", lines[index])
            if not match or match.group(1) not in wanted or match.group(1) in cells:
                index += 1
                continue
            cell = {"pins": {}, "ff": None, "icg": False, "latch_table": None}
            depth = 0
            pin = None
            pin_depth = 0
            group = None
            while index < len(lines):
                line = lines[index]
                stripped = line.strip()
                pin_match = re.match(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", stripped)
                if pin_match and pin is None:
                    pin = pin_match.group(1)
                    pin_depth = depth
                    cell["pins"].setdefault(pin, {})
                ff_match = re.match(r"ff\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*,", stripped)
                if ff_match:
                    cell["ff"] = {"state": ff_match.group(1)}
                    group = "ff"
                if stripped.startswith("clock_gating_integrated_cell"):
                    cell["icg"] = True
                attribute = re.match(r"(direction|function|next_state|clocked_on|state_function|internal_node)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if attribute:
                    key, value = attribute.groups()
                    if key in ("next_state", "clocked_on") and group == "ff":
                        cell["ff"][key] = value.strip()
                    elif pin is not None:
                        cell["pins"][pin][key] = value.strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if group == "ff" and "}" in line and "next_state" in cell["ff"] and depth <= 2:
                    group = None
                index += 1
                if depth <= 0:
                    break
            cells[match.group(1)] = cell
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise InputError(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


# Structural Verilog
def tokenize(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]|\S")
    return pattern.findall(text)


def read_netlist(name, top):
    with open(name) as channel:
        tokens = tokenize(channel.read())
    position = 0
    modules = 0
    ports = {}
    order = []
    instances = []
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        modules += 1
        if tokens[position + 1] != top:
            raise InputError(f"netlist module {tokens[position + 1]} is not the top {top}")
        end = tokens.index(";", position)
        position = end + 1
        while tokens[position] != "endmodule":
            statement_end = tokens.index(";", position)
            statement = tokens[position:statement_end]
            position = statement_end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout"):
                if keyword == "inout":
                    raise InputError(f"inout port {statement[-1]} is not supported")
                high = low = None
                names = statement[1:]
                if names and names[0] == "[":
                    high, low = int(names[1]), int(names[3])
                    names = names[5:]
                for port in [item for item in names if item != ","]:
                    port = port.lstrip("\\")
                    if high is None:
                        bits = [port]
                    else:
                        step = -1 if high >= low else 1
                        bits = [f"{port}[{bit}]" for bit in range(high, low + step, step)]
                    for bit in bits:
                        ports[bit] = keyword
                        order.append(bit)
            elif keyword in ("wire", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                raise InputError(f"assign statements are not supported ({' '.join(statement[:6])})")
            else:
                cell = keyword
                instance = statement[1].lstrip("\\")
                if statement[2] != "(":
                    raise InputError(f"unread instance {' '.join(statement[:4])}")
                pins = {}
                index = 3
                while index < len(statement) - 1:
                    if statement[index] == ",":
                        index += 1
                        continue
                    if statement[index] != ".":
                        raise InputError(f"instance {instance}: positional connections are not supported")
                    pin = statement[index + 1]
                    if statement[index + 2] != "(":
                        raise InputError(f"instance {instance}: unread pin {pin}")
                    depth = 1
                    close = index + 3
                    while depth:
                        if statement[close] == "(":
                            depth += 1
                        elif statement[close] == ")":
                            depth -= 1
                        close += 1
                    pins[pin] = net_list(statement[index + 3:close - 1], instance, pin)
                    index = close
                instances.append((cell, instance, pins))
        position += 1
    if modules != 1:
        raise InputError(f"netlist holds {modules} modules, one flat module is expected")
    return order, ports, instances


def net_list(tokens, instance, pin):
    if not tokens:
        return []
    if tokens[0] == "{":
        parts = []
        current = []
        for token in tokens[1:-1]:
            if token == ",":
                parts.append(current)
                current = []
            else:
                current.append(token)
        parts.append(current)
        nets = []
        for part in parts:
            nets.extend(net_list(part, instance, pin))
        return nets
    if len(tokens) == 1:
        token = tokens[0]
        constant = re.fullmatch(r"1'[bB]([01])", token)
        if constant:
            return [f"1'b{constant.group(1)}"]
        return [token.lstrip("\\")]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{tokens[0].lstrip(chr(92))}[{tokens[2]}]"]
    raise InputError(f"instance {instance}: unread connection of {pin}: {' '.join(tokens)}")
