#!/usr/bin/env python3
"""Functional ECO plan from two synthesized netlists of the same top"""

import argparse
import gzip
import hashlib
import re
import subprocess
import sys
from pathlib import Path

# Cells that start or end a cone: flops, latches, clock gates, macros
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fakeregfile|fpi_lane)")


def fail(message):
    print(f"eco_cones: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_liberty(liberty_files):
    """Pin directions and output functions of every cell in the Liberty files"""
    directions = {}
    functions = {}
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    pin_re = re.compile(r"^\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    bus_re = re.compile(r"^\s*bus\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    dir_re = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
    function_re = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = cell_re.match(line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = pin_re.match(line) or bus_re.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = dir_re.match(line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
                match = function_re.match(line)
                if match and cell and pin:
                    functions.setdefault(cell, {}).setdefault(pin, match.group(1))
    if not directions:
        fail("no cell found in the Liberty files")
    return directions, functions


class Expression:
    """A Liberty function (!, *, +, ^, parentheses, 0, 1) on bit-parallel integers"""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            fail(f"Liberty function not understood: {text}")
        self.position = 0
        self.tree = self.sum()
        if self.position != len(self.tokens):
            fail(f"Liberty function not understood: {text}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def sum(self):
        terms = [self.product()]
        while self.peek() == "+":
            self.take()
            terms.append(self.product())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def product(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", ")"):
            if self.peek() == "*":
                self.take()
            factors.append(self.exclusive())
        return ("and", factors) if len(factors) > 1 else factors[0]

    def exclusive(self):
        factors = [self.factor()]
        while self.peek() == "^":
            self.take()
            factors.append(self.factor())
        return ("xor", factors) if len(factors) > 1 else factors[0]

    def factor(self):
        token = self.take()
        if token == "!":
            return ("not", self.factor())
        if token == "(":
            inner = self.sum()
            if self.take() != ")":
                fail("unbalanced Liberty function")
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    def evaluate(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return mask ^ self.evaluate(values, mask, node[1])
        results = [self.evaluate(values, mask, child) for child in node[1]]
        value = results[0]
        for other in results[1:]:
            if kind == "and":
                value &= other
            elif kind == "or":
                value |= other
            else:
                value ^= other
        return value


class Bdd:
    """Reduced ordered BDDs with a node budget, for cones that simulation can't tell apart"""

    def __init__(self, budget):
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.variables = {}
        self.budget = budget

    def node(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.nodes) >= self.budget:
                raise MemoryError
            found = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = len(self.variables)
        return self.node(self.variables[key], 0, 1)

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        found = self.cache.get(key)
        if found is not None:
            return found
        top = min(self.nodes[x][0] for x in key)

        def cofactor(x, branch):
            entry = self.nodes[x]
            return (entry[2] if branch else entry[1]) if entry[0] == top else x

        found = self.node(top, self.ite(cofactor(f, 0), cofactor(g, 0), cofactor(h, 0)),
                          self.ite(cofactor(f, 1), cofactor(g, 1), cofactor(h, 1)))
        self.cache[key] = found
        return found

    def apply(self, tree, values):
        kind = tree[0]
        if kind == "pin":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.ite(self.apply(tree[1], values), 0, 1)
        result = self.apply(tree[1][0], values)
        for child in tree[1][1:]:
            other = self.apply(child, values)
            if kind == "and":
                result = self.ite(result, other, 0)
            elif kind == "or":
                result = self.ite(result, 1, other)
            else:
                result = self.ite(result, self.ite(other, 0, 1), other)
        return result


def strip_name(name):
    """Register name without Yosys's cell-type suffix ($_SDFFE_PN0P_ and so on)"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    """A flat gate-level netlist as Yosys writes it"""

    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.alias = {}
        self.widths = {}
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(\\?\S+?)\s*\(", text)
        if len(modules) != 1:
            fail(f"{path}: {len(modules)} modules; a flat netlist of one module is expected")
        body = text[text.index(";") + 1: text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            self.parse(statement, directions)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "output":
                    bits = self.bits(net)
                    for position, bit in enumerate(bits):
                        if bit in self.driver:
                            fail(f"{path}: {bit} has two drivers")
                        self.driver[bit] = (name, pin if len(bits) == 1 else f"{pin}#{position}")
        for port in self.inputs:
            self.driver[self.find(port)] = ("port", port)

    def parse(self, statement, directions):
        match = re.match(r"^(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s+)?(\\?\S+)$", statement)
        if match:
            kind, _, high, low, name = match.groups()
            name = name.lstrip("\\")
            width = None if high is None else (int(high), int(low))
            self.widths[name] = width
            bits = [name] if width is None else [f"{name}[{i}]" for i in range(min(width), max(width) + 1)]
            if kind == "input":
                self.inputs += bits
            elif kind == "output":
                self.outputs += bits
            elif kind == "inout":
                fail(f"{self.path}: inout port {name}")
            return
        match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement)
        if match:
            left = self.expand(match.group(1))
            right = self.expand(match.group(2))
            if len(left) != len(right):
                fail(f"{self.path}: assign of unequal widths: {statement}")
            for target, source in zip(left, right):
                self.alias[target] = source
            return
        match = re.match(r"^(\\?\S+)\s+(\\?\S+)\s*\((.*)\)$", statement)
        if not match:
            fail(f"{self.path}: statement not understood: {statement[:120]}")
        master, name, connections = match.groups()
        name = name.lstrip("\\")
        if master not in directions:
            fail(f"{self.path}: cell {name} of {master}, which no Liberty file gives")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", connections):
            if net:
                pins[pin] = net
        self.cells[name] = (master, pins)

    def expand(self, expression):
        """Bits of a net expression, most significant first"""
        expression = expression.strip()
        if expression.startswith("{"):
            bits = []
            for part in split_concat(expression[1:-1]):
                bits += self.expand(part)
            return bits
        match = re.match(r"^(\d+)'([bhd])([0-9a-fA-FxXzZ]+)$", expression)
        if match:
            width, base, digits = int(match.group(1)), match.group(2), match.group(3)
            if any(c in "xXzZ" for c in digits):
                return ["const:x"] * width
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"const:{(value >> i) & 1}" for i in reversed(range(width))]
        match = re.match(r"^(\\?[^\s\[]+)\s*\[(\d+):(\d+)\]$", expression)
        if match:
            name, high, low = match.group(1).lstrip("\\"), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        match = re.match(r"^(\\?[^\s\[]+)\s*\[(\d+)\]$", expression)
        if match:
            return [f"{match.group(1).lstrip(chr(92))}[{match.group(2)}]"]
        name = expression.lstrip("\\").strip()
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def bits(self, net):
        return [self.find(bit) for bit in self.expand(net)]

    def find(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 100:
                fail(f"{self.path}: assign loop at {bit}")
        return bit

    def pin_bit(self, cell, pin):
        bits = self.bits(self.cells[cell][1][pin])
        if len(bits) != 1:
            fail(f"{self.path}: pin {cell}/{pin} is {len(bits)} bits wide")
        return bits[0]


def split_concat(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


class Cones:
    """Values of every net under random register outputs and ports, bit-parallel"""

    def __init__(self, netlist, directions, functions, patterns, seed):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.seed = seed
        self.memo = {}
        self.parsed = {}
        self.fixed = {}

    def fix(self, values):
        """Hold some register pins or ports at 0 or 1 in every pattern"""
        self.fixed = values
        self.memo = {}

    def random(self, key):
        """The same random word for the same register pin or port in every netlist"""
        if key in self.fixed:
            return self.mask if self.fixed[key] else 0
        stream = hashlib.shake_256(f"{self.seed}:{key}".encode()).digest(self.patterns // 8)
        return int.from_bytes(stream, "little")

    def value(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.source(current)
            if source[0] == "const":
                self.memo[current] = self.mask if source[1] == "const:1" else 0
                stack.pop()
                continue
            if source[0] != "cell":
                self.memo[current] = self.random(source)
                stack.pop()
                continue
            cell, pin = source[1], source[2]
            master, pins = self.netlist.cells[cell]
            inputs = {name: self.netlist.pin_bit(cell, name) for name in pins
                      if self.directions[master].get(name) == "input"}
            missing = [input_bit for input_bit in inputs.values() if input_bit not in self.memo]
            if missing:
                if len(stack) > 200000:
                    fail("combinational loop")
                stack += missing
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                fail(f"{master}/{pin} has no Liberty function")
            if function not in self.parsed:
                self.parsed[function] = Expression(function)
            values = {name: self.memo[input_bit] for name, input_bit in inputs.items()}
            self.memo[current] = self.parsed[function].evaluate(values, self.mask)
            stack.pop()
        return self.memo[bit]

    def walk(self, bit, memo, leaf, gate):
        """Evaluate the cone of a bit bottom-up, without recursion"""
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.source(current)
            if source[0] != "cell":
                memo[current] = leaf(source)
                stack.pop()
                continue
            cell, pin = source[1], source[2]
            master, pins = self.netlist.cells[cell]
            inputs = {name: self.netlist.pin_bit(cell, name) for name in sorted(pins)
                      if self.directions[master].get(name) == "input"}
            missing = [input_bit for input_bit in inputs.values() if input_bit not in memo]
            if missing:
                if len(stack) > 200000:
                    fail("combinational loop")
                stack += missing
                continue
            memo[current] = gate(master, pin, {name: memo[input_bit] for name, input_bit in inputs.items()})
            stack.pop()
        return memo[bit]

    def structure(self, bit):
        """A hash of the cone's cells and wiring, free of instance and net names"""
        if not hasattr(self, "hashes"):
            self.hashes = {}
        return self.walk(bit, self.hashes, lambda source: digest(source),
                         lambda master, pin, inputs: digest((master, pin, sorted(inputs.items()))))

    def function(self, bit, bdd, memo):
        """The cone's function as a BDD over register outputs and ports"""

        def leaf(source):
            if source[0] == "const":
                return 1 if source[1] == "const:1" else 0
            return bdd.variable(source)

        def gate(master, pin, inputs):
            function = self.functions[master][pin]
            if function not in self.parsed:
                self.parsed[function] = Expression(function)
            return bdd.apply(self.parsed[function].tree, inputs)

        return self.walk(bit, memo, leaf, gate)

    def source(self, bit):
        """What drives a bit: a constant, a port, a register pin or a logic cell"""
        if bit.startswith("const:"):
            if bit == "const:x":
                fail("an undefined constant in the netlist")
            return ("const", bit)
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return ("undriven", bit)
        cell, pin = driver
        if cell == "port":
            return ("port", pin)
        master = self.netlist.cells[cell][0]
        if SEQUENTIAL.match(master):
            return ("register", strip_name(cell), pin)
        return ("cell", cell, pin)


def write_blif(path, netlist, cones, points, outputs):
    """The cones of some endpoints as BLIF for ABC, inputs named by register pin or port"""
    names = {}

    def net_name(bit):
        source = cones.source(bit)
        if source[0] in ("register", "port"):
            return "in_" + re.sub(r"[^A-Za-z0-9_]", "_", "_".join(source[1:])) + "_" + digest(source)[:8]
        if source[0] == "const":
            return "const_" + source[1][-1]
        if source[0] == "undriven":
            fail(f"{netlist.path}: {bit} has no driver")
        return names.setdefault(bit, f"n{len(names)}")

    lines = []
    used_inputs = set()
    for cell in cone_cells(netlist, cones, points.values()):
        master, pins = netlist.cells[cell]
        pin_names = sorted(name for name in pins if cones.directions[master].get(name) == "input")
        for pin in sorted(pins):
            if cones.directions[master].get(pin) != "output":
                continue
            function = Expression(cones.functions[master][pin])
            inputs = [net_name(netlist.pin_bit(cell, name)) for name in pin_names]
            used_inputs.update(name for name in inputs if name.startswith("in_"))
            lines.append(" ".join([".names"] + inputs + [net_name(netlist.pin_bit(cell, pin))]))
            for row in range(1 << len(pin_names)):
                values = {name: (row >> index) & 1 for index, name in enumerate(pin_names)}
                if function.evaluate(values, 1):
                    lines.append("".join(str((row >> index) & 1) for index in range(len(pin_names))) + " 1"
                                 if pin_names else "1")
    for key in sorted(points):
        driver = net_name(points[key])
        used_inputs.update([driver] if driver.startswith("in_") else [])
        lines += [f".names {driver} {outputs[key]}", "1 1"]
    header = [".model cones", ".inputs " + " ".join(sorted(used_inputs)),
              ".outputs " + " ".join(outputs[key] for key in sorted(points)),
              ".names const_0", ".names const_1", "1"]
    Path(path).write_text("\n".join(header + lines + [".end"]) + "\n")


def abc_compare(work, base, base_cones, base_points, new, new_cones, new_points, keys, seconds):
    """Endpoints among keys that ABC shows to differ, one counterexample a round"""
    work.mkdir(parents=True, exist_ok=True)
    left = list(keys)
    differ = []
    for round_number in range(1, len(keys) + 2):
        if not left:
            return differ
        outputs = {key: f"out_{index}" for index, key in enumerate(sorted(left))}
        write_blif(work / "base.blif", base, base_cones, {key: base_points[key] for key in left}, outputs)
        write_blif(work / "new.blif", new, new_cones, {key: new_points[key] for key in left}, outputs)
        log = work / f"cec_{round_number}.log"
        command = ["timeout", str(seconds), "yosys-abc", "-c",
                   f"cec {work / 'base.blif'} {work / 'new.blif'}"]
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, check=False)
        text = log.read_text()
        if result.returncode != 0:
            fail(f"ABC stopped or timed out with code {result.returncode} (see {log})")
        if "Networks are equivalent" in text:
            return differ
        found = re.search(r"Verification failed for at least \d+ outputs?:\s+(\S+)", text)
        if not found or "NOT EQUIVALENT" not in text:
            fail(f"ABC's verdict is not understood or undecided (see {log})")
        key = {name: key for key, name in outputs.items()}.get(found.group(1))
        if key is None:
            fail(f"ABC names an unknown output {found.group(1)} (see {log})")
        differ.append(key)
        left.remove(key)
    return differ


def matches(name, pattern):
    """Whether a name matches a pattern whose only wildcard is *"""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def digest(item):
    return hashlib.sha1(repr(item).encode()).hexdigest()


def endpoints(netlist, directions):
    """Every register or macro input pin and every output port, by stripped name"""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if not SEQUENTIAL.match(master):
            continue
        for pin in sorted(pins):
            if directions[master].get(pin) == "input":
                bits = netlist.bits(pins[pin])
                for position, bit in enumerate(bits):
                    points[(strip_name(name), pin if len(bits) == 1 else f"{pin}#{position}")] = bit
    for port in netlist.outputs:
        points[("port", port)] = netlist.find(port)
    return points


def cone_cells(netlist, cones, bits):
    """Logic cells in the fan-in of the bits, as far as registers, ports and constants"""
    cells = []
    seen = set()
    stack = list(bits)
    while stack:
        bit = stack.pop()
        source = cones.source(bit)
        if source[0] != "cell" or source[1] in seen:
            continue
        seen.add(source[1])
        cells.append(source[1])
        master, pins = netlist.cells[source[1]]
        for pin in pins:
            if cones.directions[master].get(pin) == "input":
                stack.append(netlist.pin_bit(source[1], pin))
    return sorted(cells)


def tcl_list(entries):
    """A Tcl list of lists, every field braced so that backslashes stay"""
    return "{" + " ".join("{" + " ".join("{" + field + "}" for field in entry) + "}" for entry in entries) + "}"


def database_name(name):
    """An instance name as the database writes it, brackets escaped"""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the released RTL")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", help="Tcl plan for the ECO stage")
    parser.add_argument("--prefix", default="eco1", help="prefix of the new cells' and nets' names")
    parser.add_argument("--patterns", type=int, default=8192, help="random patterns, a multiple of 8")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect", nargs="*", default=[],
                        help="registers (names without Yosys's suffix, * allowed) that may change; any other change stops")
    parser.add_argument("--bdd-nodes", type=int, default=1000000, help="BDD node budget per register bus")
    parser.add_argument("--work", default="/tmp/eco_cones", help="folder for ABC's files and logs")
    parser.add_argument("--seconds", type=int, default=600, help="time limit of each ABC proof")
    parser.add_argument("--only", nargs="*", default=[], help="endpoints (INSTANCE/PIN, * allowed) to compare")
    parser.add_argument("--compare-only", action="store_true",
                        help="compare the endpoints and write no plan; fail unless all are equal")
    args = parser.parse_args()

    print("eco_cones: reading Liberty pin directions and functions")
    directions, functions = read_liberty(args.liberty)
    print(f"eco_cones: reading {args.base}")
    base = Netlist(args.base, directions)
    print(f"eco_cones: reading {args.new}")
    new = Netlist(args.new, directions)

    # Compare ports and registers
    # A comparison of chosen endpoints, for example between a layout's
    # netlist and a synthesized one, allows scan ports, scan flops and lockup
    # latches that only one netlist has.
    base_registers = {strip_name(name): name for name, (master, _) in base.cells.items() if SEQUENTIAL.match(master)}
    new_registers = {strip_name(name): name for name, (master, _) in new.cells.items() if SEQUENTIAL.match(master)}
    if args.compare_only:
        if not args.only:
            fail("--compare-only needs --only")
    elif sorted(base.inputs) != sorted(new.inputs) or sorted(base.outputs) != sorted(new.outputs):
        fail("the two netlists have different ports")
    elif set(base_registers) != set(new_registers):
        added = sorted(set(new_registers) - set(base_registers))
        removed = sorted(set(base_registers) - set(new_registers))
        fail(f"registers differ: {len(added)} new ({added[:5]}), {len(removed)} gone ({removed[:5]})")
    else:
        for key in base_registers:
            if base.cells[base_registers[key]][0] != new.cells[new_registers[key]][0]:
                fail(f"register {key} changes its cell")
    print(f"eco_cones: {len(base.inputs)} inputs, {len(base.outputs)} outputs and "
          f"{len(base_registers)} registers in both netlists")

    # Find the endpoints whose next state differs
    # Endpoints with the same cone structure in both netlists are equal.
    # The others are simulated with the same random words on register
    # outputs and ports in both netlists, and any that differ have changed.
    # The rest are compared as BDDs, and an endpoint that the node budget
    # leaves undecided stops the script.
    base_cones = Cones(base, directions, functions, args.patterns, args.seed)
    new_cones = Cones(new, directions, functions, args.patterns, args.seed)
    base_points = endpoints(base, directions)
    new_points = endpoints(new, directions)
    if set(base_points) != set(new_points) and not args.compare_only:
        fail("the register and macro pins differ between the netlists")
    selected = [key for key in sorted(base_points)
                if not args.only or any(matches(f"{key[0]}/{key[1]}", pattern) for pattern in args.only)]
    if not selected:
        fail("no endpoint matches --only")
    missing = [key for key in selected if key not in new_points]
    if missing:
        fail(f"{len(missing)} chosen endpoints are not in {args.new}: {missing[:5]}")
    restructured = [key for key in selected
                    if base_cones.structure(base_points[key]) != new_cones.structure(new_points[key])]
    print(f"eco_cones: {len(restructured)} of {len(selected)} endpoints have a cone of another structure")
    changed = [key for key in restructured
               if base_cones.value(base_points[key]) != new_cones.value(new_points[key])]
    print(f"eco_cones: {len(changed)} of them differ in {args.patterns} random patterns")
    # Compare the rest as BDDs, register by register bus
    groups = {}
    for key in restructured:
        if key not in changed:
            groups.setdefault((re.sub(r"\[\d+\]$", "", key[0]), key[1]), []).append(key)
    undecided = []
    proved = 0
    for group, keys in sorted(groups.items()):
        bdd = Bdd(args.bdd_nodes)
        base_memo = {}
        new_memo = {}
        try:
            for key in keys:
                if base_cones.function(base_points[key], bdd, base_memo) == new_cones.function(new_points[key], bdd, new_memo):
                    proved += 1
                else:
                    changed.append(key)
        except MemoryError:
            undecided += [key for key in keys if key not in changed]
    print(f"eco_cones: BDDs prove {proved} equal and show {len(changed)} different; "
          f"{len(undecided)} left to ABC")

    # Hand what the BDDs leave to ABC's equivalence check
    if undecided:
        differ = abc_compare(Path(args.work), base, base_cones, base_points, new, new_cones, new_points,
                             undecided, args.seconds)
        changed += differ
        print(f"eco_cones: ABC proves {len(undecided) - len(differ)} equal and shows {len(differ)} different")
    changed.sort()
    print(f"eco_cones: {len(changed)} endpoints differ in all")
    for key in changed:
        print(f"eco_cones: changed {key[0]}/{key[1]}")
    if args.compare_only:
        if changed:
            fail(f"{len(changed)} endpoints differ")
        print(f"eco_cones: all {len(selected)} endpoints compared are equal")
        return
    unexpected = [key for key in changed
                  if key[0] == "port" or not any(matches(key[0], pattern) for pattern in args.expect)]
    if unexpected:
        fail(f"{len(unexpected)} endpoints change outside the expected registers: {unexpected[:8]}")
    if not changed:
        fail("no endpoint changes: the patch has no effect on the netlist")

    # Collect the new cones and their boundary
    # Cells and nets get names of their own, since Yosys's numbered names
    # also stand in the routed database for other objects.
    bits = [new_points[key] for key in changed]
    cells = cone_cells(new, new_cones, bits)
    print(f"eco_cones: {len(cells)} logic cells in the new fan-in cones")
    cell_names = {cell: f"{args.prefix}_{index}" for index, cell in enumerate(cells)}
    net_names = {}
    nets = set()
    connections = []
    boundary = {}
    for cell in cells:
        master, pins = new.cells[cell]
        for pin in sorted(pins):
            bit = new.pin_bit(cell, pin)
            source = new_cones.source(bit)
            if source[0] == "cell":
                nets.add(bit)
                net_names.setdefault(bit, f"{args.prefix}_net_{len(net_names)}")
                connections.append((cell_names[cell], pin, "net", net_names[bit]))
            elif source[0] == "register":
                if "#" in source[2]:
                    fail(f"cone input {bit} comes from a bus pin of a macro, {source[1]}/{source[2]}")
                register = base_registers[source[1]]
                boundary[bit] = f"pin {register} {source[2]}"
                connections.append((cell_names[cell], pin, "pin", database_name(register), source[2]))
            elif source[0] == "port":
                connections.append((cell_names[cell], pin, "port", source[1]))
            elif source[0] == "const" and source[1] in ("const:0", "const:1"):
                connections.append((cell_names[cell], pin, "const", source[1][-1]))
            else:
                fail(f"cone input {bit} of {cell}/{pin} is {source[0]}")
    endpoints_plan = []
    for key in changed:
        source = new_cones.source(new_points[key])
        register = base_registers[key[0]]
        if source[0] == "cell":
            endpoints_plan.append((database_name(register), key[1], "net", net_names[new_points[key]]))
        elif source[0] == "register":
            endpoints_plan.append((database_name(register), key[1], "pin", database_name(base_registers[source[1]]), source[2]))
        elif source[0] == "const" and source[1] in ("const:0", "const:1"):
            endpoints_plan.append((database_name(register), key[1], "const", source[1][-1]))
        else:
            fail(f"endpoint {key} is driven by {source[0]}")

    # Write the plan
    if not args.plan:
        fail("--plan is needed unless --compare-only is given")
    with open(args.plan, "w") as plan:
        plan.write("# ECO plan written by scripts/eco_cones.py\n")
        # Name the netlists without their folder, so that a checkout elsewhere
        # writes the same plan
        plan.write(f"# base {Path(args.base).parent.name}/{Path(args.base).name}\n"
                   f"# new {Path(args.new).parent.name}/{Path(args.new).name}\n")
        plan.write("set eco_cells " + tcl_list((cell_names[cell], new.cells[cell][0]) for cell in cells) + "\n")
        plan.write("set eco_connections " + tcl_list(connections) + "\n")
        plan.write("set eco_endpoints " + tcl_list(endpoints_plan) + "\n")
    print(f"eco_cones: wrote {args.plan}: {len(cells)} cells, {len(nets)} internal nets, "
          f"{len(boundary)} register outputs in, {len(endpoints_plan)} endpoints")


if __name__ == "__main__":
    main()
