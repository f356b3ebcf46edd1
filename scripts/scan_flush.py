#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist through every chain (Icarus)."""

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time


class CheckError(Exception):
    pass


# Liberty boolean functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function: {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token and re.match(r"[A-Za-z_]\w*$", token):
            return ("var", token)
        raise CheckError(f"unparsed Liberty function: {text}")

    node = parse_or()
    if position != len(tokens):
        raise CheckError(f"unparsed Liberty function: {text}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def to_verilog(node):
    kind = node[0]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "var":
        return node[1]
    if kind == "not":
        return f"~{to_verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1])} {operator} {to_verilog(node[2])})"


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


# Liberty cells

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[{}();:,]|\\\n|[^\s{}();:,"]+')


def parse_groups(text):
    """Nested groups of one cell as (name, args, attributes, children)."""
    stack = [("root", [], {}, [])]
    words = []
    for token in LIBERTY_TOKEN.findall(text):
        if token == "\\\n":
            continue
        if token == "{":
            name = words[0] if words else ""
            args = [word.strip('"') for word in words[1:] if word not in ("(", ")", ",")]
            group = (name, args, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            words = []
        elif token == "}":
            if len(stack) == 1:
                raise CheckError("unbalanced braces in Liberty")
            stack.pop()
            words = []
            if len(stack) == 1:
                break
        elif token == ";":
            if len(words) >= 3 and words[1] == ":":
                stack[-1][2][words[0]] = " ".join(words[2:]).strip('"')
            words = []
        else:
            words.append(token)
    return stack[0][3]


def load_liberty(directory, wanted):
    """Pins, functions and state groups of the wanted cells, from the TT views."""
    cells = {}
    paths = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*_TT_nldm_*.lib*")))
    paths = [path for path in paths if "SRAM" not in path and "FAKE" not in path]
    if not paths:
        raise CheckError(f"no Liberty files in {directory}")
    suffixes = {"L": "_LVT_", "R": "_RVT_", "SL": "_SLVT_"}
    needed = {suffixes.get(name.rsplit("_", 1)[-1]) for name in wanted}
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
    for path in paths:
        if not any(tag and tag in os.path.basename(path) for tag in needed):
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in cell_start.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            groups = parse_groups(text[start:end])
            if not groups or groups[0][0] != "cell":
                raise CheckError(f"{path}: cell {name} not parsed")
            cells[name] = describe_cell(name, groups[0])
    return cells


def describe_cell(name, group):
    _, _, attributes, children = group
    cell = {"name": name, "pins": {}, "functions": {}, "ff": None, "gate": None, "other": []}
    for child_name, args, child_attributes, _ in children:
        if child_name == "pin":
            direction = child_attributes.get("direction", "")
            if direction in ("input", "output"):
                cell["pins"][args[0]] = direction
            if direction == "output":
                if "function" in child_attributes:
                    cell["functions"][args[0]] = parse_function(child_attributes["function"])
                elif "state_function" in child_attributes:
                    cell["functions"][args[0]] = parse_function(child_attributes["state_function"])
        elif child_name == "ff":
            cell["ff"] = {
                "state": args[0],
                "inverse": args[1] if len(args) > 1 else None,
                "clock": parse_function(child_attributes["clocked_on"]),
                "next": parse_function(child_attributes["next_state"]),
                "async": [key for key in ("clear", "preset") if key in child_attributes],
            }
        elif child_name in ("latch", "statetable", "ff_bank", "latch_bank"):
            cell["other"].append(child_name)
    cell["gate"] = attributes.get("clock_gating_integrated_cell")
    return cell


def cell_kind(cell):
    """One of buffer, inverter, comb, scan_flop, flop, clock_gate or unsupported."""
    if cell["gate"]:
        return "clock_gate"
    if cell["ff"]:
        if cell["other"] or cell["ff"]["async"]:
            return "unsupported"
        return "scan_flop" if {"SE", "SI", "D"} <= set(cell["pins"]) else "flop"
    if cell["other"]:
        return "unsupported"
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = list(cell["functions"])
    if len(inputs) == 1 and len(outputs) == 1:
        function = cell["functions"][outputs[0]]
        values = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
        if values == [0, 1]:
            return "buffer"
        if values == [1, 0]:
            return "inverter"
    return "comb"


def scan_flop_inversion(cell):
    """True when the output of a scan flop is the inverse of SI in shift."""
    ff = cell["ff"]
    if len(cell["functions"]) != 1:
        raise CheckError(f"{cell['name']}: scan flop without exactly one output")
    output = next(iter(cell["functions"]))
    seen = {}
    for scan_in in (0, 1):
        for data in (0, 1):
            values = {"SE": 1, "SI": scan_in, "D": data}
            state = evaluate(ff["next"], values)
            values[ff["state"]] = state
            if ff["inverse"]:
                values[ff["inverse"]] = 1 - state
            seen.setdefault(scan_in, set()).add(evaluate(cell["functions"][output], values))
    if any(len(result) != 1 for result in seen.values()) or seen[0] == seen[1]:
        raise CheckError(f"{cell['name']}: shift does not pass SI to {output}")
    return seen[0] == {1}


# Netlist

VERILOG_TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
  | (?P<bad>.)
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped" and re.match(r"\\[A-Za-z_][A-Za-z0-9_$]*$", value):
            value = value[1:]
        tokens.append(value)
    return tokens


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", token)
    if not match:
        return ["const" + bit for bit in format(int(token), "032b")]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if per_digit == 0:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            bits += digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
    bits = bits.rjust(width, "0")[-width:]
    return ["const" + ("x" if bit in "xz?" else bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.wires = set()

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def parse_netlist(path):
    with open(path) as handle:
        tokens = tokenize(handle.read(), path)
    try:
        return parse_tokens(tokens, path)
    except IndexError:
        raise CheckError(f"{path}: netlist ends inside a module")


def parse_tokens(tokens, path):
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise CheckError(f"{path}: expected {value!r}, found {tokens[position]!r}")
        position += 1

    def parse_range():
        nonlocal position
        expect("[")
        msb = int(tokens[position])
        expect_at = position + 1
        if tokens[expect_at] == ":":
            lsb = int(tokens[expect_at + 1])
            position = expect_at + 2
        else:
            lsb = msb
            position = expect_at
        expect("]")
        return msb, lsb

    def parse_expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += parse_expression(module)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if token == ")":
            return []
        position += 1
        if re.match(r"\d", token):
            return constant_bits(token)
        if tokens[position] == "[":
            msb, lsb = parse_range()
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(token)

    while position < len(tokens):
        if tokens[position] != "module":
            raise CheckError(f"{path}: expected a module, found {tokens[position]!r}")
        module = Module(tokens[position + 1])
        position += 2
        expect("(")
        while tokens[position] != ")":
            if tokens[position] != ",":
                module.ports.append(tokens[position])
            position += 1
        position += 1
        expect(";")

        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                declared = None
                if tokens[position] == "[":
                    declared = parse_range()
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position]
                        if declared:
                            module.ranges[name] = declared
                        if keyword == "wire":
                            module.wires.add(name)
                        else:
                            module.directions[name] = keyword
                    position += 1
                position += 1
            elif keyword == "assign":
                position += 1
                left = parse_expression(module)
                expect("=")
                right = parse_expression(module)
                expect(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of unequal widths in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                cell = keyword
                name = tokens[position + 1]
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    pins[pin] = parse_expression(module)
                    expect(")")
                position += 1
                expect(";")
                module.instances.append((cell, name, pins))
        position += 1

        # Verilog keeps nets and instances in one name space, so a shared name fails to compile.
        nets = set(module.directions) | set(module.ranges) | module.wires
        shared = sorted(nets & {name for _, name, _ in module.instances})
        if shared:
            raise CheckError(f"{path}: {len(shared)} names in {module.name} are both a net and an instance, "
                             f"for example {', '.join(shared[:3])}")
        if module.name in modules:
            raise CheckError(f"{path}: module {module.name} defined twice")
        modules[module.name] = module
    return modules


def parse_model_ports(path):
    """Port directions and widths of the ANSI-style macro models."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    models = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S):
        ports = {}
        for declaration in re.finditer(r"(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", match.group(2)):
            direction, msb, lsb, name = declaration.groups()
            ports[name] = (direction, (int(msb), int(lsb)) if msb else None)
        models[match.group(1)] = ports
    return models


# Flattening

class Design:
    def __init__(self):
        self.parent = {}
        self.leaves = []
        self.labels = []

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second.startswith("const"):
                first, second = second, first
            self.parent[second] = first


def scoped(scope, bit):
    return bit if bit.startswith("const") else scope + bit


def flatten(design, modules, module, scope, known_cells, macro_models):
    for left, right in module.assigns:
        design.union(scoped(scope, left), scoped(scope, right))
    for cell, name, pins in module.instances:
        path = scope + name
        if cell in modules:
            child = modules[cell]
            for pin, actual in pins.items():
                formal = child.bits(pin)
                if pin not in child.directions:
                    raise CheckError(f"{path}: {cell} has no port {pin}")
                if len(formal) != len(actual):
                    raise CheckError(f"{path}: port {pin} has {len(actual)} bits, {cell} declares {len(formal)}")
                for formal_bit, actual_bit in zip(formal, actual):
                    design.union(scoped(path + "/", formal_bit), scoped(scope, actual_bit))
                    design.labels.append((scoped(scope, actual_bit), f"{path}.{formal_bit}"))
            flatten(design, modules, child, path + "/", known_cells, macro_models)
        elif cell in known_cells or cell in macro_models:
            connections = {}
            for pin, actual in pins.items():
                if len(actual) == 1:
                    connections[pin] = scoped(scope, actual[0])
                elif cell in macro_models:
                    connections[pin] = [scoped(scope, bit) for bit in actual]
                elif actual:
                    raise CheckError(f"{path}: pin {pin} of {cell} has {len(actual)} bits")
            design.leaves.append((path, cell, connections))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", cell) and not pins:
            continue
        else:
            raise CheckError(f"{path}: no model for cell {cell}")


# Chains

def trace_chains(design, top, cells, macro_models, scan_en, scan_in, scan_out):
    errors = []
    find = design.find

    # drivers of every net
    drivers = {}
    for port in top.ports:
        if top.directions.get(port) == "input":
            for bit in top.bits(port):
                drivers.setdefault(find(bit), []).append(("port", bit))
    flops = {}
    gates = {}
    buffers = {}
    for path, cell_name, connections in design.leaves:
        cell = cells.get(cell_name)
        if cell is None:
            outputs = [pin for pin, (direction, _) in macro_models[cell_name].items() if direction == "output"]
        else:
            outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        for pin in outputs:
            nets = connections.get(pin, [])
            for net in nets if isinstance(nets, list) else [nets]:
                drivers.setdefault(find(net), []).append(("cell", path, cell_name, pin))
        if cell is None:
            continue
        kind = cell["kind"]
        if kind == "scan_flop":
            flops[path] = (cell_name, connections)
        elif kind == "clock_gate":
            gates[path] = (cell_name, connections)
        elif kind in ("buffer", "inverter"):
            pin = next(pin for pin, direction in cell["pins"].items() if direction == "input")
            buffers[path] = (connections.get(pin), kind == "inverter")
        elif kind in ("flop", "unsupported"):
            errors.append(f"{path} is a {cell_name}, which is not a scan flop")
    for net, sources in drivers.items():
        if len(sources) > 1 and not net.startswith("const"):
            names = " and ".join(source[1] for source in sources[:3])
            errors.append(f"net {net} has {len(sources)} drivers: {names}")

    # Port bits of the lower levels, so that a chain can be followed across them
    labels = {}
    for net, label in design.labels:
        labels.setdefault(find(net), []).append(label)
    for net in labels:
        labels[net].sort(key=lambda label: (f".{scan_in}[" in label, label))

    def trace_back(net):
        """Source of a net through buffers and inverters, with its inversion and the port bits crossed."""
        inverted = False
        crossed = []
        for _ in range(1000):
            if net is None:
                return ("open", "pin"), inverted, crossed
            net = find(net)
            crossed = labels.get(net, []) + crossed
            if net.startswith("const"):
                return ("constant", net), inverted, crossed
            sources = drivers.get(net, [])
            if len(sources) != 1:
                state = "undriven" if not sources else "multiply driven"
                return (state, net), inverted, crossed
            source = sources[0]
            if source[0] == "port":
                return source, inverted, crossed
            path = source[1]
            if path in flops:
                return ("flop", path), inverted, crossed
            if path not in buffers:
                return ("cell", f"{path} ({source[2]})"), inverted, crossed
            net, inverter = buffers[path]
            inverted ^= inverter
        return ("loop", net), inverted, crossed

    # scan enable of every flop and clock gate
    enabled = {"flops": 0, "gates": 0}
    for group, members in (("flops", flops), ("gates", gates)):
        for path, (cell_name, connections) in sorted(members.items()):
            source, inverted, _ = trace_back(connections.get("SE"))
            if source == ("port", scan_en) and not inverted:
                enabled[group] += 1
            else:
                state = "inverted " if inverted else ""
                errors.append(f"SE of {path} ({cell_name}) comes from {state}{source[0]} {source[1]}, not {scan_en}")

    # links from each source to the scan inputs that it feeds
    links = {}
    for path, (cell_name, connections) in flops.items():
        source, inverted, crossed = trace_back(connections.get("SI"))
        links.setdefault(source, []).append((("flop", path), inverted, crossed))
    chain_count = len(top.bits(scan_in))
    if len(top.bits(scan_out)) != chain_count:
        errors.append(f"{scan_in} and {scan_out} differ in width")
    for bit in top.bits(scan_out):
        source, inverted, crossed = trace_back(bit)
        links.setdefault(source, []).append((("port", bit), inverted, crossed))
    for source, sinks in links.items():
        if source[0] not in ("flop", "port") or (source[0] == "port" and not source[1].startswith(scan_in + "[")):
            for sink, _, _ in sinks[:5]:
                errors.append(f"scan input of {sink[1]} comes from {source[0]} {source[1]}")
        elif len(sinks) > 1:
            names = ", ".join(sink[1] for sink, _, _ in sinks[:4])
            errors.append(f"{source[1]} feeds {len(sinks)} scan inputs: {names}")

    # walk each chain from its input
    chains = []
    visited = {}
    for index in range(chain_count):
        current = ("port", f"{scan_in}[{index}]")
        inverted = False
        members = []
        route = [current[1]]
        run = 0
        end = None
        while True:
            sinks = links.get(current, [])
            if len(sinks) != 1:
                if not sinks:
                    errors.append(f"chain {index} stops after {len(members)} flops at {current[1]}, which feeds no scan input")
                break
            sink, link_inverted, crossed = sinks[0]
            inverted ^= link_inverted
            if crossed:
                route += ([str(run)] if run else []) + crossed
                run = 0
            if sink[0] == "port":
                end = sink[1]
                break
            if sink[1] in visited:
                errors.append(f"chain {index} reaches {sink[1]} of chain {visited[sink[1]]} again")
                break
            visited[sink[1]] = index
            members.append(sink[1])
            run += 1
            inverted ^= cells[flops[sink[1]][0]]["inverts"]
            current = sink
        route += [str(run)] if run else []
        if end is not None:
            route.append(end)
            if end != f"{scan_out}[{index}]":
                errors.append(f"{scan_in}[{index}] reaches {end}")
        chains.append({"index": index, "flops": members, "inverted": inverted, "route": route, "end": end})

    missing = sorted(path for path in flops if path not in visited)
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, for example {', '.join(missing[:5])}")

    # Each lower-level chain must be entered at its input and left at its own output.
    crossings = {}
    for chain in chains:
        for label in chain["route"]:
            if "." in label:
                crossings.setdefault(label, []).append(chain["index"])
    lower = 0
    for label, users in sorted(crossings.items()):
        instance, _, bit = label.rpartition(".")
        if len(users) > 1:
            errors.append(f"{label} is on chains {users}")
        if bit.startswith(scan_in + "["):
            partner = f"{instance}.{scan_out}{bit[len(scan_in):]}"
            route = next(chain["route"] for chain in chains if chain["index"] == users[0])
            after = [item for item in route[route.index(label) + 1:] if not item.isdigit()]
            if not after or after[0] != partner:
                errors.append(f"chain {users[0]} enters {label} and leaves at {after[0] if after else 'nothing'}")
            lower += 1
    return chains, flops, gates, enabled, lower, errors


# Simulation

def write_cell_models(path, cells, sources):
    lines = [f"// Cell models for the scan shift simulation, generated by scripts/scan_flush.py from {sources}", ""]
    for name in sorted(cells):
        cell = cells[name]
        pins = list(cell["pins"])
        inputs = [pin for pin in pins if cell["pins"][pin] == "input"]
        outputs = [pin for pin in pins if cell["pins"][pin] == "output"]
        lines.append(f"module {name} ({', '.join(outputs + inputs)});")
        if outputs:
            lines.append(f"  output {', '.join(outputs)};")
        if inputs:
            lines.append(f"  input {', '.join(inputs)};")
        kind = cell["kind"]
        if kind == "clock_gate":
            # The kit's Liberty gives the clock gate an incomplete state table,
            # so this model follows the kit's Verilog view instead. A latch that
            # is open while CLK is low holds ENA | SE, and GCLK is CLK and it.
            if cell["gate"] != "latch_posedge_precontrol" or set(pins) != {"CLK", "ENA", "SE", "GCLK"}:
                raise CheckError(f"{name}: clock gate of an unknown kind")
            lines += [
                "  reg enable;",
                "  always @(CLK or ENA or SE)",
                "    if (CLK === 1'b0)",
                "      enable = ENA | SE;",
                "    else if (CLK !== 1'b1)",
                "      enable = (enable === (ENA | SE)) ? enable : 1'bx;",
                "  assign GCLK = CLK & enable;",
            ]
        elif kind == "scan_flop":
            ff = cell["ff"]
            clock = ff["clock"]
            if clock[0] == "var":
                pin, active = clock[1], "1'b1"
            elif clock[0] == "not" and clock[1][0] == "var":
                pin, active = clock[1][1], "1'b0"
            else:
                raise CheckError(f"{name}: clock {clock} not modelled")
            state = ff["state"]
            edge = "posedge" if active == "1'b1" else "negedge"
            # An edge into X loads X. Icarus takes 0 to X as a rising edge, so a
            # clock held at X by its gate would otherwise shift as if clean.
            lines += [
                f"  reg {state};",
                f"  always @({edge} {pin})",
                f"    {state} <= ({pin} === {active}) ? {to_verilog(ff['next'])} : 1'bx;",
            ]
            if ff["inverse"] and any(ff["inverse"] in variables(cell["functions"][output]) for output in outputs):
                lines.append(f"  wire {ff['inverse']} = ~{ff['state']};")
            for output in outputs:
                lines.append(f"  assign {output} = {to_verilog(cell['functions'][output])};")
        elif kind in ("buffer", "inverter", "comb"):
            for output in outputs:
                if output not in cell["functions"]:
                    raise CheckError(f"{name}: output {output} has no function")
                lines.append(f"  assign {output} = {to_verilog(cell['functions'][output])};")
        else:
            raise CheckError(f"{name}: cell of kind {kind} not modelled")
        lines += ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_physical_models(path, names):
    lines = ["// Empty models of physical-only cells, generated by scripts/scan_flush.py", ""]
    for name in sorted(names):
        lines += [f"module {name} ();", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def stimulus(chain_count, longest):
    """Per-chain input streams: 0011 repeated, a walking one, then zeros."""
    field = chain_count + 8
    pattern_length = 32 + field + 32
    total = longest + pattern_length
    streams = []
    for index in range(chain_count):
        bits = [(cycle // 2) % 2 for cycle in range(32)]
        walking = [0] * field
        walking[4 + index] = 1
        bits += walking
        bits += [(cycle // 2) % 2 for cycle in range(32)]
        bits += [0] * (total - len(bits))
        streams.append(bits)
    return streams, total


def write_testbench(path, top, clock, scan_en, scan_in, scan_out, cycles, period):
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        width = len(top.bits(port))
        if port in (clock, scan_en, scan_in, scan_out):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}({width}'b0)")
        else:
            connections.append(f"    .{port}()")
    chain_count = len(top.bits(scan_in))
    half = period / 2
    text = f"""// Scan shift testbench, generated by scripts/scan_flush.py
`timescale 1ns/1ps
module scan_flush_tb;
  reg {clock};
  reg {scan_en};
  reg [{chain_count - 1}:0] {scan_in};
  wire [{chain_count - 1}:0] {scan_out};
  reg [{chain_count - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer log;

  {top.name} dut (
{(","+chr(10)).join(connections)}
  );

  // The clock leaves X half a cycle in, so that every clock gate latch and
  // flop sees it fall before the first rising edge. scan_in changes on the
  // falling edge, and scan_out is sampled before the rising edge.
  initial begin
    $readmemb("stimulus.mem", stimulus);
    log = $fopen("scan_out.txt", "w");
    {clock} = 1'bx;
    {scan_en} = 1'b1;
    {scan_in} = {chain_count}'b0;
    #{half};
    {clock} = 1'b0;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      {scan_in} = stimulus[cycle];
      #{half};
      $fdisplay(log, "%b", {scan_out});
      {clock} = 1'b1;
      #{half};
      {clock} = 1'b0;
    end
    $fdisplay(log, "end");
    $fclose(log);
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def run(command, directory, timeout, log_name):
    started = time.time()
    try:
        result = subprocess.run(command, cwd=directory, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    with open(os.path.join(directory, log_name), "w") as handle:
        handle.write(result.stdout)
    # iverilog exits with the error count modulo 256, so errors are also read from its output.
    problems = [line for line in result.stdout.splitlines() if re.search(r"\b(error|fatal)\b", line, re.I)]
    if result.returncode != 0 or problems:
        tail = "\n".join((problems or result.stdout.strip().splitlines())[:10])
        raise CheckError(f"{command[0]} exited with {result.returncode}:\n{tail}")
    return time.time() - started


def compare(chain, observed, stream, total):
    """Errors of one chain's scan_out against its input stream delayed by the chain length."""
    length = len(chain["flops"])
    expected = "".join(str(bit ^ chain["inverted"]) for bit in stream)
    errors = []
    early = [cycle for cycle in range(min(length, total)) if observed[cycle] in "01"]
    if early:
        errors.append(f"scan_out[{chain['index']}] is known at cycle {early[0]}, before the chain length {length}")
    for cycle in range(length, total):
        value = observed[cycle]
        if value in "xz":
            errors.append(f"scan_out[{chain['index']}] is {value} at cycle {cycle}, after the flush")
            break
        if value != expected[cycle - length]:
            errors.append(f"scan_out[{chain['index']}] is {value} at cycle {cycle}, expected {expected[cycle - length]}")
            break
    measured = None
    for delay in range(total):
        if observed[delay:] == expected[:total - delay] and "1" in expected[:total - delay]:
            measured = delay
            break
    return measured, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob("tb/macros/*.v")))
    parser.add_argument("--liberty", help="kit Liberty folder, by default under $FLOW_HOME")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        errors = check(args)
    except CheckError as error:
        errors = [str(error)]
    except Exception as error:
        errors = [f"{type(error).__name__}: {error}"]
    if errors:
        for error in errors[:40]:
            print(f"error: {error}")
        if len(errors) > 40:
            print(f"error: {len(errors) - 40} more")
        print(f"SCAN FLUSH FAIL {args.top}")
        return 1
    print(f"SCAN FLUSH PASS {args.top}")
    return 0


def check(args):
    for path in args.netlists + args.models:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    if not args.models:
        raise CheckError("no macro models")
    os.makedirs(args.out, exist_ok=True)
    for name in ("scan_out.txt", "sim.vvp", "compile.log", "simulate.log"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))

    # netlists and libraries
    started = time.time()
    modules = {}
    for path in args.netlists:
        for name, module in parse_netlist(path).items():
            if name in modules:
                raise CheckError(f"module {name} is defined in more than one netlist")
            modules[name] = module
    if args.top not in modules:
        raise CheckError(f"module {args.top} is in none of {', '.join(args.netlists)}")
    macro_models = {}
    for path in args.models:
        macro_models.update(parse_model_ports(path))
    used = set()
    physical = set()
    for module in modules.values():
        for cell, _, pins in module.instances:
            if cell in modules or cell in macro_models:
                continue
            if re.match(r"(TAPCELL|FILLER|DECAP)", cell) and not pins:
                physical.add(cell)
            else:
                used.add(cell)
    if not args.liberty:
        if "FLOW_HOME" not in os.environ:
            raise CheckError("FLOW_HOME is not set, so the kit Liberty cannot be found")
        args.liberty = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    cells = load_liberty(args.liberty, used)
    unknown = sorted(used - set(cells))
    if unknown:
        raise CheckError(f"no Liberty cell for {', '.join(unknown[:10])}")
    for cell in cells.values():
        cell["kind"] = cell_kind(cell)
        if cell["kind"] == "scan_flop":
            cell["inverts"] = scan_flop_inversion(cell)

    design = Design()
    top = modules[args.top]
    for port in (args.clock, args.scan_en, args.scan_in, args.scan_out):
        if port not in top.directions:
            raise CheckError(f"{args.top} has no port {port}")
    flatten(design, modules, top, "", cells, macro_models)
    chains, flops, gates, enabled, lower, errors = trace_chains(design, top, cells, macro_models, args.scan_en,
                                                                args.scan_in, args.scan_out)
    print(f"{args.top}: {len(design.leaves)} cells and macros, {len(flops)} scan flops, "
          f"{len(gates)} clock gates, {len(chains)} chains (netlist read in {time.time() - started:.0f} s)")
    print(f"scan enable: {enabled['flops']} of {len(flops)} flops and {enabled['gates']} of {len(gates)} clock gates on {args.scan_en}")
    if lower:
        print(f"lower-level chains crossed: {lower}")
    if errors:
        print_chains(chains)
        return errors

    # simulation
    longest = max(len(chain["flops"]) for chain in chains)
    streams, total = stimulus(len(chains), longest)
    with open(os.path.join(args.out, "stimulus.mem"), "w") as handle:
        handle.write("// Scan input per cycle, generated by scripts/scan_flush.py\n")
        for cycle in range(total):
            handle.write("".join(str(streams[index][cycle]) for index in reversed(range(len(chains)))) + "\n")
    write_cell_models(os.path.join(args.out, "cells.v"), cells, "the kit Liberty (TT)")
    write_physical_models(os.path.join(args.out, "physical.v"), physical)
    write_testbench(os.path.join(args.out, "scan_flush_tb.v"), top, args.clock, args.scan_en, args.scan_in,
                    args.scan_out, total, args.period)
    sources = ["scan_flush_tb.v", "cells.v", "physical.v"]
    sources += [os.path.abspath(path) for path in args.models + args.netlists]
    compile_time = run(["iverilog", "-g2012", "-o", "sim.vvp", "-s", "scan_flush_tb"] + sources,
                       args.out, args.timeout, "compile.log")
    simulate_time = run(["vvp", "-n", "sim.vvp"], args.out, args.timeout, "simulate.log")
    print(f"simulated {total} shift cycles at {args.period:g} ns (compile {compile_time:.0f} s, run {simulate_time:.0f} s)")

    observed_path = os.path.join(args.out, "scan_out.txt")
    if not os.path.isfile(observed_path):
        raise CheckError("the simulation wrote no scan_out.txt")
    with open(observed_path) as handle:
        lines = handle.read().split()
    if len(lines) != total + 1 or lines[-1] != "end":
        raise CheckError(f"scan_out.txt has {len(lines)} lines, expected {total} and an end line")
    width = len(chains)
    for line in lines[:-1]:
        if len(line) != width or not set(line) <= set("01xz"):
            raise CheckError(f"unparsed line in scan_out.txt: {line}")
    for chain in chains:
        position = width - 1 - chain["index"]
        observed = "".join(line[position] for line in lines[:-1])
        chain["measured"], chain_errors = compare(chain, observed, streams[chain["index"]], total)
        if chain["measured"] is None:
            chain_errors.append(f"scan_out[{chain['index']}] never shows the pattern of scan_in[{chain['index']}]")
        elif chain["measured"] != len(chain["flops"]):
            chain_errors.append(f"chain {chain['index']} shifts through {chain['measured']} cycles, "
                                f"the netlist has {len(chain['flops'])} flops on it")
        errors += chain_errors
    print_chains(chains)
    return errors


def print_chains(chains):
    print(f"{'chain':>5} {'flops':>6} {'length':>6} {'output':>9}  route")
    for chain in chains:
        measured = chain.get("measured")
        length = "-" if measured is None else str(measured)
        output = "inverted" if chain["inverted"] else "true"
        print(f"{chain['index']:>5} {len(chain['flops']):>6} {length:>6} {output:>9}  {' '.join(chain['route'])}")


if __name__ == "__main__":
    sys.exit(main())
