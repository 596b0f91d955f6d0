#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists of the same design.

Both netlists are flattened, and every net is given a signature by random
simulation, with each register, input port and macro output given the same
random values in both. Each register, macro input, clock gate enable and
output port of the new netlist whose signature differs from the old one is
rebuilt from the new netlist's cells, walking back from it until a net is met
whose signature equals that of a net of the old netlist (or its inverse), a
register output or a port. The walk writes a Tcl script of odb commands that
applies the change to the released database, and a summary.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict


# liberty functions of the standard cells

def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input":
                        functions[cell].setdefault("_inputs", []).append(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and direction == "output":
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    # liberty: ! not, * or space and, + or, ^ xor
    expression = text.strip()
    expression = re.sub(r"\)\s*\(", ") * (", expression)
    expression = re.sub(r"([A-Za-z0-9_\)])\s+([A-Za-z0-9_!\(])", r"\1 * \2", expression)
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", python)))
    code = "lambda mask, " + ", ".join(names) + ": (" + python + ") & mask"
    return names, eval(code)


# structural verilog as written by yosys

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\[|\]|\(|\)|\{|\}|,|;|\.|:|=|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.cells = []
        self.assigns = []


def read_verilog(path):
    text = strip_comments(open(path).read())
    tokens = [token.strip() if token.startswith("\\") else token for token in TOKEN.findall(text)]
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise SyntaxError(f"{path}: expected {value} at {tokens[position:position + 8]}")
        position += 1

    def parse_expression():
        # returns a list of bits, most significant first: (name, index) or ('const', value)
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += parse_expression()
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        match = re.match(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", token)
        if match:
            position += 1
            width = int(match.group(1))
            digits = match.group(3).replace("_", "")
            base = {"b": 2, "h": 16, "d": 10}[match.group(2)]
            value = int(digits.replace("x", "0").replace("X", "0").replace("z", "0"), base)
            return [("const", (value >> bit) & 1) for bit in reversed(range(width))]
        position += 1
        name = token
        if tokens[position] == "[":
            position += 1
            high = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                position += 1
                low = int(tokens[position])
                position += 1
                expect("]")
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            expect("]")
            return [(name, high)]
        return [(name, None)]

    current = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            current = Module(tokens[position + 1])
            modules[current.name] = current
            position += 2
            if tokens[position] == "(":
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        current.ports.append(tokens[position])
                    position += 1
                position += 1
            expect(";")
        elif token == "endmodule":
            current = None
            position += 1
        elif token in ("input", "output", "wire", "inout"):
            position += 1
            width = None
            if tokens[position] == "[":
                high = int(tokens[position + 1])
                low = int(tokens[position + 3])
                width = (high, low)
                position += 5
            names = []
            while tokens[position] != ";":
                if tokens[position] != ",":
                    names.append(tokens[position])
                position += 1
            position += 1
            for name in names:
                if token != "wire":
                    current.direction[name] = token
                current.width[name] = width
        elif token == "assign":
            position += 1
            left = parse_expression()
            expect("=")
            right = parse_expression()
            expect(";")
            current.assigns.append((left, right))
        else:
            kind = token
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
                if tokens[position] == ")":
                    bits = []
                else:
                    bits = parse_expression()
                expect(")")
                pins[pin] = bits
            position += 1
            expect(";")
            current.cells.append((kind, name, pins))
    return modules


def expand(module, name, index):
    if index is not None:
        return [(name, index)]
    width = module.width.get(name)
    if width is None:
        return [(name, None)]
    high, low = width
    step = -1 if high >= low else 1
    return [(name, bit) for bit in range(high, low + step, step)]


def local_name(name, index):
    # odb names: a bus bit keeps its brackets, an escaped name has them escaped
    if name.startswith("\\"):
        name = name[1:]
    text = name.replace("[", "\\[").replace("]", "\\]")
    return text if index is None else f"{text}[{index}]"


class Flat:
    """One flattened netlist: cells with their pin nets, and nets by odb name."""

    def __init__(self, modules, top, leaf_cells):
        self.parent = {}
        self.cells = {}
        self.constants = {}
        self._flatten(modules, top, "", None, leaf_cells)
        self.nets = defaultdict(list)
        for cell, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                self.nets[self.find(net)].append((cell, pin))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, upper, lower):
        upper = self.find(upper)
        lower = self.find(lower)
        if upper == lower:
            return
        # the name nearest the top, then the shorter, names the net
        if (upper.count("/"), len(upper), upper) <= (lower.count("/"), len(lower), lower):
            self.parent[lower] = upper
        else:
            self.parent[upper] = lower

    def _net(self, prefix, bit):
        name, index = bit
        if name == "const":
            key = f"const{index}"
            self.constants[key] = index
            return key
        return prefix + local_name(name, index)

    def _flatten(self, modules, module_name, prefix, bindings, leaf_cells):
        module = modules[module_name]
        if bindings:
            for port, bits in bindings.items():
                inner = expand(module, port, None)
                if len(inner) != len(bits):
                    raise ValueError(f"{prefix}{port}: {len(bits)} bits bound to {len(inner)}")
                for inner_bit, outer in zip(inner, bits):
                    self.union(outer, self._net(prefix, inner_bit))
        for left, right in module.assigns:
            left_bits = []
            for item in left:
                left_bits += expand(module, *item) if item[0] != "const" else [item]
            right_bits = []
            for item in right:
                right_bits += expand(module, *item) if item[0] != "const" else [item]
            for a, b in zip(left_bits, right_bits):
                self.union(self._net(prefix, b), self._net(prefix, a))
        for kind, name, pins in module.cells:
            path = prefix + local_name(name, None)
            if kind in modules:
                inner = {}
                for pin, bits in pins.items():
                    outer = []
                    for item in bits:
                        outer += expand(module, *item) if item[0] != "const" else [item]
                    inner[pin] = [self._net(prefix, bit) for bit in outer]
                self._flatten(modules, kind, path + "/", inner, leaf_cells)
            else:
                connections = {}
                for pin, bits in pins.items():
                    outer = []
                    for item in bits:
                        outer += expand(module, *item) if item[0] != "const" else [item]
                    if len(outer) == 1:
                        connections[pin] = self._net(prefix, outer[0])
                    elif len(outer) > 1:
                        for index, bit in enumerate(reversed(outer)):
                            connections[f"{pin}[{index}]"] = self._net(prefix, bit)
                self.cells[path] = (kind, connections)
        if not prefix:
            for port in module.ports:
                for bit in expand(module, port, None):
                    self._net("", bit)


def register_name(cell):
    # yosys appends the inferred flop type, which can change with the logic around it
    return re.sub(r"\$_[A-Z0-9_]+_$", "", cell)


def uniform_bits(key, width):
    digest = b""
    counter = 0
    while len(digest) * 8 < width:
        digest += hashlib.blake2b(f"{key}/{counter}".encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(digest, "little") & ((1 << width) - 1)


def random_bits(key, width):
    # Half the patterns are uniform. The rest are sparse or dense, and two are
    # all zero and all one, because counts and pointers that are equal or empty
    # are where two functions that agree on uniform patterns part.
    half = width // 2
    quarter = width // 4
    eighth = width // 8
    sparse = uniform_bits(key + "/a", quarter) & uniform_bits(key + "/b", quarter) & uniform_bits(key + "/c", quarter)
    dense = uniform_bits(key + "/d", eighth) | uniform_bits(key + "/e", eighth) | uniform_bits(key + "/f", eighth)
    rare = eighth
    very_sparse = uniform_bits(key + "/g", rare)
    for index in "hijk":
        very_sparse &= uniform_bits(key + "/" + index, rare)
    value = uniform_bits(key, half) | (sparse << half) | (dense << (half + quarter)) \
        | (very_sparse << (half + quarter + eighth))
    value &= ~3
    value |= 2
    return value & ((1 << width) - 1)


def output_pins(kind, pins, functions):
    """Output pins of a cell that is not evaluated, or None for a gate."""
    if kind.startswith(("DFF", "SDF")):
        return [pin for pin in pins if pin in ("Q", "QN")]
    if kind.startswith("ICG"):
        return [pin for pin in pins if pin == "GCLK"]
    if kind.startswith("TIE"):
        return [pin for pin in pins if pin in ("L", "H")]
    if kind not in functions:
        # a macro
        return [pin for pin in pins if pin.startswith("rd_out")]
    return None


def simulate(flat, functions, width, top_inputs):
    """Signatures of every net. Registers, macros and clock gates are cut."""
    mask = (1 << width) - 1
    value = {}
    for key, constant in flat.constants.items():
        value[flat.find(key)] = mask if constant else 0
    for net in top_inputs:
        value[flat.find(net)] = random_bits("port:" + net, width)
    compiled = {}
    pending = []
    for cell, (kind, pins) in flat.cells.items():
        outputs = output_pins(kind, pins, functions)
        if outputs is not None:
            for pin in outputs:
                net = flat.find(pins[pin])
                if kind.startswith(("DFF", "SDF")):
                    state = random_bits("state:" + register_name(cell), width)
                    value[net] = (~state & mask) if pin == "QN" else state
                elif kind.startswith("TIE"):
                    value[net] = mask if pin == "H" else 0
                else:
                    value[net] = random_bits(f"out:{cell}/{pin}", width)
            continue
        pending.append(cell)
        for pin, text in functions[kind].items():
            if pin != "_inputs" and (kind, pin) not in compiled:
                compiled[(kind, pin)] = compile_function(text)
    # evaluate in topological order
    waiting = {}
    readers = defaultdict(list)
    for cell in pending:
        kind, pins = flat.cells[cell]
        inputs = [flat.find(pins[pin]) for pin in functions[kind].get("_inputs", []) if pin in pins]
        missing = [net for net in inputs if net not in value]
        waiting[cell] = len(set(missing))
        for net in set(missing):
            readers[net].append(cell)
    ready = [cell for cell in pending if waiting[cell] == 0]
    done = 0
    while ready:
        cell = ready.pop()
        done += 1
        kind, pins = flat.cells[cell]
        for pin, (names, function) in ((pin, compiled[(kind, pin)]) for pin in functions[kind] if pin != "_inputs"):
            if pin not in pins:
                continue
            arguments = [value[flat.find(pins[name])] for name in names]
            net = flat.find(pins[pin])
            value[net] = function(mask, *arguments)
            for reader in readers.pop(net, []):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
    if done != len(pending):
        stuck = [cell for cell in pending if waiting[cell] > 0][:5]
        raise RuntimeError(f"{len(pending) - done} cells not evaluated, a loop or an undriven net: {stuck}")
    return value


class Evaluator:
    """Gates of one flattened netlist in topological order, for values again after a change."""

    def __init__(self, flat, functions, mask):
        self.flat = flat
        self.mask = mask
        self.functions = functions
        self.gates = {}
        self.readers = defaultdict(list)
        self.driver = {}
        for cell, (kind, pins) in flat.cells.items():
            if output_pins(kind, pins, functions) is not None:
                for pin in output_pins(kind, pins, functions):
                    self.driver[flat.find(pins[pin])] = (cell, pin)
                continue
            inputs = [(pin, flat.find(pins[pin])) for pin in functions[kind].get("_inputs", []) if pin in pins]
            outputs = [(pin, flat.find(pins[pin]), compile_function(text))
                       for pin, text in functions[kind].items() if pin != "_inputs" and pin in pins]
            self.gates[cell] = (inputs, outputs)
            for pin, net in inputs:
                self.readers[net].append(cell)
            for pin, net, function in outputs:
                self.driver[net] = (cell, pin)
        # topological rank
        rank = {}
        waiting = {cell: len({net for pin, net in inputs if net in self.driver and self.driver[net][0] in self.gates})
                   for cell, (inputs, outputs) in self.gates.items()}
        ready = [cell for cell, count in waiting.items() if count == 0]
        while ready:
            cell = ready.pop()
            rank[cell] = len(rank)
            for pin, net, function in self.gates[cell][1]:
                for reader in set(self.readers.get(net, [])):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
        self.rank = rank

    def propagate(self, value, start_nets):
        """Values downstream of changed nets, in place. Returns the previous values."""
        import heapq
        saved = {}
        heap = []
        queued = set()
        for net in start_nets:
            for reader in self.readers.get(net, []):
                if reader not in queued:
                    queued.add(reader)
                    heapq.heappush(heap, (self.rank[reader], reader))
        while heap:
            _, cell = heapq.heappop(heap)
            queued.discard(cell)
            inputs, outputs = self.gates[cell]
            for pin, net, (names, function) in outputs:
                arguments = [value[self.flat.find(self.flat.cells[cell][1][name])] for name in names]
                result = function(self.mask, *arguments)
                if result != value.get(net):
                    if net not in saved:
                        saved[net] = value.get(net)
                    value[net] = result
                    for reader in self.readers.get(net, []):
                        if reader not in queued:
                            queued.add(reader)
                            heapq.heappush(heap, (self.rank[reader], reader))
        return saved

    def fanout(self, net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for reader in self.readers.get(current, []):
                for pin, out, function in self.gates[reader][1]:
                    if out not in seen:
                        seen.add(out)
                        stack.append(out)
        return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--db-nets", required=True, help="net names of the released database, one a line")
    parser.add_argument("--top", default="ocb")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--points", required=True, help="nets that the change gives a new function")
    parser.add_argument("--force", help="registers to rebuild in any case, one a line, as the equivalence check names them")
    parser.add_argument("--whole", help="registers whose cone is copied whole, cut only at registers, ports and macros")
    parser.add_argument("--changed-units", default="", help="units whose RTL the change touches, comma separated")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    functions = read_liberty(arguments.liberty)
    old_modules = read_verilog(arguments.old)
    new_modules = read_verilog(arguments.new)
    old = Flat(old_modules, arguments.top, functions)
    new = Flat(new_modules, arguments.top, functions)

    top = new_modules[arguments.top]
    top_inputs = [local_name(*bit) for port in top.ports if top.direction[port] == "input"
                  for bit in expand(top, port, None)]
    top_outputs = [local_name(*bit) for port in top.ports if top.direction[port] == "output"
                   for bit in expand(top, port, None)]
    width = arguments.width
    mask = (1 << width) - 1
    old_value = simulate(old, functions, width, top_inputs)
    new_value = simulate(new, functions, width, top_inputs)
    old_gates = Evaluator(old, functions, mask)
    new_gates = Evaluator(new, functions, mask)
    db_nets = set(line.rstrip("\n") for line in open(arguments.db_nets))

    def is_state(kind):
        return kind.startswith(("DFF", "SDF"))

    # registers by name without the flop type
    old_registers = {register_name(cell): cell for cell, (kind, pins) in old.cells.items() if is_state(kind)}
    new_registers = {register_name(cell): cell for cell, (kind, pins) in new.cells.items() if is_state(kind)}
    added = sorted(name for name in new_registers if name not in old_registers)
    removed = sorted(name for name in old_registers if name not in new_registers)

    # sinks: register data, clock gate enables, macro inputs, output ports
    def sinks(flat, registers):
        found = {}
        for name, cell in registers.items():
            found[(name, "D")] = flat.find(flat.cells[cell][1]["D"])
        for cell, (kind, pins) in flat.cells.items():
            if kind.startswith("ICG"):
                for pin in ("ENA", "SE"):
                    if pin in pins:
                        found[(cell, pin)] = flat.find(pins[pin])
            elif kind not in functions and not is_state(kind) and not kind.startswith("TIE"):
                for pin, net in pins.items():
                    if not pin.startswith("rd_out") and pin != "clk":
                        found[(cell, pin)] = flat.find(net)
        for port in top_outputs:
            found[("port", port)] = flat.find(port)
        return found

    old_sinks = sinks(old, old_registers)
    new_sinks = sinks(new, new_registers)

    # Registers that the equivalence check found different where the random
    # patterns did not, because their difference needs a rare state.
    def register_list(path):
        found = set()
        for line in open(path) if path else []:
            name = line.strip()
            if name and not name.startswith("#"):
                unit, _, register = name.partition(".")
                found.add((unit + "/" + local_name(register, None), "D"))
        return found

    changed_units = set(filter(None, arguments.changed_units.split(",")))
    forced = register_list(arguments.force)
    whole = register_list(arguments.whole)
    forced |= whole
    # In a unit that the change leaves as it is, a register differs only through
    # the nets that it gets from a changed unit, and those take their new
    # function below, so only the changed units' registers are forced.
    if changed_units:
        forced = {key for key in forced if key[0].split("/")[0] in changed_units}
        whole = {key for key in whole if key[0].split("/")[0] in changed_units}

    def differing():
        return sorted(key for key, net in new_sinks.items()
                      if key in old_sinks and (key in forced or new_value.get(net) != old_value.get(old_sinks[key])))

    first_difference = differing()
    print(f"sinks {len(new_sinks)}, differing {len(first_difference)}, registers added {len(added)}, removed {len(removed)}")

    def unit_of(name):
        return name.split("/")[0] if "/" in name else ""

    def entropy_ok(signature):
        ones = bin(signature).count("1")
        return 64 <= ones <= width - 64

    # rectification: give an old gate's output the function of a new net, where that
    # makes sinks downstream equal and breaks none
    old_sink_of_net = defaultdict(list)
    for key, net in old_sinks.items():
        old_sink_of_net[net].append(key)

    def matched_sinks(nets):
        good = 0
        bad = 0
        for net in nets:
            for key in old_sink_of_net.get(net, []):
                if key in new_sinks:
                    if new_value.get(new_sinks[key]) == old_value.get(net):
                        good += 1
                    else:
                        bad += 1
        return good, bad

    substitutions = []
    tainted = set()
    old_nets_by_unit = defaultdict(list)
    for net, (cell, pin) in old_gates.driver.items():
        if cell in old_gates.gates and net in db_nets and entropy_ok(old_value.get(net, 0)):
            old_nets_by_unit[unit_of(cell)].append(net)

    old_signatures = {}
    for net, signature in old_value.items():
        if net in db_nets:
            old_signatures.setdefault(signature, net)

    old_by_value = defaultdict(list)
    for net in old_gates.driver:
        if net in db_nets and old_gates.driver[net][0] in old_gates.gates:
            old_by_value[old_value.get(net)].append(net)
    new_by_value = {}
    for net, value in new_value.items():
        driver = new_gates.driver.get(net)
        if driver is not None:
            new_by_value.setdefault(value, net)

    old_by_value_nets = [net for nets in old_by_value.values() for net in nets]

    def state(name):
        return random_bits("state:" + local_name(name, None).replace("\\[", "[").replace("\\]", "]")
                           .replace("[", "\\[").replace("]", "\\]"), width)

    def shared_net(name):
        for key in (name, name.replace("[", "\\[").replace("]", "\\]")):
            if old.find(key) in old_value:
                return old_value[old.find(key)]
        raise KeyError(name)

    # A net downstream of a register that only one netlist has is never a cut:
    # its function can differ from an old net's in states that random patterns
    # seldom reach.
    new_only = set()
    for name in added:
        cell = new_registers[name]
        for pin in ("QN", "Q"):
            if pin in new.cells[cell][1]:
                new_only |= new_gates.fanout(new.find(new.cells[cell][1][pin]))
    old_only = set()
    for name in removed:
        cell = old_registers[name]
        for pin in ("QN", "Q"):
            if pin in old.cells[cell][1]:
                old_only |= old_gates.fanout(old.find(old.cells[cell][1][pin]))
    print(f"nets downstream of added registers {len(new_only)}, of removed registers {len(old_only)}")

    # Nets between units carry the same name in both netlists. Where one of
    # them has a new function, its old net takes the new function from a new
    # driver, and the logic of the other units behind it stays as released.
    top_ports = set(top_inputs) | set(top_outputs)
    boundary = []
    for net, (cell, pin) in old_gates.driver.items():
        if "/" in net or net in top_ports or net not in db_nets or cell not in old_gates.gates:
            continue
        counterpart = new.find(net)
        if counterpart not in new_value:
            continue
        # an output of a changed unit is given its new function even where the
        # patterns find no difference, which a rare state can hide
        if new_value[counterpart] == old_value.get(net) \
                and (unit_of(cell) not in changed_units or counterpart not in new_only):
            continue
        boundary.append((net, counterpart))
    for net, counterpart in boundary:
        old_value[net] = new_value[counterpart]
    old_gates.propagate(old_value, [net for net, counterpart in boundary])
    for net, counterpart in boundary:
        substitutions.append((net, counterpart, False))
        tainted |= old_gates.fanout(net) | {net}
    print(f"nets between units given their new function: {len(boundary)}")

    scope = {}
    exec(open(arguments.points).read(), scope)
    tried = 0
    for label, old_function, new_function in scope["points"](state, shared_net, width):
        tried += 1
        group = [(net, False) for net in old_by_value.get(old_function, []) if net not in tainted]
        group += [(net, True) for net in old_by_value.get(~old_function & mask, []) if net not in tainted]
        if new_function in new_by_value:
            target, inverted = new_by_value[new_function], False
        elif (~new_function & mask) in new_by_value:
            target, inverted = new_by_value[~new_function & mask], True
        else:
            target = None
        if not group or target is None:
            nearest = min((min(bin(old_value[net] ^ function).count("1") for function in (old_function, new_function)), net)
                          for net in old_by_value_nets if net not in tainted)
            print(f"point {label}: {len(group)} old nets, new net {'missing' if target is None else target}, "
                  f"nearest old net {nearest[1]} at {nearest[0]} of {width}")
            continue
        previous = {net: old_value[net] for net, flip in group}
        for net, flip in group:
            old_value[net] = (~new_function & mask) if flip else new_function
        saved = old_gates.propagate(old_value, [net for net, flip in group])
        moved = set(saved) | set(previous)
        gained = 0
        broken = 0
        for moved_net in moved:
            was = saved.get(moved_net, previous.get(moved_net))
            now = old_value[moved_net]
            for key in old_sink_of_net.get(moved_net, []):
                if key not in new_sinks:
                    continue
                target_value = new_value.get(new_sinks[key])
                if was != target_value and now == target_value:
                    gained += 1
                if was == target_value and now != target_value:
                    broken += 1
        print(f"point {label}: {len(group)} old nets, new net {target}, {gained} sinks equal, {broken} broken")
        if broken == 0:
            for net, flip in group:
                substitutions.append((net, target, inverted != flip))
                tainted |= old_gates.fanout(net) | {net}
            continue
        for moved_net, value in saved.items():
            old_value[moved_net] = value
        for net, value in previous.items():
            old_value[net] = value
    print(f"rectification: {tried} trials, {len(substitutions)} substitutions")

    remaining = differing()
    print(f"differing sinks after rectification {len(remaining)}")


    # the rest is rebuilt from the new netlist, cut at nets equal to old ones
    by_signature = {}
    for net, signature in old_value.items():
        if net in db_nets and net not in tainted and net not in old_only and entropy_ok(signature):
            previous = by_signature.get(signature)
            if previous is None or (net.count("/"), len(net)) < (previous.count("/"), len(previous)):
                by_signature[signature] = net

    resolved = {}
    resolved_exact = {}
    imported = {}
    inverters = {}
    counter = [0]

    def fresh(stem, near):
        counter[0] += 1
        unit = unit_of(near)
        return f"{unit}/{arguments.prefix}{stem}{counter[0]}" if unit else f"{arguments.prefix}{stem}{counter[0]}"

    def register_net(cell, pin):
        name = register_name(cell)
        if name in old_registers:
            old_cell = old_registers[name]
            old_net = old.find(old.cells[old_cell][1][pin])
            if old_net not in db_nets:
                raise RuntimeError(f"register {old_cell} {pin} has no net in the database")
            return ("old", old_net)
        return ("new", f"{arguments.prefix}q_{name.replace('/', '_')}")

    def resolve(net, exact=False):
        memo = resolved_exact if exact else resolved
        if net in memo:
            return memo[net]
        signature = new_value.get(net) if not exact else None
        driver = new_gates.driver.get(net)
        if net.startswith("const"):
            result = ("const", new.constants.get(net, 0))
        elif driver and new.cells[driver[0]][0].startswith("TIE"):
            result = ("const", 1 if driver[1] == "H" else 0)
        elif driver and is_state(new.cells[driver[0]][0]):
            result = register_net(*driver)
        elif net in top_inputs:
            result = ("old", net)
        elif driver and driver[0] not in new_gates.gates:
            cell, pin = driver
            result = ("old", old.find(old.cells[cell][1][pin]))
        elif signature is not None and net not in new_only and signature in by_signature:
            result = ("old", by_signature[signature])
        elif signature is not None and net not in new_only and (~signature & mask) in by_signature:
            source = by_signature[~signature & mask]
            if source not in inverters:
                name = fresh("inv", source)
                inverters[source] = name
                imported[name] = ("INVx1_ASAP7_75t_L", {"A": ("old", source), "Y": ("new", name + "_y")})
            result = ("new", inverters[source] + "_y")
        elif driver is None:
            raise RuntimeError(f"net {net} of the new netlist has no driver")
        else:
            cell, pin = driver
            kind, pins = new.cells[cell]
            name = fresh("c", cell)
            connections = {}
            for other_pin, other_net in pins.items():
                if other_pin not in functions[kind].get("_inputs", []):
                    connections[other_pin] = ("new", name + "_" + other_pin.lower())
                    memo[new.find(other_net)] = connections[other_pin]
            imported[name] = (kind, connections)
            for other_pin in functions[kind].get("_inputs", []):
                if other_pin in pins:
                    connections[other_pin] = resolve(new.find(pins[other_pin]), exact)
            return memo[net]
        memo[net] = result
        return result

    drives = []
    for net, target, inverted in substitutions:
        drives.append((net, resolve(target), inverted))
    moves = []
    for key in remaining:
        name, pin = key
        source = resolve(new_sinks[key], key in whole)
        if name == "port":
            drives.append((pin, source, False))
        elif (name, pin) in old_sinks and name in old_registers:
            moves.append((old_registers[name], pin, source))
        else:
            moves.append((name, pin, source))
    for name in added:
        cell = new_registers[name]
        kind, pins = new.cells[cell]
        imported[cell] = (kind, {"CLK": ("clock", new.find(pins["CLK"])),
                                 "D": resolve(new.find(pins["D"])),
                                 "QN": register_net(cell, "QN")})

    def net_expression(reference):
        kind, name = reference
        if kind == "old":
            return "[old_net {" + name + "}]"
        if kind == "new":
            return "[new_net {" + name + "}]"
        if kind == "const":
            return "[tie_net " + str(name) + " {" + "}]"
        raise ValueError(reference)

    masters = defaultdict(int)
    out = []
    for name, (kind, connections) in sorted(imported.items()):
        master = "SDFHx1_ASAP7_75t_L" if kind.startswith("DFFHQN") else kind
        masters[(unit_of(name), master)] += 1
        out.append(f"add_cell {{{name}}} {master}")
        for pin, reference in sorted(connections.items()):
            if reference[0] == "clock":
                out.append(f"connect_clock {{{name}}} {{{reference[1]}}}")
            else:
                out.append(f"connect_pin {{{name}}} {pin} {net_expression(reference)}")
    for net, source, inverted in drives:
        out.append(f"drive_net {{{net}}} {net_expression(source)} {int(inverted)}")
    for cell, pin, source in moves:
        out.append(f"move_pin {{{cell}}} {pin} {net_expression(source)}")
    for name in removed:
        out.append(f"remove_register {{{old_registers[name]}}}")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(out) + "\n")

    with open(arguments.summary, "w") as handle:
        handle.write(f"sinks differing {len(first_difference)}, after rectification {len(remaining)}\n")
        handle.write(f"nets given a new driver {len(substitutions)}\n")
        for net, target, inverted in substitutions:
            handle.write(f"  driven {net}{' inverted' if inverted else ''}\n")
        handle.write(f"registers added {len(added)}\n")
        for name in added:
            handle.write(f"  added {new_registers[name]}\n")
        handle.write(f"registers removed {len(removed)}\n")
        for name in removed:
            handle.write(f"  removed {old_registers[name]}\n")
        handle.write(f"cells added {len(imported)}\n")
        for (unit, master), count in sorted(masters.items()):
            handle.write(f"  {unit or 'top'} {master} {count}\n")
        handle.write(f"pins moved {len(moves)}\n")
        for cell, pin, source in moves:
            handle.write(f"  moved {cell} {pin}\n")
    print(f"cells added {len(imported)}, nets given a new driver {len(substitutions)}, pins moved {len(moves)}")


if __name__ == "__main__":
    sys.exit(main())
