#!/usr/bin/env python3
"""Bank access latency of every bank, counted in the final netlists."""

import argparse
import os
import re
import sys
from collections import defaultdict

STAGES = 6
DEPTH_LIMIT = 2 * STAGES
BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
REQUEST_BUSES = {"up_req": "up_req_", "dn_req": "dn_req_", "wr": "wr_"}
RESULT_BUSES = {"up_res": "up_res_", "dn_res": "dn_res_"}
HASH_REGISTER = re.compile(r"^u_ingress\.(us|ds|wr)_t0_")
MERGE_REGISTER = re.compile(r"^u_merge\.")
KIT_LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_2048x39.lef",
    "fakeregfile_64x64.lef",
]


class Unmeasurable(Exception):
    pass


# LEF: pin directions and macro class
def read_lef(path, masters):
    master = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "block": False, "outputs": set(), "inputs": set()}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["block"] = words[1] == "BLOCK"
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                # A macro's bus is listed bit by bit, and a whole bus takes one direction here.
                kind = "outputs" if words[1] == "OUTPUT" else "inputs"
                master[kind].add(pin.split("[")[0])
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master["name"]:
                    master = None


# structural Verilog as written by OpenROAD
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def tokens_of(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise Unmeasurable(f"{path}: cannot read '{skipped.strip()[:40]}'")
        position = match.end()
        yield match.group()
    if text[position:].strip():
        raise Unmeasurable(f"{path}: cannot read '{text[position:].strip()[:40]}'")


class Stream:
    def __init__(self, path):
        self.path = path
        self.tokens = list(tokens_of(path))
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise Unmeasurable(f"{self.path}: ends inside a statement")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise Unmeasurable(f"{self.path}: '{expected}' expected, found '{token}' (token {self.index})")
        self.index += 1
        return token

    def done(self):
        return self.index >= len(self.tokens)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_range(stream):
    if stream.peek() != "[":
        return None
    stream.take("[")
    high = int(stream.take())
    stream.take(":")
    low = int(stream.take())
    stream.take("]")
    return high, low


def bits_of_range(bounds):
    high, low = bounds
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def read_expression(stream, widths):
    """Net bits of one expression, most significant first; None for a constant bit."""
    token = stream.peek()
    if token == "{":
        stream.take("{")
        bits = []
        while True:
            bits.extend(read_expression(stream, widths))
            if stream.peek() == ",":
                stream.take(",")
                continue
            stream.take("}")
            return bits
    if "'" in token:
        stream.take()
        size = int(token.split("'")[0])
        return [None] * size
    name = plain(stream.take())
    if stream.peek() == "[":
        stream.take("[")
        high = int(stream.take())
        if stream.peek() == ":":
            stream.take(":")
            low = int(stream.take())
            stream.take("]")
            return [f"{name}[{bit}]" for bit in bits_of_range((high, low))]
        stream.take("]")
        return [f"{name}[{high}]"]
    if name in widths and widths[name] is not None:
        return [f"{name}[{bit}]" for bit in bits_of_range(widths[name])]
    return [name]


def read_modules(path):
    stream = Stream(path)
    modules = {}
    while not stream.done():
        stream.take("module")
        module = {"name": plain(stream.take()), "ports": {}, "instances": [], "assigns": []}
        modules[module["name"]] = module
        stream.take("(")
        while stream.take() != ")":
            pass
        stream.take(";")
        widths = {}
        while stream.peek() != "endmodule":
            keyword = stream.peek()
            if keyword in ("input", "output", "inout", "wire"):
                stream.take()
                bounds = read_range(stream)
                names = [plain(stream.take())]
                while stream.peek() == ",":
                    stream.take(",")
                    names.append(plain(stream.take()))
                stream.take(";")
                for name in names:
                    widths[name] = bounds
                    if keyword != "wire":
                        module["ports"][name] = (keyword, bounds)
            elif keyword == "assign":
                stream.take()
                left = read_expression(stream, widths)
                stream.take("=")
                right = read_expression(stream, widths)
                stream.take(";")
                if len(left) != len(right):
                    raise Unmeasurable(f"{path}: assign of unequal widths")
                module["assigns"].extend(zip(left, right))
            else:
                master = plain(stream.take())
                name = plain(stream.take())
                stream.take("(")
                pins = {}
                while stream.peek() != ")":
                    stream.take(".")
                    pin = plain(stream.take())
                    stream.take("(")
                    pins[pin] = [] if stream.peek() == ")" else read_expression(stream, widths)
                    stream.take(")")
                    if stream.peek() == ",":
                        stream.take(",")
                stream.take(")")
                stream.take(";")
                module["instances"].append((master, name, pins))
        stream.take("endmodule")
        module["widths"] = widths
    return modules


def port_bits(module):
    bits = {}
    for name, (direction, bounds) in module["ports"].items():
        if bounds is None:
            bits[name] = (direction, [name])
        else:
            bits[name] = (direction, [f"{name}[{bit}]" for bit in bits_of_range(bounds)])
    return bits


# flattened graph
class Design:
    def __init__(self, masters):
        self.masters = masters
        self.loads = defaultdict(list)
        self.outputs = {}
        self.kind = {}
        self.alias = {}
        self.crossings = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    # Every module's assigns are read before any instance, so that each load
    # is filed under the net that its alias resolves to.
    def add_aliases(self, module, scope):
        prefix = f"{scope}/" if scope else ""
        for left, right in module["assigns"]:
            if left is None or right is None:
                continue
            self.alias[prefix + left] = prefix + right

    def add_module(self, module, scope, bank_module):
        prefix = f"{scope}/" if scope else ""
        for master_name, name, pins in module["instances"]:
            instance = prefix + name
            if master_name == bank_module["name"]:
                self.add_bank(instance, pins, bank_module, prefix)
                continue
            master = self.masters.get(master_name)
            if master is None:
                raise Unmeasurable(f"no LEF or netlist gives the cell {master_name} ({instance})")
            self.kind[instance] = self.classify(master_name, master)
            self.outputs[instance] = []
            for pin, bits in pins.items():
                for bit in bits:
                    if bit is None:
                        continue
                    if pin in master["outputs"]:
                        self.outputs[instance].append(self.net(prefix + bit))
                    elif pin in master["inputs"]:
                        self.loads[self.net(prefix + bit)].append((instance, pin))
                    else:
                        raise Unmeasurable(f"{master_name} has no pin {pin} with a direction ({instance})")

    def add_bank(self, instance, pins, bank_module, prefix):
        bits = port_bits(bank_module)
        for port, (direction, inner) in bits.items():
            outer = pins.get(port, [])
            if not outer:
                continue
            if len(outer) != len(inner):
                raise Unmeasurable(f"{instance}.{port}: {len(outer)} bits connected, the bank has {len(inner)}")
            for outer_bit, inner_bit in zip(outer, inner):
                if outer_bit is None:
                    continue
                key = (instance, inner_bit)
                inside = self.net(f"{instance}/{inner_bit}")
                outside = self.net(prefix + outer_bit)
                if direction == "input":
                    self.crossings[key] = ("in", inside)
                    self.loads[outside].append(("port", key))
                else:
                    self.crossings[key] = ("out", outside)
                    self.loads[inside].append(("port", key))

    # An SRAM counts as one stage, as its read is registered inside the macro.
    # A clock gate is followed from its enable to the registers that it
    # clocks, so a gated load counts like a data input.
    @staticmethod
    def classify(name, master):
        if master["block"]:
            return "macro"
        if name.startswith(("DFF", "SDF")):
            return "flop"
        if name.startswith(("DHL", "DLL")):
            return "latch"
        if name.startswith("ICG"):
            return "gate"
        return "logic"

    def reach(self, nets, memo_key, memo):
        """Registers, macros and bank ports that the nets reach through logic."""
        if memo_key in memo:
            return memo[memo_key]
        registers = set()
        ports = set()
        seen = set()
        pending = [self.net(net) for net in nets]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if load[0] == "port":
                    ports.add(load[1])
                    continue
                instance, pin = load
                kind = self.kind[instance]
                # The scan path and scan enable carry no functional data.
                if pin in ("SI", "SE"):
                    continue
                if kind in ("flop", "latch", "macro"):
                    registers.add(instance)
                else:
                    pending.extend(self.net(net) for net in self.outputs[instance])
        memo[memo_key] = (registers, ports)
        return registers, ports


def bus_of(port_bit, buses):
    name = port_bit.split("[")[0]
    for bus, prefix in buses.items():
        if name.startswith(prefix):
            return bus
    return None


def measure(design, starts, finishes, bank, request, memo):
    # A path is "before" the bank, "inside" it after one of the request
    # bus's ports, and "after" it past a result port. Only "after" paths that
    # end in a merge register are counted, so the delay line beside the banks
    # is left out.
    arrivals = defaultdict(set)
    merged = defaultdict(set)
    entered = set()
    exits = set()
    frontier = {(start, "before", None) for start in starts}
    alive = False
    for depth in range(DEPTH_LIMIT + 1):
        following = set()
        for element, phase, result_bus in frontier:
            # A register that feeds itself holds its value and adds no stage.
            registers, ports = design.reach(design.outputs[element], element, memo)
            reached = [(register, phase, result_bus) for register in registers if register != element]
            crossing_queue = [(key, phase, result_bus) for key in ports]
            while crossing_queue:
                key, side, bus = crossing_queue.pop()
                direction, net = design.crossings[key]
                port_bank, port_bit = key
                if direction == "in":
                    if side != "before" or port_bank != bank or bus_of(port_bit, REQUEST_BUSES) != request:
                        continue
                    entered.add(port_bit)
                    next_side, next_bus = "inside", None
                else:
                    if side != "inside" or port_bank != bank:
                        continue
                    next_bus = bus_of(port_bit, RESULT_BUSES)
                    if next_bus is None:
                        continue
                    exits.add(port_bit)
                    next_side = "after"
                registers, ports = design.reach([net], ("port", key), memo)
                reached.extend((register, next_side, next_bus) for register in registers)
                crossing_queue.extend((port, next_side, next_bus) for port in ports)
            for register, side, bus in reached:
                if side == "before" and (register in starts or register in finishes):
                    continue
                if side == "after" and register in finishes:
                    arrivals[bus].add(depth + 1)
                    merged[bus].add(register)
                    continue
                following.add((register, side, bus))
        frontier = following
        if not frontier:
            break
    else:
        alive = any(side != "before" for _, side, _ in frontier)
    return arrivals, merged, entered, exits, alive


def main():
    parser = argparse.ArgumentParser(description="Bank access stages from T0 to T6 in the final netlists")
    parser.add_argument("--top", default="build/top/final.v")
    parser.add_argument("--bank", default="build/bank/final.v")
    arguments = parser.parse_args()

    failures = 0

    def result(passed, name, detail, source):
        nonlocal failures
        if not passed:
            failures += 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail} [{source}]")

    source = f"{arguments.top}, {arguments.bank}"
    try:
        kit = os.environ.get("FLOW_HOME")
        if not kit:
            raise Unmeasurable("FLOW_HOME is not set, so the kit's LEFs cannot be found")
        masters = {}
        for lef in KIT_LEFS:
            read_lef(os.path.join(kit, "platforms/asap7/lef", lef), masters)
        for path in (arguments.top, arguments.bank):
            if not os.path.isfile(path):
                raise Unmeasurable(f"{path} does not exist")

        top_modules = read_modules(arguments.top)
        bank_modules = read_modules(arguments.bank)
        if "lwaftr_top" not in top_modules or "lwaftr_bank" not in bank_modules:
            raise Unmeasurable("the netlists do not hold modules lwaftr_top and lwaftr_bank")
        top = top_modules["lwaftr_top"]
        bank_module = bank_modules["lwaftr_bank"]
        placed = {name for master, name, _ in top["instances"] if master == "lwaftr_bank"}
        if placed != set(BANKS):
            raise Unmeasurable(f"the top instantiates lwaftr_bank as {sorted(placed)}, planned {BANKS}")

        design = Design(masters)
        design.add_aliases(top, "")
        for bank in BANKS:
            design.add_aliases(bank_module, bank)
        design.add_module(top, "", bank_module)
        for bank in BANKS:
            design.add_module(bank_module, bank, bank_module)

        flops = [name for name, kind in design.kind.items() if kind == "flop" and "/" not in name]
        starts = {name for name in flops if HASH_REGISTER.match(name)}
        finishes = {name for name in flops if MERGE_REGISTER.match(name)}
        if not starts or not finishes:
            raise Unmeasurable(f"{len(starts)} hash registers (T0) and {len(finishes)} merge registers (T6) found")
    except (Unmeasurable, OSError, ValueError) as error:
        result(False, "access", f"cannot be measured: {error}", source)
        print("ACCESS CHECK FAIL (1)")
        return 1

    bank_ports = port_bits(bank_module)
    memo = {}
    for bank in BANKS:
        results = {bit for (instance, bit), (direction, _) in design.crossings.items()
                   if instance == bank and direction == "out" and bus_of(bit, RESULT_BUSES)}
        answered = set()
        for request in REQUEST_BUSES:
            wanted = set()
            for port, (direction, bits) in bank_ports.items():
                if direction == "input" and bus_of(port, REQUEST_BUSES) == request:
                    wanted.update(bits)
            arrivals, merged, entered, exits, alive = measure(design, starts, finishes, bank, request, memo)
            answered.update(exits)
            name = f"access/{bank}/{request}"
            if not arrivals:
                result(False, name, f"no path from the hash registers reaches the merge registers through {request}_*", source)
                continue
            for bus in sorted(arrivals):
                stages = sorted(arrivals[bus])
                passed = stages == [STAGES] and not alive
                counted = f"{stages[0]}" if len(stages) == 1 else f"{stages[0]} to {stages[-1]}"
                detail = f"{counted} stages to {bus}_* (exactly {STAGES}), into {len(merged[bus])} merge registers"
                if alive:
                    detail += f", and paths still run after {DEPTH_LIMIT} stages"
                result(passed, f"{name}/{bus}", detail, source)
            missed = sorted(wanted - entered)
            result(not missed, f"{name}/ports",
                   f"{len(entered)} of {len(wanted)} port bits are driven from the hash registers"
                   + (f", not {', '.join(missed[:4])}" if missed else ""), source)
        missed = sorted(results - answered)
        result(bool(results) and not missed, f"access/{bank}/results",
               f"{len(answered & results)} of {len(results)} connected result port bits are reached from a request bus"
               + (f", not {', '.join(missed[:4])}" if missed else ""), source)

    print(f"ACCESS CHECK FAIL ({failures})" if failures else "ACCESS CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL access: the check stopped: {type(error).__name__}: {error}")
        print("ACCESS CHECK FAIL (1)")
        sys.exit(1)
