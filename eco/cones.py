#!/usr/bin/env python3
"""Registers of a new netlist whose fan-in cone differs from the old netlist's, with their cones."""

import argparse
import glob
import gzip
import hashlib
import re
import sys
from pathlib import Path

# Synthesis appends the kind of the inferred flop to a register's name ($_DFF_P_, $_SDFFE_PP0P_).
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
DRIVE = re.compile(r"^([A-Za-z0-9]+?)x(p?\d\w*)_ASAP7_75t_(L|R|SL|SRAM)$")
SCAN_TWIN = re.compile(r"^DFF([HL])Q(N?)(x\d)_ASAP7_75t_(\w+)$")


class NetlistError(Exception):
    pass


# Liberty
# Only what the cones need: pin directions, bus widths, clock pins, and whether a cell
# stores state, is a tie or has no function (a macro or a hardened block).
class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.clock_pins = set()
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.buses = {}

    @property
    def inputs(self):
        return sorted(pin for pin, direction in self.direction.items() if direction == "input")

    @property
    def outputs(self):
        return sorted(pin for pin, direction in self.direction.items() if direction == "output")

    def kind(self):
        if self.sequential:
            return "register"
        if not self.inputs and len(self.outputs) == 1:
            return "constant"
        if self.outputs and all(pin in self.functions for pin in self.outputs):
            return "gate"
        return "block"

    def constant_value(self):
        function = self.functions.get(self.outputs[0], "")
        if function in ("0", "1"):
            return int(function)
        if self.name.startswith("TIEHI"):
            return 1
        if self.name.startswith("TIELO"):
            return 0
        raise NetlistError(f"{self.name} has no input and no constant function")


LIBERTY_TOKEN = re.compile(r"""
    (?P<open>(?P<group>\w+)\s*\((?P<name>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<attribute>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}"]*?)\s*;)
  | (?P<complex>\w+\s*\([^)]*\)\s*;)
""", re.X)


def read_liberty(path, cells):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    types = {}
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("open"):
            kind, name = match.group("group"), match.group("name").strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cells[name] = Cell(name)
            elif kind == "type":
                types[name] = {}
            elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and len(stack) >= 2 \
                    and stack[-2][0] == "cell":
                cells[stack[-2][1]].sequential = True
            continue
        if match.group("close"):
            if not stack:
                raise NetlistError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        if not match.group("attribute") or not stack:
            continue
        key, value = match.group("key"), match.group("value").strip().strip('"').strip()
        kind, name = stack[-1]
        if kind == "type" and key in ("bit_from", "bit_to"):
            types[name][key] = int(value)
        elif kind == "cell" and key == "clock_gating_integrated_cell":
            cells[name].sequential = True
            cells[name].clock_gate = True
        elif kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
            owner = stack[-2] if stack[-2][0] == "cell" else stack[-3]
            cell = cells[owner[1]]
            if kind == "bus" and key == "bus_type":
                cell.buses[name] = value
            elif key == "direction":
                cell.direction[name] = value
            elif kind == "pin" and key == "function":
                cell.functions[name] = value
            elif key == "clock" and value == "true":
                cell.clock_pins.add(name)
    if stack:
        raise NetlistError(f"{path}: unbalanced braces")

    # Bus pins become bit pins, with the bus's direction.
    for cell in cells.values():
        for bus, type_name in list(cell.buses.items()):
            if not isinstance(type_name, str):
                continue
            bus_type = types.get(type_name, {})
            if "bit_from" not in bus_type or "bit_to" not in bus_type:
                raise NetlistError(f"{path}: bus {bus} of {cell.name} has no type {type_name}")
            step = -1 if bus_type["bit_from"] > bus_type["bit_to"] else 1
            bits = list(range(bus_type["bit_from"], bus_type["bit_to"] + step, step))
            cell.buses[bus] = bits
            direction = cell.direction.pop(bus, None)
            for bit in bits:
                cell.direction.setdefault(f"{bus}[{bit}]", direction)


