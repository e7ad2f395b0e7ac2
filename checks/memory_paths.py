#!/usr/bin/env python3
"""Memory-path rules of the SRAM macros in a gate-level netlist."""

# Read data: every load of every rd_out bit must be the D pin of a flip-flop.
# Any other cell on the net, a buffer or inverter from the layout flow
# included, is a gate between the macro and its capture flop. A bit that
# nothing reads is listed and allowed.
#
# Inputs: the kit has no 2:1 mux cell, so ABC builds the BIST mux of the
# wrappers as one AO22 with an inverted select, or as two levels such as an
# OA21 into a NAND2. A cone passes when it has at most two logic levels
# (buffers and inverters are not counted, since they only repair fanout and
# the polarity of the QN-only scan flops), at most three sources, and computes
# exactly select ? a : b over them up to inversion, with a and b flop outputs
# or constants and the select a flop output or an input port. Both sides of
# every wrapper mux come from flops in the RTL and test_mbist_mode comes in on
# a port, so a correct netlist always meets this. A mux with one side constant
# (key word bits 127:115 are written zero) passes.
#
# Clock: buffers and inverters only, back to one input port.

import argparse
import glob
import gzip
import itertools
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


# Liberty

def liberty_expression(text):
    """Parse a Liberty function into a callable of a pin-value dictionary, and its pin names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&|+^()]", text)
    position = 0
    names = set()

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else (lambda v, t=terms: int(any(f(v) for f in t)))

    def parse_and():
        factors = [parse_xor()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(parse_xor())
        return factors[0] if len(factors) == 1 else (lambda v, f=factors: int(all(g(v) for g in f)))

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            take()
            right = parse_unary()
            left = (lambda v, a=left, b=right: a(v) ^ b(v))
        return left

    def parse_unary():
        token = take()
        if token == "!":
            inner = parse_unary()
            result = lambda v, f=inner: 1 - f(v)
        elif token == "(":
            result = parse_or()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function: {text}")
        elif token in ("0", "1"):
            result = lambda v, c=int(token): c
        elif token is not None and re.match(r"[A-Za-z_]", token):
            names.add(token)
            result = lambda v, n=token: v[n]
        else:
            raise CheckError(f"cannot parse Liberty function: {text}")
        while peek() == "'":
            take()
            result = lambda v, f=result: 1 - f(v)
        return result

    function = parse_or()
    if position != len(tokens):
        raise CheckError(f"trailing tokens in Liberty function: {text}")
    return function, names


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = None

    def kind(self):
        if self.sequential:
            return self.sequential
        if len(self.outputs) == 1 and not self.inputs:
            return "tie"
        if len(self.outputs) == 1 and len(self.inputs) == 1:
            pin = self.inputs[0]
            function = next(iter(self.outputs.values()))[0]
            if function is None:
                return "logic"
            table = [function({pin: value}) for value in (0, 1)]
            if table == [0, 1]:
                return "buffer"
            if table == [1, 0]:
                return "inverter"
        return "logic"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            pin = None
            pin_depth = None
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped)
                if match and depth == 1:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                elif cell is not None and depth == 2:
                    match = re.match(r"pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped)
                    if match:
                        pin = {"name": match.group(1)}
                        pin_depth = depth
                    elif re.match(r"(ff|ff_bank)\s*\(", stripped):
                        cell.sequential = "flop"
                    elif re.match(r"(latch|latch_bank)\s*\(", stripped):
                        cell.sequential = cell.sequential or "latch"
                    elif re.match(r"statetable\s*\(", stripped):
                        cell.sequential = cell.sequential or "state"
                    elif re.match(r"clock_gating_integrated_cell\s*:", stripped):
                        cell.sequential = "clock_gate"
                elif pin is not None and depth == pin_depth + 1:
                    match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if match:
                        pin[match.group(1)] = match.group(2).strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    direction = pin.get("direction")
                    if direction == "input":
                        cell.inputs.append(pin["name"])
                    elif direction == "output":
                        if "function" in pin:
                            cell.outputs[pin["name"]] = liberty_expression(pin["function"])
                        else:
                            cell.outputs[pin["name"]] = (None, set())
                    pin = None
                if depth <= 1:
                    cell = None
    if not cells:
        raise CheckError("no Liberty cells read")
    return cells


# LEF macros

def read_lef_pins(path):
    pins = {}
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    if not macro:
        raise CheckError(f"no MACRO in {path}")
    for block in re.finditer(r"^\s*PIN\s+(\S+)(.*?)END\s+\1", text, re.M | re.S):
        name = block.group(1)
        body = block.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        if not direction:
            raise CheckError(f"pin {name} of {path} has no direction")
        pins[name] = direction.group(1).lower()
    return macro.group(1), pins


def bus_widths(bit_names):
    widths = {}
    for bit in bit_names:
        match = re.match(r"(.+)\[(\d+)\]$", bit)
        base, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        if index is None:
            widths.setdefault(base, None)
        else:
            widths[base] = max(widths.get(base) or 0, index + 1)
    return widths


# Structural Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"unexpected character in netlist: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "number":
            value = re.sub(r"\s+", "", value)
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", text)
    if not match:
        value = int(text)
        return ["1'b" + bit for bit in format(value, "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    bits = []
    if base == "d":
        bits = list(format(int(digits), "b"))
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x"] * per_digit)
            else:
                bits.extend(list(format(int(digit, 16), f"0{per_digit}b")))
    bits = (["0"] * width + bits)[-width:]
    return ["1'b" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def parse_range(tokens, index):
    if tokens[index][1] != "[":
        return None, index
    msb = int(tokens[index + 1][1])
    if tokens[index + 2][1] != ":":
        raise CheckError("expected a range")
    lsb = int(tokens[index + 3][1])
    return (msb, lsb), index + 5


def parse_verilog(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    modules = {}
    index = 0
    count = len(tokens)

    def skip_to(symbol, start):
        while start < count and tokens[start][1] != symbol:
            start += 1
        return start

    def parse_expression(start, module):
        """Parse one connection expression into a list of bit references, most significant first."""
        kind, value = tokens[start]
        if value == "{":
            bits = []
            position = start + 1
            if tokens[position][0] == "number" and tokens[position + 1][1] == "{":
                repeat = int(tokens[position][1])
                inner, position = parse_expression(position + 1, module)
                if tokens[position][1] != "}":
                    raise CheckError("bad replication")
                return inner * repeat, position + 1
            while tokens[position][1] != "}":
                part, position = parse_expression(position, module)
                bits.extend(part)
                if tokens[position][1] == ",":
                    position += 1
            return bits, position + 1
        if kind == "number":
            return constant_bits(value), start + 1
        if kind in ("name", "escaped"):
            name = value
            position = start + 1
            if position < count and tokens[position][1] == "[":
                first = int(tokens[position + 1][1])
                if tokens[position + 2][1] == ":":
                    second = int(tokens[position + 3][1])
                    step = -1 if first >= second else 1
                    return [f"{name}[{i}]" for i in range(first, second + step, step)], position + 5
                return [f"{name}[{first}]"], position + 3
            declared = module.ranges.get(name)
            if declared:
                msb, lsb = declared
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], position
            return [name], position
        raise CheckError(f"unexpected token {value!r} in {path}")

    while index < count:
        kind, value = tokens[index]
        if value != "module":
            index += 1
            continue
        module = Module(tokens[index + 1][1])
        modules[module.name] = module
        index += 2
        if tokens[index][1] == "#":
            depth = 0
            while True:
                if tokens[index][1] == "(":
                    depth += 1
                elif tokens[index][1] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                index += 1
        # Port list, plain or with directions
        if tokens[index][1] == "(":
            index += 1
            direction = None
            port_range = None
            while tokens[index][1] != ")":
                value = tokens[index][1]
                if value in ("input", "output", "inout"):
                    direction = value
                    port_range = None
                    index += 1
                    if tokens[index][1] in ("wire", "logic", "reg"):
                        index += 1
                    port_range, index = parse_range(tokens, index)
                    continue
                if value == ",":
                    index += 1
                    continue
                module.ports.append(value)
                if direction:
                    module.directions[value] = direction
                    if port_range:
                        module.ranges[value] = port_range
                index += 1
            index += 1
        index = skip_to(";", index) + 1

        # Body
        while tokens[index][1] != "endmodule":
            value = tokens[index][1]
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                index += 1
                if tokens[index][1] in ("wire", "reg", "logic"):
                    index += 1
                declared, index = parse_range(tokens, index)
                while tokens[index][1] != ";":
                    name = tokens[index][1]
                    if name != ",":
                        if value in ("input", "output", "inout"):
                            module.directions[name] = value
                        if declared:
                            module.ranges[name] = declared
                    index += 1
                index += 1
            elif value == "assign":
                left, index = parse_expression(index + 1, module)
                if tokens[index][1] != "=":
                    raise CheckError(f"bad assign in {path}")
                right, index = parse_expression(index + 1, module)
                if len(left) != len(right):
                    raise CheckError(f"assign width mismatch in {path}")
                module.assigns.extend(zip(left, right))
                index = skip_to(";", index) + 1
            elif tokens[index][0] in ("name", "escaped"):
                master = value
                index += 1
                if tokens[index][1] == "#":
                    depth = 0
                    index += 1
                    while True:
                        if tokens[index][1] == "(":
                            depth += 1
                        elif tokens[index][1] == ")":
                            depth -= 1
                            if depth == 0:
                                index += 1
                                break
                        index += 1
                instance = tokens[index][1]
                index += 1
                if tokens[index][1] != "(":
                    raise CheckError(f"cannot parse instance {instance} of {master} in {path}")
                index += 1
                connections = {}
                ordered = []
                while tokens[index][1] != ")":
                    if tokens[index][1] == ",":
                        index += 1
                        continue
                    if tokens[index][1] == ".":
                        pin = tokens[index + 1][1]
                        index += 2
                        if tokens[index][1] != "(":
                            raise CheckError(f"bad pin {pin} on {instance} in {path}")
                        if tokens[index + 1][1] == ")":
                            connections[pin] = []
                            index += 2
                        else:
                            bits, index = parse_expression(index + 1, module)
                            connections[pin] = bits
                            if tokens[index][1] != ")":
                                raise CheckError(f"bad connection of {pin} on {instance} in {path}")
                            index += 1
                    else:
                        bits, index = parse_expression(index, module)
                        ordered.append(bits)
                if ordered:
                    raise CheckError(f"ordered port connections on {instance} in {path} are not supported")
                module.instances.append((master, instance, connections))
                index = skip_to(";", index) + 1
            else:
                raise CheckError(f"unexpected {value!r} in module {module.name} of {path}")
        index += 1
    return modules


def module_port_bits(module):
    bits = []
    for port in module.ports:
        declared = module.ranges.get(port)
        if declared:
            msb, lsb = declared
            step = -1 if msb >= lsb else 1
            bits.extend((port, f"{port}[{i}]") for i in range(msb, lsb + step, step))
        else:
            bits.append((port, port))
    return bits


# Flat connectivity

class Design:
    def __init__(self):
        self.parent = {}
        self.instances = []  # (path, master, {pin bit: net})
        self.ports = {}      # net -> direction

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants always win, so a tied net keeps its value as its name
        if second.startswith("1'b"):
            first, second = second, first
        self.parent[second] = first


def elaborate(modules, top_name, pin_widths):
    if top_name not in modules:
        raise CheckError(f"module {top_name} not found in the netlist")
    design = Design()

    def expand(master, pin, bits):
        width = pin_widths(master, pin)
        if width is None:
            if len(bits) > 1:
                raise CheckError(f"{len(bits)} bits on scalar pin {master}.{pin}")
            return [(pin, bits[0])] if bits else []
        if len(bits) != width:
            raise CheckError(f"{len(bits)} bits on {width}-bit pin {master}.{pin}")
        return [(f"{pin}[{width - 1 - i}]", bit) for i, bit in enumerate(bits)]

    def walk(module, prefix):
        local = (lambda net: net if net.startswith("1'b") else prefix + net)
        for left, right in module.assigns:
            design.union(local(left), local(right))
        for master, instance, connections in module.instances:
            path = prefix + instance.lstrip("\\")
            if master in modules:
                child = modules[master]
                child_prefix = path + "/"
                for pin, bits in connections.items():
                    declared = child.ranges.get(pin)
                    width = abs(declared[0] - declared[1]) + 1 if declared else None
                    if width is not None and len(bits) != width:
                        raise CheckError(f"width mismatch on {path}.{pin}")
                    if declared:
                        msb, lsb = declared
                        step = -1 if msb >= lsb else 1
                        names = [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
                    else:
                        names = [pin]
                    for name, bit in zip(names, bits):
                        design.union(child_prefix + name, local(bit))
                walk(child, child_prefix)
            else:
                pins = {}
                for pin, bits in connections.items():
                    for pin_bit, net in expand(master, pin, bits):
                        pins[pin_bit] = local(net)
                design.instances.append((path, master, pins))

    top = modules[top_name]
    for port, bit in module_port_bits(top):
        direction = top.directions.get(port)
        if direction is None:
            raise CheckError(f"port {port} of {top_name} has no direction")
        design.ports[bit] = direction
    walk(top, "")
    for index, (path, master, pins) in enumerate(design.instances):
        design.instances[index] = (path, master, {pin: design.find(net) for pin, net in pins.items()})
    design.ports = {design.find(net): direction for net, direction in design.ports.items()}
    return design


# Checks

def pin_order(pin):
    match = re.match(r"(.+)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="netlists that give port directions of black boxes")
    parser.add_argument("--expect", nargs="+", required=True, help="MASTER=COUNT for every SRAM macro master")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    liberty_paths = []
    for pattern in arguments.liberty:
        found = sorted(glob.glob(pattern))
        if not found:
            raise CheckError(f"no Liberty file matches {pattern}")
        liberty_paths.extend(found)
    cells = read_liberty(liberty_paths)

    macros = {}
    for path in arguments.macro_lef:
        name, pins = read_lef_pins(path)
        macros[name] = pins
    expected = {}
    for item in arguments.expect:
        master, number = item.split("=")
        if master not in macros:
            raise CheckError(f"no LEF given for {master}")
        expected[master] = int(number)

    blocks = {}
    for path in arguments.block:
        for name, module in parse_verilog(path).items():
            blocks[name] = module

    modules = parse_verilog(arguments.netlist)

    def pin_widths(master, pin):
        if master in macros:
            return bus_widths(macros[master]).get(pin)
        if master in blocks:
            declared = blocks[master].ranges.get(pin)
            return abs(declared[0] - declared[1]) + 1 if declared else None
        return None

    design = elaborate(modules, arguments.top, pin_widths)

    # Drivers and loads of every net
    drivers = defaultdict(list)
    loads = defaultdict(list)
    unknown_masters = set()
    for path, master, pins in design.instances:
        for pin, net in pins.items():
            if master in cells:
                cell = cells[master]
                direction = "output" if pin in cell.outputs else "input" if pin in cell.inputs else None
            elif master in macros:
                direction = macros[master].get(pin)
            elif master in blocks:
                base = pin.split("[")[0]
                direction = blocks[master].directions.get(base)
            else:
                direction = None
                unknown_masters.add(master)
            if direction is None:
                drivers[net].append((path, master, pin, "unknown"))
                loads[net].append((path, master, pin))
            elif direction == "output":
                drivers[net].append((path, master, pin, "output"))
            else:
                loads[net].append((path, master, pin))
    for net, direction in design.ports.items():
        if direction == "input":
            drivers[net].append(("port", "port", net, "output"))
        else:
            loads[net].append(("port", "port", net))

    violations = []
    lines = []

    # Macro inventory
    found = defaultdict(list)
    for path, master, pins in design.instances:
        if master in macros:
            found[master].append((path, pins))
    for master, number in expected.items():
        if len(found[master]) != number:
            violations.append(f"{master}: {len(found[master])} instances, expected {number}")
    for master in found:
        if master not in expected:
            violations.append(f"{master}: {len(found[master])} instances, none expected")

    instance_of = {}
    for path, master, pins in design.instances:
        instance_of[path] = (master, pins)

    def describe_source(net):
        entries = drivers.get(net, [])
        if net.startswith("1'b"):
            return ("constant", net)
        if not entries:
            return ("undriven", net)
        if len(entries) > 1:
            return ("multiple", net)
        path, master, pin, direction = entries[0]
        if master == "port":
            return ("port", net)
        if direction == "unknown":
            return ("unknown", f"{path}/{pin} ({master})")
        if master in macros:
            return ("macro", f"{path}/{pin}")
        if master in blocks:
            return ("block", f"{path}/{pin}")
        cell = cells[master]
        kind = cell.kind()
        if kind in ("flop", "latch", "state", "clock_gate"):
            return (kind, f"{path}/{pin}")
        function = cell.outputs[pin][0]
        if function is None:
            return ("opaque", f"{path}/{pin} ({master})")
        if kind == "tie":
            return ("constant", f"1'b{function({})}")
        return None

    def cone(net, limit=64):
        """Walk back from a net to its sources, with the cells passed and the logic depth."""
        sources = {}
        visited = {}
        gates = []

        def visit(net):
            if net in visited:
                return visited[net]
            if len(gates) > limit:
                raise CheckError("cone too large")
            source = describe_source(net)
            if source is not None:
                sources[net] = source
                visited[net] = 0
                return 0
            path, master, pin, _ = drivers[net][0]
            cell = cells[master]
            gates.append((path, master))
            depth = 0
            for input_pin in cell.inputs:
                input_net = instance_of[path][1].get(input_pin)
                if input_net is None:
                    sources[f"{path}/{input_pin}"] = ("unconnected", f"{path}/{input_pin}")
                    continue
                depth = max(depth, visit(input_net))
            step = 0 if cell.kind() in ("buffer", "inverter") else 1
            visited[net] = depth + step
            return depth + step

        depth = visit(net)
        return sources, gates, depth

    def evaluate(net, values, memo):
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        if net.startswith("1'b"):
            return int(net[3]) if net[3] in "01" else 0
        source = describe_source(net)
        if source is not None and source[0] == "constant":
            return int(source[1][3])
        path, master, pin, _ = drivers[net][0]
        cell = cells[master]
        function = cell.outputs[pin][0]
        pin_values = {name: evaluate(instance_of[path][1][name], values, memo) for name in cell.inputs}
        memo[net] = function(pin_values)
        return memo[net]

    def is_mux(net, variables, kinds):
        """True when the cone computes select ? a : b with the source kinds that the rule allows."""
        table = {}
        for assignment in itertools.product((0, 1), repeat=len(variables)):
            table[assignment] = evaluate(net, dict(zip(variables, assignment)), {})

        def support(fixed):
            free = [i for i in range(len(variables)) if i not in fixed]
            used = set()
            for i in free:
                for assignment in table:
                    if any(assignment[j] != fixed[j] for j in fixed):
                        continue
                    flipped = list(assignment)
                    flipped[i] ^= 1
                    if table[assignment] != table[tuple(flipped)]:
                        used.add(i)
            return used

        full = support({})
        if not full:
            return True, "constant"
        if len(full) == 1:
            (only,) = full
            if kinds[only] == "flop":
                return True, "wire"
            return False, f"driven by {kinds[only]} {variables[only]} without a flop"
        for select in full:
            if kinds[select] not in ("flop", "port"):
                continue
            low = support({select: 0})
            high = support({select: 1})
            if len(low) > 1 or len(high) > 1:
                continue
            if all(kinds[i] == "flop" for i in low | high):
                return True, f"mux, select {variables[select]}"
        return False, "not a 2:1 mux of flops"

    summary = defaultdict(lambda: defaultdict(int))
    for master in sorted(found):
        pins = macros[master]
        for path, connections in sorted(found[master]):
            for pin in sorted(pins, key=pin_order):
                base = pin.split("[")[0]
                net = connections.get(pin)
                if net is None:
                    violations.append(f"{path}/{pin}: pin not connected")
                    lines.append(f"{path} {pin} NOT CONNECTED")
                    continue
                if pins[pin] == "output":
                    bad = []
                    flops = []
                    for load_path, load_master, load_pin in loads.get(net, []):
                        if load_path == path:
                            continue
                        load_cell = cells.get(load_master)
                        if load_cell is not None and load_cell.kind() == "flop" and load_pin == "D":
                            flops.append(f"{load_path}/{load_pin}")
                        else:
                            bad.append(f"{load_path}/{load_pin} ({load_master})")
                    if len(drivers.get(net, [])) != 1:
                        bad.append(f"{len(drivers.get(net, []))} drivers")
                    status = "VIOLATION" if bad else ("unloaded" if not flops else "ok")
                    summary[base][status] += 1
                    lines.append(f"{path} {pin} {status} flops={' '.join(flops) or '-'}" + (f" gates={' '.join(bad)}" if bad else ""))
                    if bad:
                        violations.append(f"{path}/{pin}: read data reaches {', '.join(bad)}")
                    continue

                # Input pin
                try:
                    sources, gates, depth = cone(net)
                except CheckError as error:
                    violations.append(f"{path}/{pin}: {error}")
                    lines.append(f"{path} {pin} VIOLATION {error}")
                    summary[base]["VIOLATION"] += 1
                    continue
                variables = sorted(name for name, source in sources.items() if source[0] != "constant")
                kinds = [sources[name][0] for name in variables]
                problems = []
                bad_kinds = [f"{sources[name][0]} {sources[name][1]}" for name in variables
                             if sources[name][0] not in ("flop", "port")]
                if bad_kinds:
                    problems.append("sources " + ", ".join(bad_kinds))
                if pin == "clk":
                    logic = [g for g in gates if cells[g[1]].kind() not in ("buffer", "inverter")]
                    if logic or kinds != ["port"]:
                        problems.append("clock is not buffered straight from a port")
                    shape = "clock"
                else:
                    if depth > 2:
                        problems.append(f"{depth} logic levels")
                    if len(variables) > 3:
                        problems.append(f"{len(variables)} sources")
                    if not problems:
                        good, shape = is_mux(net, variables, kinds)
                        if not good:
                            problems.append(shape)
                    else:
                        shape = "-"
                status = "VIOLATION" if problems else "ok"
                summary[base][status] += 1
                cone_text = " ".join(f"{g[0]}({g[1]})" for g in gates) or "-"
                source_text = " ".join(f"{sources[name][0]}:{sources[name][1]}" for name in sorted(sources))
                lines.append(f"{path} {pin} {status} levels={depth} shape={shape} sources={source_text} cells={cone_text}"
                             + (f" problems={'; '.join(problems)}" if problems else ""))
                if problems:
                    violations.append(f"{path}/{pin}: {'; '.join(problems)}")

    if unknown_masters:
        violations.append("masters without a Liberty, LEF or netlist view: " + " ".join(sorted(unknown_masters)))

    with open(arguments.report, "w") as handle:
        for line in lines:
            handle.write(line + "\n")
        handle.write("\nviolations\n")
        for violation in violations:
            handle.write(violation + "\n")

    inventory = ", ".join(f"{len(found[m])} {m}" for m in sorted(set(expected) | set(found)))
    pin_figures = "; ".join(f"{base} " + " ".join(f"{count} {status}" for status, count in sorted(statuses.items()))
                            for base, statuses in sorted(summary.items()))
    for violation in violations[:20]:
        print(violation)
    if len(violations) > 20:
        print(f"... {len(violations) - 20} more in {arguments.report}")
    verdict = "PASS" if not violations else "FAIL"
    print(f"memory paths {arguments.top}: {verdict}, {inventory}; {pin_figures}; {len(violations)} violations")
    return 0 if not violations else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"memory paths: FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