# Netlist
# A flat structural netlist: ports, wires, instances with named connections, and
# assignments of one net to another. Any other statement fails.
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.X)


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group(0)
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind != "space":
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path, cells, record=None):
        self.path = path
        self.cells = cells
        self.sources = read_record(record) if record else None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}
        tokens = tokenize(Path(path).read_text(), path)
        self.parse(tokens)
        self.connect()

    def parse(self, tokens):
        position = 0
        modules = 0

        def statement(start):
            end = start
            while end < len(tokens) and tokens[end][1] != ";":
                end += 1
            if end == len(tokens):
                raise NetlistError(f"{self.path}:{tokens[start][2]}: statement without ';'")
            return tokens[start:end], end + 1

        while position < len(tokens):
            kind, word, line = tokens[position]
            if word == "endmodule":
                position += 1
                continue
            body, position = statement(position)
            try:
                if word == "module":
                    modules += 1
                    if modules > 1:
                        raise NetlistError("more than one module; the netlist must be flat")
                elif word in ("input", "output", "inout", "wire"):
                    self.declaration(body)
                elif word == "assign":
                    self.assignment(body)
                elif kind == "name":
                    self.instance(body)
                else:
                    raise NetlistError(f"unexpected '{word}'")
            except (NetlistError, IndexError, ValueError) as error:
                raise NetlistError(f"{self.path}:{line}: cannot read the statement ({error})") from None
        if modules != 1:
            raise NetlistError(f"{self.path}: no module")

    def declaration(self, body):
        direction = body[0][1]
        rest = body[1:]
        bits = [None]
        if rest and rest[0][1] == "[":
            high, low = int(rest[1][1]), int(rest[3][1])
            if [token[1] for token in rest[:5]] != ["[", rest[1][1], ":", rest[3][1], "]"]:
                raise NetlistError("bad range")
            step = -1 if high > low else 1
            bits = list(range(high, low + step, step))
            rest = rest[5:]
        names = [token[1] for token in rest if token[1] != ","]
        if len(names) != (len(rest) + 1) // 2 or any(token[0] != "name" for token in rest[::2]):
            raise NetlistError("bad list of names")
        for name in names:
            self.widths[name] = bits
            if direction != "wire":
                for bit in bits:
                    self.ports[name if bit is None else f"{name}[{bit}]"] = direction

    def expression(self, tokens):
        """Bits of a connection, most significant first."""
        if not tokens:
            return []
        if tokens[0][1] == "{":
            if tokens[-1][1] != "}":
                raise NetlistError("open concatenation")
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token[1] == "," and depth == 0:
                    bits += self.expression(part)
                    part = []
                    continue
                depth += {"{": 1, "}": -1}.get(token[1], 0)
                part.append(token)
            return bits + self.expression(part)
        if tokens[0][0] == "number":
            match = re.match(r"^(\d+)'[bB]([01]+)$", tokens[0][1])
            if len(tokens) != 1 or not match or len(match.group(2)) != int(match.group(1)):
                raise NetlistError(f"constant {tokens[0][1]} is not a plain binary one")
            return [f"<constant {bit}>" for bit in match.group(2)]
        if tokens[0][0] != "name":
            raise NetlistError(f"unexpected '{tokens[0][1]}'")
        name = tokens[0][1]
        if len(tokens) == 4 and [token[1] for token in (tokens[1], tokens[3])] == ["[", "]"]:
            return [f"{name}[{int(tokens[2][1])}]"]
        if len(tokens) != 1:
            raise NetlistError(f"unexpected part select of {name}")
        bits = self.widths.get(name, [None])
        return [name if bit is None else f"{name}[{bit}]" for bit in bits]

    def assignment(self, body):
        equals = [index for index, token in enumerate(body) if token[1] == "="]
        if len(equals) != 1:
            raise NetlistError("assignment without one '='")
        left = self.expression(body[1:equals[0]])
        right = self.expression(body[equals[0] + 1:])
        if len(left) != len(right):
            raise NetlistError("assignment of unequal widths")
        for target, source in zip(left, right):
            self.alias[target] = source

    def instance(self, body):
        master, name = body[0][1], body[1][1]
        if body[1][0] != "name" or body[2][1] != "(" or body[-1][1] != ")":
            raise NetlistError(f"bad instance {name}")
        if master not in self.cells:
            raise NetlistError(f"{master} is in no Liberty given")
        if name in self.instances:
            raise NetlistError(f"instance {name} twice")
        cell = self.cells[master]
        connections = {}
        inner = body[3:-1]
        position = 0
        while position < len(inner):
            if inner[position][1] == ",":
                position += 1
                continue
            if inner[position][1] != "." or inner[position + 2][1] != "(":
                raise NetlistError(f"{name}: connections must be named")
            pin = inner[position + 1][1]
            depth = 0
            end = position + 2
            while True:
                depth += {"(": 1, ")": -1}.get(inner[end][1], 0)
                if depth == 0:
                    break
                end += 1
            bits = self.expression(inner[position + 3:end])
            if pin in cell.buses:
                indexes = cell.buses[pin]
                if len(bits) != len(indexes):
                    raise NetlistError(f"{name}.{pin}: {len(bits)} bits for {len(indexes)}")
                for index, bit in zip(indexes, bits):
                    connections[f"{pin}[{index}]"] = bit
            elif pin in cell.direction:
                if len(bits) > 1:
                    raise NetlistError(f"{name}.{pin}: {len(bits)} bits on a scalar pin")
                if bits:
                    connections[pin] = bits[0]
            else:
                raise NetlistError(f"{master} has no pin {pin}")
            position = end + 1
        self.instances[name] = (master, connections)

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                raise NetlistError(f"{self.path}: assignments in a loop at {net}")
        return net

    def connect(self):
        self.driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[self.resolve(port)] = ("port", port)
        for name, (master, connections) in self.instances.items():
            cell = self.cells[master]
            for pin, net in list(connections.items()):
                net = self.resolve(net)
                connections[pin] = net
                if cell.direction.get(pin) == "output" and not net.startswith("<constant"):
                    if net in self.driver:
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif cell.direction.get(pin) not in ("input", "output"):
                    raise NetlistError(f"{self.path}: {name}.{pin} is neither input nor output")

    def kind(self, name):
        return self.cells[self.instances[name][0]].kind()

    def register_key(self, name):
        """The register's source name where synthesis recorded it, else its name without the flop kind.
        Clock gates are not in the record and keep their instance names."""
        if self.sources is None or self.cells[self.instances[name][0]].clock_gate:
            return register_key(name)
        if name not in self.sources:
            raise NetlistError(f"register {name} is not in the register record of {self.path}")
        return self.sources[name]


def read_record(path):
    sources = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 3:
            raise NetlistError(f"{path}:{number}: not a line of the register record")
        if fields[1] == "kept":
            sources[fields[2]] = fields[0]
    return sources


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def gate_type(master):
    match = DRIVE.match(master)
    return match.group(1) if match else master


# Cell functions
# Liberty's operators, from the highest precedence: ' and !, ^, * & and a space, + and |.
# A function becomes a tree of ("not", a), ("and", a, b), ("or", a, b), ("xor", a, b),
# pin names and the constants 0 and 1.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append("")
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise NetlistError(f"unbalanced function '{text}'")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = int(token)
        elif token and token not in "+|*&^)'":
            node = token
        else:
            raise NetlistError(f"cannot read the function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() not in ("", ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() != "":
        raise NetlistError(f"cannot read the function '{text}'")
    return tree


# Decision diagrams
# Reduced and ordered, with one table of nodes for each comparison. Two cones over the
# same variables have the same node exactly when they have the same function.
class TooLarge(Exception):
    pass


class Diagrams:
    def __init__(self, limit):
        self.limit = limit
        self.variable = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.cache = {}

    def node(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.variable) >= self.limit:
                raise TooLarge()
            found = len(self.variable)
            self.variable.append(variable)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = found
        return found

    def choose(self, test, then, otherwise):
        if test == 1 or then == otherwise:
            return then
        if test == 0:
            return otherwise
        if then == 1 and otherwise == 0:
            return test
        key = (test, then, otherwise)
        if key in self.cache:
            return self.cache[key]
        top = min(self.variable[test], self.variable[then], self.variable[otherwise])
        parts = []
        for side in (self.low, self.high):
            parts.append(self.choose(*(side[node] if self.variable[node] == top else node
                                       for node in (test, then, otherwise))))
        result = self.node(top, *parts)
        self.cache[key] = result
        return result

    def evaluate(self, tree, inputs):
        if isinstance(tree, int):
            return tree
        if isinstance(tree, str):
            return inputs[tree]
        operands = [self.evaluate(part, inputs) for part in tree[1:]]
        if tree[0] == "not":
            return self.choose(operands[0], 0, 1)
        if tree[0] == "and":
            return self.choose(operands[0], operands[1], 0)
        if tree[0] == "or":
            return self.choose(operands[0], 1, operands[1])
        return self.choose(operands[0], self.choose(operands[1], 0, 1), operands[1])


# Functional comparison
# A cone whose structure differs is compared by its function of the same leaves. A net
# whose structure both netlists hold alike may stand as a leaf as well, since it has the
# same function in both; that loses what it shares with the rest of the cone, so it is
# the second try. Where the diagrams grow past the limit the structural difference
# stands, so a cone is never taken as unchanged on a guess.
class Functions:
    def __init__(self, netlist, signatures, common):
        self.netlist = netlist
        self.signatures = signatures
        self.common = common
        self.cut = False
        self.trees = {}

    def leaf_key(self, net, root):
        leaf = self.signatures.leaf(net)
        if leaf is not None:
            return repr(leaf)
        if self.cut and net != root and self.signatures.of(net) in self.common:
            return "alike " + self.signatures.of(net)
        return None

    def leaves(self, root):
        """Leaves of a cone, in the order a walk from the root meets them."""
        found = {}
        seen = set()
        stack = [root]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.leaf_key(current, root)
            if key is not None:
                if not key.startswith("('constant'"):
                    found.setdefault(key, len(found))
                continue
            name, _ = self.netlist.driver[current]
            master, connections = self.netlist.instances[name]
            for pin in reversed(self.netlist.cells[master].inputs):
                stack.append(connections[pin])
        return list(found)

    def diagram(self, root, diagrams, order):
        memo = {}
        stack = [root]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.leaf_key(current, root)
            if key is not None:
                leaf = self.signatures.leaf(current)
                if leaf is not None and leaf[0] == "constant":
                    memo[current] = leaf[1]
                else:
                    memo[current] = diagrams.node(order[key], 0, 1)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, connections = self.netlist.instances[name]
            inputs = self.netlist.cells[master].inputs
            waiting = [connections[input_pin] for input_pin in inputs if connections[input_pin] not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            if (master, pin) not in self.trees:
                self.trees[master, pin] = parse_function(self.netlist.cells[master].functions[pin])
            memo[current] = diagrams.evaluate(self.trees[master, pin],
                                              {input_pin: memo[connections[input_pin]] for input_pin in inputs})
            stack.pop()
        return memo[root]


def natural(key):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", key)]


def same_function(old, old_net, new, new_net, limit):
    for cut in (False, True):
        old.cut = new.cut = cut
        new_leaves = new.leaves(new_net)
        old_leaves = old.leaves(old_net)
        walk = new_leaves + [key for key in old_leaves if key not in set(new_leaves)]
        for variables in (walk, sorted(walk, key=natural)):
            order = {key: index for index, key in enumerate(variables)}
            diagrams = Diagrams(limit)
            try:
                if old.diagram(old_net, diagrams, order) == new.diagram(new_net, diagrams, order):
                    return True
            except TooLarge:
                continue
    return False


# Cone signatures
# A net's signature is the gate type and the signatures of each input pin of its driver,
# down to registers, ports, macro and block pins and constants. Registers are known by
# their name without the flop kind, so a renamed flop is the same leaf.
class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        if net.startswith("<constant"):
            return ("constant", int(net[-2]))
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise NetlistError(f"{self.netlist.path}: net {net} has no driver")
        name, pin = driver
        if name == "port":
            return ("port", pin)
        kind = self.netlist.kind(name)
        if kind == "register":
            return ("register", self.netlist.register_key(name), pin)
        if kind == "block":
            return ("pin", name, pin)
        if kind == "constant":
            return ("constant", self.netlist.cells[self.netlist.instances[name][0]].constant_value())
        return None

    def of(self, net):
        if net in self.memo:
            if self.memo[net] is None:
                raise NetlistError(f"{self.netlist.path}: combinational loop through {net}")
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            self.memo[net] = repr(leaf)
            return self.memo[net]
        self.memo[net] = None
        name, pin = self.netlist.driver[net]
        master, connections = self.netlist.instances[name]
        parts = [gate_type(master), pin]
        for input_pin in self.netlist.cells[master].inputs:
            parts.append(f"{input_pin}={self.of(connections[input_pin]) if input_pin in connections else 'open'}")
        self.memo[net] = hashlib.sha1("|".join(parts).encode()).hexdigest()
        return self.memo[net]

    def endpoint(self, name):
        master, connections = self.netlist.instances[name]
        cell = self.netlist.cells[master]
        pins = {pin: self.of(connections[pin]) if pin in connections else "open" for pin in cell.inputs}
        return gate_type(master), pins


# Database names escape the brackets and the hierarchy divider of an escaped Verilog name.
def database_name(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def clean(name):
    return re.sub(r"\W+", "_", name).strip("_")


def tcl(value):
    text = str(value)
    if re.search(r"[{}]", text) or text.endswith("\\"):
        raise NetlistError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


class Cones:
    """The cones of the changed endpoints, as new gates and nets joined at named leaves."""

    def __init__(self, netlist, old_names):
        self.netlist = netlist
        self.old_names = old_names
        self.signatures = Signatures(netlist)
        self.gates = {}
        self.nets = {}
        self.leaves = {}
        # A net takes no cell's name, since a SPEF node NAME:N would read as a pin of the cell.
        self.used = {"eco_" + clean(name) for name in netlist.instances}

    def net_name(self, net):
        if net not in self.nets:
            base = "eco_" + clean(net)
            name = base
            number = 1
            while name in self.used:
                number += 1
                name = f"{base}_{number}"
            self.used.add(name)
            self.nets[net] = name
        return self.nets[net]

    def register_name(self, name):
        return database_name(self.old_names.get(self.netlist.register_key(name), name))

    def add(self, net):
        """Walks the cone behind a net and gives the net's name in the patch."""
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.nets:
                continue
            leaf = self.signatures.leaf(current)
            name = self.net_name(current)
            if leaf is not None:
                kind = leaf[0]
                if kind == "register":
                    driver, pin = self.netlist.driver[current]
                    self.leaves[name] = ("register", self.register_name(driver), pin)
                elif kind == "pin":
                    self.leaves[name] = ("pin", database_name(leaf[1]), leaf[2])
                else:
                    self.leaves[name] = (kind, leaf[1], "")
                continue
            driver, _ = self.netlist.driver[current]
            if driver in self.gates:
                continue
            master, connections = self.netlist.instances[driver]
            self.gates[driver] = master
            for pin in self.netlist.cells[master].inputs:
                if pin not in connections:
                    raise NetlistError(f"{driver}.{pin} is open in the cone of {net}")
                stack.append(connections[pin])
            for pin in self.netlist.cells[master].outputs:
                if pin in connections:
                    self.net_name(connections[pin])
        return self.nets[net]

    def gate_lines(self):
        lines = []
        for name, master in sorted(self.gates.items()):
            _, connections = self.netlist.instances[name]
            pins = []
            for pin, net in sorted(connections.items()):
                if net in self.nets:
                    direction = self.netlist.cells[master].direction[pin]
                    pins.append(f"{{{pin} {direction} {self.nets[net]}}}")
            lines.append(f"gate {tcl('eco_' + clean(name))} {master} {{{' '.join(pins)}}}")
        return lines

    def leaf_lines(self):
        return [f"leaf {net} {kind} {tcl(name)} {tcl(pin)}" for net, (kind, name, pin) in sorted(self.leaves.items())]


def compare(old, new, limit):
    old_registers = {}
    for name in old.instances:
        if old.kind(name) == "register":
            key = old.register_key(name)
            if key in old_registers:
                raise NetlistError(f"{old.path}: registers {old_registers[key]} and {name} cannot be told apart")
            old_registers[key] = name
    new_registers = {}
    for name in new.instances:
        if new.kind(name) == "register":
            key = new.register_key(name)
            if key in new_registers:
                raise NetlistError(f"{new.path}: registers {new_registers[key]} and {name} cannot be told apart")
            new_registers[key] = name

    old_signatures = Signatures(old)
    new_signatures = Signatures(new)
    old_nets = {net for net in old.driver if old.driver[net][0] != "port"}
    new_nets = {net for net in new.driver if new.driver[net][0] != "port"}
    common = {old_signatures.of(net) for net in old_nets} & {new_signatures.of(net) for net in new_nets}
    old_tables = Functions(old, old_signatures, common)
    new_tables = Functions(new, new_signatures, common)
    proved = set()
    changed = []
    for key, name in sorted(new_registers.items()):
        new_type, new_pins = new_signatures.endpoint(name)
        if key not in old_registers:
            changed.append((name, "new", sorted(new_pins)))
            continue
        old_type, old_pins = old_signatures.endpoint(old_registers[key])
        old_connections = old.instances[old_registers[key]][1]
        new_connections = new.instances[name][1]
        differing = []
        for pin in sorted(new_pins):
            if new_pins[pin] == old_pins.get(pin):
                continue
            if pin in old_connections and pin in new_connections and same_function(
                    old_tables, old_connections[pin], new_tables, new_connections[pin], limit):
                proved.add(name)
                continue
            differing.append(pin)
        if old_type != new_type and not differing:
            differing = sorted(new_pins)
        if differing:
            changed.append((name, "changed", differing))
    removed = sorted(name for key, name in old_registers.items() if key not in new_registers)

    # Block and macro inputs and output ports
    pins = []
    for name, (master, connections) in sorted(new.instances.items()):
        if new.kind(name) != "block":
            continue
        if name not in old.instances or old.instances[name][0] != master:
            raise NetlistError(f"block {name} ({master}) is not in {old.path} as such")
        old_connections = old.instances[name][1]
        for pin in new.cells[master].inputs:
            new_value = new_signatures.of(connections[pin]) if pin in connections else "open"
            old_value = old_signatures.of(old_connections[pin]) if pin in old_connections else "open"
            if new_value != old_value and not (pin in connections and pin in old_connections and same_function(
                    old_tables, old_connections[pin], new_tables, connections[pin], limit)):
                pins.append(("pin", name, pin))
    for port, direction in sorted(new.ports.items()):
        if direction == "output":
            if old.ports.get(port) != "output":
                raise NetlistError(f"output {port} is not in {old.path}")
            old_net, new_net = old.resolve(port), new.resolve(port)
            if new_signatures.of(new_net) != old_signatures.of(old_net) and not same_function(
                    old_tables, old_net, new_tables, new_net, limit):
                pins.append(("port", port, ""))
    return changed, removed, pins, proved, dict(old_registers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the start's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file or pattern (cells, macros and blocks), repeatable")
    parser.add_argument("--out", required=True, help="cones file for the router session")
    parser.add_argument("--list", help="file for the list of changed registers")
    parser.add_argument("--old-record", help="synthesis register record of the old netlist (synth_registers.tsv)")
    parser.add_argument("--new-record", help="synthesis register record of the new netlist")
    parser.add_argument("--expect", help="file of the registers that must change, by name without the flop kind")
    parser.add_argument("--node-limit", type=int, default=200000,
                        help="most decision diagram nodes for the functional comparison of one cone")
    options = parser.parse_args()

    try:
        cells = {}
        paths = []
        for pattern in options.liberty:
            found = sorted(glob.glob(pattern))
            if not found:
                raise NetlistError(f"no Liberty file matches {pattern}")
            paths += found
        for path in paths:
            read_liberty(path, cells)
        if bool(options.old_record) != bool(options.new_record):
            raise NetlistError("give both register records or neither")
        old = Netlist(options.old, cells, options.old_record)
        new = Netlist(options.new, cells, options.new_record)
        changed, removed, pins, proved, old_names = compare(old, new, options.node_limit)

        cones = Cones(new, old_names)
        lines = [f"# Generated by eco/cones.py from {options.new} against {options.old}"]
        clocks = {}
        for name, status, differing in changed:
            master, connections = new.instances[name]
            cell = new.cells[master]
            clock = ""
            for pin in sorted(cell.clock_pins):
                if pin in differing and status == "changed":
                    raise NetlistError(f"{name} changes its clock at {pin}, which the patch does not do")
                if pin in connections:
                    leaf = cones.signatures.leaf(connections[pin])
                    if leaf is None or leaf[0] not in ("port", "register"):
                        raise NetlistError(f"the clock of {name} at {pin} is not a port or a clock gate")
                    clock = f"{pin} {leaf[0]} {tcl(database_name(leaf[1]) if leaf[0] == 'register' else leaf[1])}"
                    if leaf[0] == "register":
                        clock += f" {leaf[2]}"
            if status == "new" and not SCAN_TWIN.match(master):
                raise NetlistError(f"new register {name} is a {master}, which has no scan twin")
            clocks[name] = clock
            lines.append(f"register {tcl(database_name(name))} {master} {status} {{{clock}}}")
        for name, status, differing in changed:
            master, connections = new.instances[name]
            cell = new.cells[master]
            for pin in differing:
                if pin in cell.clock_pins or pin not in connections:
                    continue
                lines.append(f"endpoint inst {tcl(cones.register_name(name))} {pin} {cones.add(connections[pin])}")
        for kind, name, pin in pins:
            if kind == "pin":
                net = new.instances[name][1].get(pin)
                if net is None:
                    raise NetlistError(f"{name}.{pin} is open in {options.new}")
                lines.append(f"endpoint inst {tcl(database_name(name))} {pin} {cones.add(net)}")
            else:
                lines.append(f"endpoint port {tcl(name)} {{}} {cones.add(new.resolve(name))}")
        lines += cones.gate_lines()
        lines += cones.leaf_lines()
        Path(options.out).write_text("\n".join(lines) + "\n")
    except NetlistError as error:
        print(f"cones: FAIL, {error}")
        return 1

    report = [f"{'register':56} {'status':8} pins"]
    for name, status, differing in changed:
        report.append(f"{name:56} {status:8} {' '.join(differing)}")
    for kind, name, pin in pins:
        report.append(f"{name + ('/' + pin if pin else ''):56} {kind:8} changed input")
    for name in removed:
        report.append(f"{name:56} {'removed':8}")
    summary = (f"cones: {sum(status == 'new' for _, status, _ in changed)} new and "
               f"{sum(status == 'changed' for _, status, _ in changed)} changed registers, "
               f"{len(pins)} changed block pins or ports, {len(removed)} registers removed, "
               f"{len(proved)} registers of other structure proved unchanged in function; "
               f"{len(cones.gates)} gates and {len(cones.leaves)} leaves in the cones")
    print("\n".join(report))
    print(summary)
    if options.list:
        Path(options.list).write_text("\n".join(report + [summary]) + "\n")

    # Expected registers
    if options.expect:
        expected = {line.strip() for line in Path(options.expect).read_text().splitlines()
                    if line.strip() and not line.startswith("#")}
        found = {register_key(name) for name, _, _ in changed} | {name for _, name, _ in pins}
        missing = sorted(expected - found)
        extra = sorted(found - expected)
        if missing or extra or removed:
            Path(options.out).unlink()
            print(f"cones: FAIL, against {options.expect}: {len(missing)} missing ({' '.join(missing[:8])}), "
                  f"{len(extra)} not expected ({' '.join(extra[:8])}), {len(removed)} removed")
            return 1
        print(f"cones: the changed registers are the {len(expected)} of {options.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
