"""Functional patch of a routed netlist from a resynthesized one"""

import argparse
import ast
import fnmatch
import gzip
import hashlib
import json
import multiprocessing
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d+x")


START = time.time()


def log(message):
    print(f"[{time.time() - START:6.0f} s] {message}", flush=True)


def fail(message):
    log(f"error: {message}")
    sys.exit(1)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.kind = "logic"

    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "output")


def read_liberty(paths):
    """Pin directions, output functions and the kind of every cell"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                    if match and pin is None:
                        pin = re.sub(r"\[\d+\]$", "", match.group(2))
                        pin_depth = depth
                    elif re.match(r"(ff|latch|statetable)\s*\(", text):
                        cell.kind = "state"
                    elif text.startswith("clock_gating_integrated_cell"):
                        cell.kind = "gate"
                    elif pin is not None:
                        match = re.match(r"direction\s*:\s*(\w+)", text)
                        if match:
                            cell.directions[pin] = match.group(1)
                        match = re.match(r'function\s*:\s*"([^"]*)"', text)
                        if match and depth == pin_depth + 1:
                            cell.functions[pin] = re.sub(r"\s+", "", match.group(1))
                        if re.match(r"clock\s*:\s*true", text):
                            cell.clocks.add(pin)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for cell in cells.values():
        outputs = cell.outputs()
        if cell.kind == "logic" and outputs and all(cell.functions.get(pin) in ("0", "1") for pin in outputs):
            cell.kind = "tie"
        elif cell.kind == "logic" and any(pin not in cell.functions for pin in outputs):
            cell.kind = "block"
    return cells


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif word is not None:
            yield "word", word
        elif number is not None:
            yield "number", number
        else:
            yield "mark", mark


def constant_bits(literal):
    """Bits of a sized or plain constant, most significant first"""
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])(.+)", literal)
    if not match:
        value, width = int(literal), 32
    else:
        width = int(match.group(1)) if match.group(1) else 32
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            return ["#x"] * width
        value = int(digits, base)
    return ["#1" if value >> bit & 1 else "#0" for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self):
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.assigns = []


def read_verilog(path, top):
    """One flat module, bit by bit: ports, cells with their pins' nets, and plain assignments"""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    netlist = None
    position = 0

    def expression(at):
        """Bits of an expression from the token at 'at', most significant first, and the next position"""
        kind, value = stream[at]
        if kind == "mark" and value == "{":
            bits = []
            at += 1
            while True:
                part, at = expression(at)
                bits += part
                if stream[at][1] == ",":
                    at += 1
                    continue
                return bits, at + 1
        if kind == "number":
            return constant_bits(value), at + 1
        name = value
        at += 1
        if at < len(stream) and stream[at][1] == "[":
            first = int(stream[at + 1][1])
            if stream[at + 2][1] == ":":
                last = int(stream[at + 3][1])
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)], at + 5
            return [f"{name}[{first}]"], at + 3
        if name in current.buses:
            high, low = current.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], at
        return [name], at

    current = None
    while position < len(stream):
        kind, value = stream[position]
        if kind == "word" and value == "module":
            current = Netlist()
            name = stream[position + 1][1]
            while stream[position][1] != ";":
                position += 1
            position += 1
            if name == top:
                netlist = current
            continue
        if kind == "word" and value == "endmodule":
            position += 1
            continue
        statement = []
        while stream[position][1] != ";":
            statement.append(position)
            position += 1
        position += 1
        if not statement:
            continue
        head = stream[statement[0]][1]
        if head in ("input", "output", "inout", "wire"):
            at = statement[0] + 1
            high = low = None
            if stream[at][1] == "[":
                high, low = int(stream[at + 1][1]), int(stream[at + 3][1])
                at += 5
            while at < position - 1:
                name = stream[at][1]
                if name != ",":
                    if high is not None:
                        current.buses[name] = (high, low)
                    if head != "wire":
                        if high is None:
                            current.ports[name] = head
                        else:
                            step = -1 if high >= low else 1
                            for bit in range(high, low + step, step):
                                current.ports[f"{name}[{bit}]"] = head
                at += 1
        elif head == "assign":
            target, at = expression(statement[0] + 1)
            source, _ = expression(at + 1)
            source = source[-len(target):] if len(source) >= len(target) else ["#0"] * (len(target) - len(source)) + source
            current.assigns += list(zip(target, source))
        elif head in ("supply0", "supply1", "tri", "reg", "parameter", "localparam"):
            continue
        else:
            master = head
            at = statement[0] + 1
            if stream[at][1] == "#":
                fail(f"{path}: parameterised cell {master} is not expected in a netlist")
            name = stream[at][1]
            at += 2
            pins = {}
            while at < position - 1:
                if stream[at][1] == ".":
                    pin = stream[at + 1][1]
                    if stream[at + 3][1] == ")":
                        at += 4
                        continue
                    bits, at = expression(at + 3)
                    at += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                else:
                    at += 1
            current.instances[name] = (master, pins)
    if netlist is None:
        fail(f"{path} has no module {top}")
    return netlist


def read_positions(path):
    """Placed location of every component of a DEF, by its name without escapes"""
    positions = {}
    opener = gzip.open if path.endswith(".gz") else open
    inside = False
    pattern = re.compile(r"^-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with opener(path, "rt") as handle:
        pending = ""
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line.strip() + " "
            if not pending.rstrip().endswith(";"):
                continue
            match = pattern.match(pending)
            if match:
                positions[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
            pending = ""
    if not positions:
        fail(f"{path}: no placed components")
    return positions


def pin_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Graph:
    """Drivers and loads of every net of a netlist"""

    def __init__(self, netlist, cells, path):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        self.alias = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                fail(f"{path}: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                direction = cell.directions.get(pin_base(pin))
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for target, source in netlist.assigns:
            self.alias[target] = source
            self.loads[source].append(("assign", target))

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def endpoints(self):
        """Every register, clock gate and block input, and every output port, with its net"""
        ends = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is not None and cell.kind in ("state", "gate", "block"):
                for pin, net in pins.items():
                    if cell.directions.get(pin_base(pin)) == "input":
                        ends[(name, pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                ends[("port", port)] = port
        return ends


class Signatures:
    """Structural numbers of nets, shared between netlists: equal numbers, equal functions"""

    def __init__(self):
        self.table = {}
        self.keys = []

    def number(self, key):
        if key not in self.table:
            self.table[key] = len(self.keys)
            self.keys.append(key)
        return self.table[key]

    def of_netlist(self, graph):
        numbers = {}
        for net in ("#0", "#1"):
            numbers[net] = self.number(("const", net))
        for net in list(graph.drivers) + list(graph.alias):
            if net in numbers:
                continue
            stack = [net]
            while stack:
                top = stack[-1]
                if top in numbers:
                    stack.pop()
                    continue
                needed = self.inputs_of(graph, top)
                waiting = [other for other in needed if other not in numbers]
                if waiting:
                    if len(stack) > 200000:
                        fail(f"combinational loop through {top}")
                    stack += waiting
                    continue
                numbers[top] = self.resolve(graph, top, numbers)
                stack.pop()
        return numbers

    def inputs_of(self, graph, net):
        if net in graph.alias:
            return [graph.alias[net]]
        driver = graph.drivers.get(net)
        if driver is None or driver[0] == "port":
            return []
        name, pin = driver
        cell = graph.cell(name)
        if cell.kind != "logic":
            return []
        pins = graph.netlist.instances[name][1]
        return [pins[other] for other in cell.inputs() if other in pins]

    def resolve(self, graph, net, numbers):
        if net in graph.alias:
            return numbers[graph.alias[net]]
        driver = graph.drivers.get(net)
        if driver is None:
            return self.number(("const", "#0"))
        if driver[0] == "port":
            return self.number(("port", driver[1]))
        name, pin = driver
        cell = graph.cell(name)
        if cell.kind == "tie":
            return self.number(("const", "#" + cell.functions[pin]))
        if cell.kind != "logic":
            return self.number(("output", name, pin))
        function = cell.functions[pin]
        pins = graph.netlist.instances[name][1]
        if function in cell.directions and function in pins:
            return numbers[pins[function]]
        children = tuple(numbers[pins[other]] if other in pins else self.number(("const", "#0"))
                         for other in cell.inputs())
        if SYMMETRIC.match(cell.name):
            children = tuple(sorted(children))
        if re.fullmatch(r"!\(?[A-Z]\)?", function) and len(children) == 1:
            inner = self.keys[children[0]]
            if inner[0] == "function" and re.fullmatch(r"!\(?[A-Z]\)?", inner[1]) and len(inner[2]) == 1:
                return inner[2][0]
        return self.number(("function", function, children))


def clock_source(graph, net):
    """The port or cell behind a clock net, through buffers and inverters"""
    for _ in range(1000):
        net = graph.alias.get(net, net)
        driver = graph.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return ("port", driver[1])
        cell = graph.cell(driver[0])
        pins = graph.netlist.instances[driver[0]][1]
        inputs = cell.inputs()
        if cell.kind == "logic" and len(inputs) == 1 and inputs[0] in pins:
            net = pins[inputs[0]]
            continue
        return ("gate", driver[0])
    return None


def canonical(graph, net):
    """The net behind a net's buffers and assignments"""
    for _ in range(100000):
        net = graph.alias.get(net, net)
        driver = graph.drivers.get(net)
        if driver is None or driver[0] == "port":
            return net
        source = buffer_input(graph, *driver)
        if source is None or source not in graph.netlist.instances[driver[0]][1]:
            return net
        net = graph.netlist.instances[driver[0]][1][source]
    fail(f"a loop of buffers through {net}")


def buffer_input(graph, instance, pin):
    """The input pin of a buffer's output pin, or None for any other cell"""
    cell = graph.cell(instance)
    inputs = cell.inputs()
    if cell.kind == "logic" and len(inputs) == 1 and cell.functions.get(pin) == inputs[0]:
        return inputs[0]
    return None


def parse_function(text):
    """A Liberty function as a tree of ('pin', name), ('const', bit), ('not', x), ('and', xs) and ('or', xs)"""
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+()&|^]", text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def factor():
        word = take()
        if word == "!":
            return ("not", factor())
        if word == "(":
            inner = alternatives()
            take()
            return inner
        if word in ("0", "1"):
            return ("const", int(word))
        return ("pin", word)

    def product():
        terms = [factor()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def alternatives():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = alternatives()
    if position[0] != len(items):
        fail(f"cannot read the function {text}")
    return tree


def python_text(tree):
    kind = tree[0]
    if kind == "pin":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"(mask ^ {python_text(tree[1])})"
    joiner = " & " if kind == "and" else " | "
    return "(" + joiner.join(python_text(term) for term in tree[1]) + ")"


def smt_text(tree, symbols):
    kind = tree[0]
    if kind == "pin":
        return symbols[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_text(tree[1], symbols)})"
    return f"({kind} " + " ".join(smt_text(term, symbols) for term in tree[1]) + ")"


class Functions:
    """Each distinct function once, parsed and compiled for simulation"""

    def __init__(self):
        self.trees = {}
        self.compiled = {}

    def tree(self, text):
        if text not in self.trees:
            self.trees[text] = parse_function(text)
            self.compiled[text] = eval(f"lambda v, mask: {python_text(self.trees[text])}")
        return self.trees[text]

    def evaluate(self, text, values, mask):
        self.tree(text)
        return self.compiled[text](values, mask)


def leaf_key(graph, net):
    """What a net stands for when no logic drives it: a port, a cell output or a constant"""
    net = graph.alias.get(net, net)
    if net in ("#0", "#1", "#x"):
        return ("const", net)
    driver = graph.drivers.get(net)
    if driver is None:
        return ("const", "#0")
    if driver[0] == "port":
        return ("port", driver[1])
    cell = graph.cell(driver[0])
    if cell.kind == "tie":
        return ("const", "#" + cell.functions[driver[1]])
    if cell.kind != "logic":
        return ("output", driver[0], driver[1])
    return None


def register_output(key):
    """A register's true output for either of its pins, and whether the pin inverts it"""
    if key[0] == "output" and key[2] in ("Q", "QN"):
        return ("output", key[1], "Q"), key[2] == "QN"
    return key, False


def logic_inputs(graph, net):
    """The nets into the logic cell behind a net"""
    net = graph.alias.get(net, net)
    if leaf_key(graph, net) is not None:
        return []
    name, _ = graph.drivers[net]
    pins = graph.netlist.instances[name][1]
    return [pins[pin] for pin in graph.cell(name).inputs() if pin in pins]


def in_order(graph, nets, stop=()):
    """The nets and their logic cones up to the nets in stop, inputs first"""
    done = set()
    order = []
    for start in nets:
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in done:
                continue
            if expanded:
                done.add(net)
                order.append(net)
                continue
            stack.append((net, True))
            if net not in stop:
                stack += [(source, False) for source in logic_inputs(graph, net) if source not in done]
    return order


class Simulation:
    """Values of nets over a few thousand patterns, the same for equal ports and register outputs of
    both netlists. A third of the patterns is uniform, the rest keep most inputs at one value per
    pattern, so that wide comparisons also come out true."""

    WIDTH = 1024

    def __init__(self, functions):
        self.functions = functions
        self.extra = []
        self.mask = (1 << (3 * self.WIDTH)) - 1
        draw = random.Random(1)
        self.common = [draw.getrandbits(self.WIDTH), draw.getrandbits(self.WIDTH)]

    def add_patterns(self, patterns):
        """Patterns of given leaf values, the other leaves drawn at random"""
        self.extra += patterns
        self.mask = (1 << (3 * self.WIDTH + len(self.extra))) - 1

    def leaf(self, key):
        if key[0] == "const":
            return self.mask if key[1] == "#1" else 0
        key, inverted = register_output(key)
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "big")
        draw = random.Random(seed)
        width = self.WIDTH
        uniform = draw.getrandbits(width)
        rare = draw.getrandbits(width)
        for _ in range(5):
            rare &= draw.getrandbits(width)
        some = draw.getrandbits(width) & draw.getrandbits(width) & draw.getrandbits(width)
        value = uniform | (self.common[0] ^ rare) << width | (self.common[1] ^ some) << 2 * width
        if self.extra:
            free = draw.getrandbits(len(self.extra))
            for index, pattern in enumerate(self.extra):
                if pattern.get(key, free >> index & 1):
                    value |= 1 << (3 * width + index)
        return value ^ self.mask if inverted else value

    def run(self, graph, nets):
        values = {}
        for net in in_order(graph, nets):
            key = leaf_key(graph, net)
            if key is not None:
                values[net] = self.leaf(key)
                continue
            net_alias = graph.alias.get(net, net)
            if net_alias != net:
                values[net] = values[net_alias]
                continue
            name, pin = graph.drivers[net]
            cell = graph.cell(name)
            pins = graph.netlist.instances[name][1]
            inputs = {other: values[pins[other]] if other in pins else 0 for other in cell.inputs()}
            values[net] = self.functions.evaluate(cell.functions[pin], inputs, self.mask)
        return values


class Prover:
    """Equivalence of nets of two netlists by a SAT solver, on shared ports and register outputs"""

    def __init__(self, functions, graphs, log_path, shared=None, timeout_ms=20000):
        self.functions = functions
        self.graphs = graphs
        self.shared = shared or {}
        self.symbols = {}
        self.leaves = {}
        self.queries = 0
        self.log = open(log_path, "w")
        self.solver = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                       stderr=self.log, text=True, bufsize=1)
        self.send(f"(set-option :timeout {timeout_ms})")

    def send(self, text):
        self.solver.stdin.write(text + "\n")

    def symbol(self, tag, net):
        graph = self.graphs[tag]
        net = graph.alias.get(net, net)
        if (tag, net) in self.symbols:
            return self.symbols[(tag, net)]
        shared = self.shared.get(tag, {})
        for item in in_order(graph, [net], shared):
            if (tag, item) in self.symbols:
                continue
            key = leaf_key(graph, item)
            alias = graph.alias.get(item, item)
            if item in shared:
                name = self.symbol(*shared[item])
            elif key is not None:
                if key[0] == "const":
                    name = "true" if key[1] == "#1" else "false"
                else:
                    key, inverted = register_output(key)
                    if key not in self.leaves:
                        self.leaves[key] = f"l{len(self.leaves)}"
                        self.send(f"(declare-const {self.leaves[key]} Bool)")
                    name = f"(not {self.leaves[key]})" if inverted else self.leaves[key]
            elif alias != item:
                name = self.symbols[(tag, alias)]
            else:
                driver, pin = graph.drivers[item]
                cell = graph.cell(driver)
                pins = graph.netlist.instances[driver][1]
                inputs = {other: self.symbols[(tag, pins[other])] if other in pins else "false" for other in cell.inputs()}
                name = f"{tag}{len(self.symbols)}"
                self.send(f"(declare-const {name} Bool)")
                self.send(f"(assert (= {name} {smt_text(self.functions.tree(cell.functions[pin]), inputs)}))")
            self.symbols[(tag, item)] = name
        return self.symbols[(tag, net)]

    def cone_leaves(self, tag, net, found):
        graph = self.graphs[tag]
        shared = self.shared.get(tag, {})
        for item in in_order(graph, [graph.alias.get(net, net)], shared):
            if item in shared:
                self.cone_leaves(*shared[item], found)
                continue
            key = leaf_key(graph, item)
            if key is not None and key[0] != "const":
                found.add(register_output(key)[0])
        return found

    def counterexample(self, first, second):
        """Values of the leaves under which the last query's nets differ"""
        keys = sorted(self.cone_leaves(*second, self.cone_leaves(*first, set())), key=repr)
        keys = [key for key in keys if key in self.leaves]
        if not keys:
            return {}
        self.send("(get-value (" + " ".join(self.leaves[key] for key in keys) + "))")
        self.solver.stdin.flush()
        text = ""
        while True:
            text += self.solver.stdout.readline()
            if text.count("(") and text.count("(") == text.count(")"):
                break
        values = dict(re.findall(r"\((l\d+) (true|false)\)", text))
        by_symbol = {self.leaves[key]: key for key in keys}
        return {by_symbol[symbol]: value == "true" for symbol, value in values.items()}

    def equal(self, first, second, inverted=False):
        """first and second are (tag, net); True only when the solver proves them equal"""
        a = self.symbol(*first)
        b = self.symbol(*second)
        self.queries += 1
        query = f"q{self.queries}"
        relation = "=" if inverted else "xor"
        self.send(f"(declare-const {query} Bool)")
        self.send(f"(assert (=> {query} ({relation} {a} {b})))")
        self.send(f"(check-sat-assuming ({query}))")
        self.solver.stdin.flush()
        answer = self.solver.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            fail(f"the SAT solver answered '{answer}', see {self.log.name}")
        self.last = answer
        return answer == "unsat"

    def close(self):
        self.solver.stdin.close()
        self.solver.wait()
        self.log.close()


SHARE_WORK = None

# Rounds of rectification with the solver's counterexamples before the patch falls back to copied cones
ECO_RECTIFY_ROUNDS = 6


def run_share(part):
    """One worker's share of the proofs, by the function that the parent set before forking"""
    return SHARE_WORK(part)


def main():
    global SHARE_WORK
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--base-synth", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--eco-synth", required=True, help="netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--scan-swap", required=True, help="level settings with the scan flop swap")
    parser.add_argument("--prefix", required=True, help="start of the names of new cells and nets")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--port-buffer", default="BUFx2_ASAP7_75t_R", help="buffer for an input that the base leaves unread")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--proposal", help="netlist of the routed design after the tool's own update, to take the patch from")
    parser.add_argument("--held-nets", action="append", default=[], help="nets that the layout holds, such as fixed wires")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_R")
    parser.add_argument("--rectify-tries", type=int, default=300, help="routed nets tried in each round of rectification")
    parser.add_argument("--patterns", help="counterexamples of earlier rounds, one Python literal a line")
    parser.add_argument("--round", type=int, default=1, help="round of rectification, counted by the script itself")
    parser.add_argument("--def", dest="def_file",
                        help="the routed database's DEF: of several routed nets that carry a patched net's function, "
                             "take the one driven nearest to the cell that reads it")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read the cells and the three netlists
    log(f"reading {len(args.lib)} Liberty files")
    cells = read_liberty(args.lib)
    with open(args.scan_swap) as handle:
        swap = json.load(handle)["scan"]["flop_swap"]
    graphs = {}
    netlists = {label: read_verilog(path, args.top)
                for label, path in (("base", args.base_synth), ("eco", args.eco_synth), ("routed", args.routed))}

    for label, path in (("base", args.base_synth), ("eco", args.eco_synth), ("routed", args.routed)):
        graphs[label] = Graph(netlists[label], cells, path)
        log(f"{label}: {path}, {len(graphs[label].netlist.instances)} cells")
    base, eco, routed = graphs["base"], graphs["eco"], graphs["routed"]

    # Endpoints whose cones have the same structure in both synthesized netlists keep their logic
    signatures = Signatures()
    base_numbers = signatures.of_netlist(base)
    eco_numbers = signatures.of_netlist(eco)

    def number_of(graph, numbers, net):
        return numbers.get(graph.alias.get(net, net), numbers.get(net))

    base_ends = base.endpoints()
    eco_ends = eco.endpoints()
    suspects = []
    new_registers = []
    for end, net in sorted(eco_ends.items()):
        if end not in base_ends:
            if end[0] == "port":
                fail(f"new port {end[1]}: the ports are frozen")
            cell = eco.cell(end[0])
            if cell.kind != "state":
                fail(f"new {cell.kind} {end[0]} ({cell.name}): only new registers can be patched in")
            if end[0] in base.netlist.instances:
                fail(f"{end[0]} has a new pin {end[1]}")
            if end[0] not in [register for register, _ in new_registers]:
                new_registers.append((end[0], cell))
        elif number_of(eco, eco_numbers, net) != number_of(base, base_numbers, base_ends[end]):
            suspects.append(end)
    removed = sorted({end[0] for end in base_ends if end[0] != "port" and end[0] not in eco.netlist.instances})
    if removed:
        fail(f"{len(removed)} registers or blocks of the base are gone, for example {removed[:3]}")
    log(f"{len(eco_ends)} endpoints, {len(suspects)} with cones of other structure, {len(new_registers)} new registers")

    # Simulate both netlists, then prove each endpoint that simulates alike
    functions = Functions()
    # With the routed places, more candidates are kept so that a near one can be taken
    positions = read_positions(args.def_file) if args.def_file else None
    candidate_limit = 16 if positions is not None else 4
    if positions is not None:
        log(f"read {len(positions)} placed components from {args.def_file}")
    simulation = Simulation(functions)
    eco_values = simulation.run(eco, list(eco.drivers) + list(eco.alias))
    routed_values = simulation.run(routed, list(routed.drivers) + list(routed.alias))
    log(f"simulated {3 * Simulation.WIDTH} patterns")
    # Prove each suspect against the base netlist, the routed one's source, with the nets of equal
    # structure in both synthesized netlists taken as one. The routed netlist's own names can't be
    # used so: its repair swaps inverters of a pair, and with them what their nets carry.
    base_net = {}
    for net, number in base_numbers.items():
        if leaf_key(base, net) is None and net not in base.alias:
            base_net.setdefault(number, net)
    shared = {net: ("b", base_net[number]) for net, number in eco_numbers.items()
              if number in base_net and leaf_key(eco, net) is None and net not in eco.alias}
    prover = Prover(functions, {"e": eco, "f": routed}, args.patch + ".solver.log")

    def routed_end(end):
        if end[0] == "port":
            return routed.alias.get(end[1], end[1])
        if end[0] not in routed.netlist.instances:
            fail(f"{end[0]} is not in the routed netlist")
        net = routed.netlist.instances[end[0]][1].get(end[1])
        if net is None:
            fail(f"{end[0]}/{end[1]} is open in the routed netlist")
        return net

    def check(part):
        """Endpoints of a share of the suspects that differ, with a counterexample for each"""
        index, ends = part
        checker = Prover(functions, {"e": eco, "b": base}, f"{args.patch}.check{index}.log", {"e": shared})
        found = []
        for end in ends:
            first, second = ("e", eco_ends[end]), ("b", base_ends[end])
            if not checker.equal(first, second):
                found.append((end, checker.counterexample(first, second) if checker.last == "sat" else None))
        checker.close()
        return found

    shares = [(index, suspects[index::args.threads]) for index in range(args.threads)]
    SHARE_WORK = check
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        results = [item for part in pool.map(run_share, shares) for item in part]
    found = dict(results)
    changed = [end for end in suspects if end in found]
    patterns = [found[end] for end in changed if found[end] is not None][:512]
    if args.patterns:
        with open(args.patterns) as handle:
            patterns += [ast.literal_eval(line) for line in handle if line.strip()]
    log(f"{len(suspects) - len(changed)} proved equal, {len(changed)} endpoints with other logic")
    for end in changed:
        if end[0] != "port":
            cell = eco.cell(end[0])
            if pin_base(end[1]) in cell.clocks or cell.kind == "gate":
                fail(f"the clock of {end[0]} changed ({end[1]}): clock trees are frozen")

    # Simulate again with the solver's counterexamples, under which every changed endpoint differs
    if patterns:
        simulation.add_patterns(patterns)
        eco_values = simulation.run(eco, list(eco.drivers) + list(eco.alias))
        routed_values = simulation.run(routed, list(routed.drivers) + list(routed.alias))
        log(f"simulated {len(patterns)} more patterns from counterexamples")
    mask = simulation.mask

    # Rectify at routed nets: a net whose every reached endpoint comes right when it takes the
    # function of one patched net is fed from that net's cone, with all its loads
    rank = {net: index for index, net in enumerate(in_order(routed, list(routed.drivers) + list(routed.alias)))}
    fanout = defaultdict(list)
    for net, loads_here in routed.loads.items():
        for load in loads_here:
            if load[0] == "assign":
                fanout[net].append(load[1])
            elif load[0] != "port" and routed.cell(load[0]).kind == "logic":
                pins = routed.netlist.instances[load[0]][1]
                fanout[net] += [pins[pin] for pin in routed.cell(load[0]).outputs() if pin in pins]
    end_at = defaultdict(list)
    for end in eco_ends:
        if end[0] == "port" or end[0] in routed.netlist.instances:
            net = routed_end(end)
            end_at[net].append(end)

    def differs(end, values):
        return eco_values[eco.alias.get(eco_ends[end], eco_ends[end])] != values.get(routed_end(end))

    differing = {end for end in changed if differs(end, routed_values)}
    region = set(in_order(routed, [routed_end(end) for end in differing])) - set(routed.netlist.ports)
    region = {net for net in region if leaf_key(routed, net) is None and net not in routed.alias}

    def substituted(starts, values):
        """Values of the fanout of nets that take other values, and the endpoints it reaches"""
        seen = set(starts)
        stack = list(starts)
        while stack:
            for out in fanout[stack.pop()]:
                if out not in seen:
                    seen.add(out)
                    stack.append(out)
                    if len(seen) > 50000:
                        return None, None
        new = dict(starts)
        for net in sorted(seen - set(starts), key=lambda item: rank.get(item, 0)):
            if net in routed.alias:
                source = routed.alias[net]
                new[net] = new.get(source, values.get(source))
                continue
            name, pin = routed.drivers[net]
            cell = routed.cell(name)
            pins = routed.netlist.instances[name][1]
            inputs = {other: new.get(pins[other], values.get(pins[other], 0)) if other in pins else 0
                      for other in cell.inputs()}
            new[net] = functions.evaluate(cell.functions[pin], inputs, mask)
        reached = [end for net in seen for end in end_at.get(net, [])]
        return new, reached

    # Patched nets of new functions, the only ones a routed net can be given
    known = set(routed_values.values())
    fresh = [net for net in in_order(eco, [eco_ends[end] for end in changed])
             if leaf_key(eco, net) is None and eco_values[net] not in known]

    # Try first the routed nets that reach the most differing endpoints
    reach = defaultdict(int)
    for end in differing:
        for net in in_order(routed, [routed_end(end)]):
            reach[net] += 1

    def end_net(end):
        return routed_end(end)

    def target_of(end):
        return eco_values[eco.alias.get(eco_ends[end], eco_ends[end])]

    rectified = []
    tainted = set()
    values = dict(routed_values)
    hopeless = set()
    if args.proposal:
        differing = set()
    else:
        log(f"rectifying {len(differing)} endpoints: {len(region)} routed nets reach them, {len(fresh)} patched nets are new")
    while differing:
        best = None
        ranked = sorted((net for net in region - tainted - hopeless), key=lambda net: (-reach[net], net))[:args.rectify_tries]
        for net in ranked:
            # Where a flip of the net shows at its endpoints, and where they want one
            flipped, reached = substituted({net: mask ^ values[net]}, values)
            if flipped is None or not any(end in differing for end in reached):
                hopeless.add(net)
                continue
            seen = 0
            needed = 0
            for end in reached:
                seen |= flipped.get(end_net(end), values[end_net(end)]) ^ values[end_net(end)]
                needed |= target_of(end) ^ values[end_net(end)]
            needed &= seen
            if not needed:
                hopeless.add(net)
                continue
            wanted = values[net] ^ needed
            for candidate in fresh:
                if (eco_values[candidate] ^ wanted) & seen:
                    continue
                new, reached = substituted({net: eco_values[candidate]}, values)
                if new is None:
                    continue
                right = [target_of(end) == new.get(end_net(end), values[end_net(end)]) for end in reached]
                if any(not ok and end not in differing for end, ok in zip(reached, right)):
                    continue
                fixed = sum(1 for end, ok in zip(reached, right) if ok and end in differing)
                if fixed and (best is None or fixed > best[0]):
                    best = (fixed, net, candidate, new)
                break
        if best is None:
            break
        fixed, net, candidate, new = best
        rectified.append((net, candidate, False))
        values.update(new)
        tainted |= set(new)
        differing = {end for end in differing if differs(end, values)}
        log(f"routed net {net} takes patched net {candidate}: {fixed} endpoints come right, {len(differing)} left")
    fixed_ends = {end for end in changed if not differs(end, values)}

    # Routed nets by their simulated values, as candidates for the patched cones' nets; none that a
    # rectification changes
    by_value = defaultdict(list)
    for net, value in routed_values.items():
        if any(fnmatch.fnmatchcase(net, pattern) for pattern in args.held_nets):
            continue
        if routed.alias.get(net, net) == net and net not in tainted and len(by_value[value]) < candidate_limit:
            by_value[value].append(net)

    def routed_place(net):
        """Where the routed cell that drives a net stands, or None for a port or an unplaced cell"""
        driver = routed.drivers.get(routed.alias.get(net, net))
        if positions is None or driver is None or driver[0] == "port":
            return None
        return positions.get(driver[0])

    # Where each patched net is read: the mean place of the routed nets that the reading cell's other
    # inputs already have, set as the cones are copied
    hints = {}

    # Patch, as lines for the layout script
    lines = []
    serial = [0]
    added_loads = defaultdict(int)
    new_cells = []
    leaves = {}

    def new_name(kind):
        serial[0] += 1
        return f"{args.prefix}{kind}{serial[0]}"

    def register_master(master):
        base_name, _, flavour = master.partition("_ASAP7_75t_")
        if base_name in swap:
            return f"{swap[base_name]}_ASAP7_75t_{flavour}"
        fail(f"no scan flop for {master}")

    for name, cell in new_registers:
        master, pins = eco.netlist.instances[name]
        lines.append(f"register {name} {register_master(master)}")
        for pin in pins:
            if cell.directions.get(pin_base(pin)) == "output":
                net = new_name("net")
                lines.append(f"net {net}")
                lines.append(f"pin {name} {pin} {net}")
                leaves[("output", name, pin)] = net
        for pin in pins:
            if pin_base(pin) in cell.clocks:
                source = clock_source(eco, pins[pin])
                if source is None:
                    fail(f"no clock behind {name}/{pin}")
                lines.append(f"clock {name} {pin} {source[0]} {source[1]}")
        new_cells.append(name)

    def add_cell(master, inputs, outputs):
        name = new_name("cell")
        lines.append(f"cell {name} {master}")
        new_cells.append(name)
        for pin, net in inputs.items():
            lines.append(f"pin {name} {pin} {net}")
            added_loads[net] += 1
        made = {}
        for pin in outputs:
            made[pin] = new_name("net")
            lines.append(f"net {made[pin]}")
            lines.append(f"pin {name} {pin} {made[pin]}")
        return made

    built = {}
    reused = [0]

    port_buffers = {}

    def port_side(net):
        """An input port's net as new cells may read it: behind the port buffer that is its only load, or
        behind a new one where the base reads the input nowhere, so that no new cell meets the port
        unbuffered"""
        if routed.drivers.get(net, ("",))[0] != "port":
            return net
        if net in port_buffers:
            return port_buffers[net]
        loads = routed.loads.get(net, [])
        found = net
        if not loads:
            found = add_cell(args.port_buffer, {"A": net}, ["Y"])["Y"]
            log(f"input {net}, which the base reads nowhere, is read behind a new port buffer, on {found}")
        elif len(loads) == 1 and loads[0][0] not in ("port", "assign"):
            instance = loads[0][0]
            for pin, out in routed.netlist.instances[instance][1].items():
                if routed.cell(instance).directions.get(pin_base(pin)) == "output" and \
                        buffer_input(routed, instance, pin) == pin_base(loads[0][1]):
                    log(f"input {net} is read behind its port buffer {instance}, on {out}")
                    found = out
        port_buffers[net] = found
        return found

    def counterpart(net):
        """A routed net proved equal to an eco net, or an inverter on one proved its complement"""
        key = leaf_key(eco, net)
        if key is not None and key[0] in ("port", "output"):
            if key in leaves:
                return leaves[key]
            if key[0] == "port":
                return port_side(routed.alias.get(key[1], key[1]))
            if key[1] in routed.netlist.instances:
                return routed.netlist.instances[key[1]][1].get(key[2])
            fail(f"{key[1]}/{key[2]} has no counterpart in the routed netlist")
        value = eco_values[net]
        choices = [(candidate, False) for candidate in by_value.get(value, [])] + \
                  [(candidate, True) for candidate in by_value.get(simulation.mask ^ value, [])]
        hint = hints.get(net)
        if hint is not None:
            # Nearest driver first, an inverted one as if 5 um farther, in the list's order otherwise
            def far(choice):
                place = routed_place(choice[0])
                if place is None:
                    return float("inf")
                return abs(place[0] - hint[0]) + abs(place[1] - hint[1]) + (5000 if choice[1] else 0)
            choices.sort(key=far)
        for candidate, inverted in choices:
            if prover.equal(("e", net), ("f", candidate), inverted=inverted):
                reused[0] += 1
                candidate = port_side(candidate)
                if inverted:
                    return add_cell(args.inverter, {"A": candidate}, ["Y"])["Y"]
                return candidate
        return None

    def known_place(net):
        """The place of the routed net that a patched net already has, without a search"""
        if net in built:
            return routed_place(built[net]) if built[net] in routed.drivers else None
        key = leaf_key(eco, net)
        if key is not None and key[0] == "output" and key[1] in routed.netlist.instances:
            return positions.get(key[1]) if positions is not None else None
        return None

    def build(net):
        """The routed net that carries an eco net's function, copying its cone where none does"""
        stack = [eco.alias.get(net, net)]
        while stack:
            top = stack[-1]
            if top in built:
                stack.pop()
                continue
            found = counterpart(top) if top not in ("#0", "#1") else None
            if found is not None:
                built[top] = found
                stack.pop()
                continue
            driver = eco.drivers.get(top)
            if driver is None or driver[0] == "port":
                fail(f"net {top} of the patched netlist has no counterpart and no driving cell")
            name, pin = driver
            cell = eco.cell(name)
            if cell.kind not in ("logic", "tie"):
                fail(f"{name}/{pin} has no counterpart in the routed netlist")
            pins = eco.netlist.instances[name][1]
            inputs = [eco.alias.get(pins[other], pins[other]) for other in cell.inputs() if other in pins]
            source = buffer_input(eco, name, pin)
            waiting = [other for other in inputs if other not in built]
            if waiting:
                if positions is not None:
                    places = [place for place in map(known_place, inputs) if place is not None]
                    if places:
                        centre = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
                        for other in waiting:
                            hints.setdefault(other, centre)
                stack += waiting
                continue
            if source is not None:
                built[top] = built[eco.alias.get(pins[source], pins[source])]
            else:
                made = add_cell(cell.name, {other: built[eco.alias.get(pins[other], pins[other])]
                                            for other in cell.inputs() if other in pins},
                                [other for other in cell.outputs() if other in pins])
                for other, output in made.items():
                    built[eco.alias.get(pins[other], pins[other])] = output
            stack.pop()
        return built[eco.alias.get(net, net)]

    lines += [f"endpoint {end[0]} {end[1]}" for end in changed if end[0] != "port"]

    # Move every load of each rectified routed net onto its patched net, or an inverter on it
    inverse_of = {}
    moved_loads = []
    for net, candidate, inverted in rectified:
        source = build(candidate)
        if inverted:
            if candidate not in inverse_of:
                inverse_of[candidate] = add_cell(args.inverter, {"A": source}, ["Y"])["Y"]
            source = inverse_of[candidate]
        for load in routed.loads[net]:
            if load[0] in ("port", "assign"):
                fail(f"rectified net {net} drives {load[0]} {load[1]}")
            lines.append(f"pin {load[0]} {load[1]} {source}")
            added_loads[source] += 1
            moved_loads.append(net)

    def unheld(net):
        """The net itself, or the first one behind its buffers that the layout does not hold"""
        while any(fnmatch.fnmatchcase(net, pattern) for pattern in args.held_nets):
            driver = routed.drivers.get(net)
            source = buffer_input(routed, *driver) if driver and driver[0] != "port" else None
            if source is None:
                fail(f"{net} is held by the layout and has no buffer to take its signal from")
            net = routed.netlist.instances[driver[0]][1][source]
        return net

    def take_proposal(path):
        """New gates and moved gate inputs of the tool's proposal, put into the routed netlist"""
        proposal = Graph(read_verilog(path, args.top), cells, path)
        log(f"proposal: {path}, {len(proposal.netlist.instances)} cells")
        registers = {name for name, _ in new_registers}
        made = {}

        def take(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in made:
                    stack.pop()
                    continue
                if top in ("#0", "#1"):
                    made[top] = add_cell(args.tie_low if top == "#0" else args.tie_high, {}, ["L" if top == "#0" else "H"])
                    made[top] = made[top]["L" if top == "#0" else "H"]
                    stack.pop()
                    continue
                driver = proposal.drivers.get(proposal.alias.get(top, top))
                if driver is None:
                    fail(f"net {top} of the proposal has no driver")
                if driver[0] == "port":
                    made[top] = routed.alias.get(driver[1], driver[1])
                elif driver[0] in registers:
                    made[top] = leaves[("output", driver[0], driver[1])]
                elif driver[0] in routed.netlist.instances:
                    found = routed.netlist.instances[driver[0]][1].get(driver[1])
                    if found is None:
                        fail(f"{driver[0]}/{driver[1]} of the proposal is open in the routed netlist")
                    made[top] = unheld(found)
                else:
                    master, pins = proposal.netlist.instances[driver[0]]
                    cell = cells[master]
                    if cell.kind not in ("logic", "tie"):
                        fail(f"the proposal brings a {cell.kind} cell {driver[0]} ({master})")
                    waiting = [pins[pin] for pin in cell.inputs() if pin in pins and pins[pin] not in made]
                    if waiting:
                        stack += waiting
                        continue
                    outputs = add_cell(master, {pin: made[pins[pin]] for pin in cell.inputs() if pin in pins},
                                       [pin for pin in cell.outputs() if pin in pins])
                    for pin, output in outputs.items():
                        made[pins[pin]] = output
                    if top not in made:
                        made[top] = made[proposal.alias.get(top, top)]
                stack.pop()
            return made[net]

        # Pins of routed cells that the proposal moves to a net of another function
        moves = 0
        for name, (master, pins) in proposal.netlist.instances.items():
            if name not in routed.netlist.instances or not pins or master not in cells:
                continue
            cell = routed.cell(name)
            old_pins = routed.netlist.instances[name][1]
            for pin, net in sorted(pins.items()):
                old = old_pins.get(pin)
                if old is None or cell.directions.get(pin_base(pin)) != "input" or pin_base(pin) in cell.clocks:
                    continue
                source = take(net)
                if source in routed.drivers and canonical(routed, source) == canonical(routed, old):
                    continue
                feed((name, pin), old, source)
                moves += 1
        for name in registers:
            cell = eco.cell(name)
            for pin, net in proposal.netlist.instances[name][1].items():
                if cell.directions.get(pin_base(pin)) == "input" and pin_base(pin) not in cell.clocks:
                    source = take(net)
                    lines.append(f"pin {name} {pin} {source}")
                    added_loads[source] += 1
        log(f"proposal: {moves} pins of routed cells move, {len(new_cells)} new cells")

    def feed(position, net, source):
        """Connect a pin to a new source, ahead of the single-load buffers in front of it"""
        while True:
            driver = routed.drivers.get(net)
            if driver is None or driver[0] == "port" or len(routed.loads[net]) != 1:
                break
            before = buffer_input(routed, *driver)
            if before is None:
                break
            position = (driver[0], before)
            net = routed.netlist.instances[driver[0]][1][before]
        if position[0] == "port":
            fail(f"output {position[1]} would need a new driver: ports are patched only behind a buffer")
        lines.append(f"pin {position[0]} {position[1]} {source}")
        added_loads[source] += 1
        moved_loads.append(net)

    if args.proposal:
        take_proposal(args.proposal)
    else:
        # Feed each other changed endpoint from its copied cone
        for end in changed:
            if end not in fixed_ends:
                feed(("port", end[1]) if end[0] == "port" else end, routed_end(end), build(eco_ends[end]))
        for name, _ in new_registers:
            pins = eco.netlist.instances[name][1]
            cell = eco.cell(name)
            for pin in cell.inputs():
                if pin in pins and pin_base(pin) not in cell.clocks:
                    source = build(pins[pin])
                    lines.append(f"pin {name} {pin} {source}")
                    added_loads[source] += 1
    prover.close()

    # Sweep the routed cells that no longer drive anything
    loads = {net: len(ends) for net, ends in routed.loads.items()}
    for net, count in added_loads.items():
        loads[net] = loads.get(net, 0) + count
    for net in moved_loads:
        loads[net] -= 1
    queue = list(moved_loads)
    removed_cells = set()
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0:
            continue
        driver = routed.drivers.get(net)
        if driver is None or driver[0] == "port" or driver[0] in removed_cells:
            continue
        cell = routed.cell(driver[0])
        if cell.kind not in ("logic", "tie"):
            continue
        pins = routed.netlist.instances[driver[0]][1]
        if any(loads.get(pins[pin], 0) > 0 for pin in cell.outputs() if pin in pins):
            continue
        removed_cells.add(driver[0])
        for pin in cell.inputs():
            if pin in pins:
                loads[pins[pin]] = loads.get(pins[pin], 0) - 1
                queue.append(pins[pin])
    lines += [f"remove {name}" for name in sorted(removed_cells)]

    # Prove the patch: every endpoint that it reaches, in the routed netlist with the patch applied,
    # against the patched synthesized netlist
    patched = Netlist()
    patched.ports = dict(routed.netlist.ports)
    patched.buses = routed.netlist.buses
    patched.assigns = list(routed.netlist.assigns)
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in routed.netlist.instances.items()}
    touched = set()
    for line in lines:
        words = line.split()
        if words[0] in ("cell", "register"):
            patched.instances[words[1]] = (words[2], {})
        elif words[0] == "pin":
            old = patched.instances[words[1]][1].get(words[2])
            touched.update(net for net in (old, words[3]) if net)
            patched.instances[words[1]][1][words[2]] = words[3]
        elif words[0] == "remove":
            del patched.instances[words[1]]
    for name in new_cells:
        touched.update(patched.instances[name][1].values())
    patched_graph = Graph(patched, cells, "the patched routed netlist")
    reached = set()
    stack = list(touched)
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for load in patched_graph.loads.get(net, []):
            if load[0] == "assign":
                stack.append(load[1])
            elif load[0] != "port" and patched_graph.cell(load[0]).kind == "logic":
                pins = patched.instances[load[0]][1]
                stack += [pins[pin] for pin in patched_graph.cell(load[0]).outputs() if pin in pins]
    checked = [end for end in eco_ends if end[0] == "port" and end[1] in reached
               or end[0] != "port" and patched.instances.get(end[0], (None, {}))[1].get(end[1]) in reached]
    def verify(part):
        index, ends = part
        verifier = Prover(functions, {"e": eco, "p": patched_graph}, f"{args.patch}.verify{index}.log", timeout_ms=3000)
        found = []
        for end in ends:
            net = end[1] if end[0] == "port" else patched.instances[end[0]][1][end[1]]
            if not verifier.equal(("e", eco_ends[end]), ("p", net)):
                example = verifier.counterexample(("e", eco_ends[end]), ("p", net)) if verifier.last == "sat" else None
                found.append((verifier.last, f"{end[0]}/{end[1]}", example))
        verifier.close()
        return found

    SHARE_WORK = verify
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        wrong = [item for part in pool.map(run_share, [(index, checked[index::args.threads])
                                                        for index in range(args.threads)]) for item in part]
    refuted = [name for answer, name, _ in wrong if answer == "sat"]
    if refuted and rectified and args.rectify_tries > 0:
        # A rectification rests on simulated patterns alone. Where the proof refutes it, the solver's
        # counterexamples join the patterns and the rectification runs again, so that it can't take
        # the same candidate; after a few rounds the changed endpoints are fed from copies of their
        # patched cones instead, whose nets are all proved.
        examples = args.patterns or args.patch + ".patterns"
        with open(examples, "a" if args.patterns else "w") as handle:
            for _, _, example in wrong:
                if example:
                    handle.write(repr(example) + "\n")
        again = [word for index, word in enumerate(sys.argv)
                 if word not in ("--patterns", "--round") and sys.argv[index - 1] not in ("--patterns", "--round")]
        if args.round < ECO_RECTIFY_ROUNDS:
            log(f"round {args.round}: the rectified patch leaves {len(refuted)} endpoints unlike the patched netlist, "
                f"for example {', '.join(refuted[:4])}: rectifying again with the solver's counterexamples")
            again += ["--patterns", examples, "--round", str(args.round + 1)]
        else:
            log(f"round {args.round}: the rectified patch leaves {len(refuted)} endpoints unlike the patched netlist: "
                f"building it again from copied cones alone")
            again += ["--rectify-tries", "0"]
        sys.stdout.flush()
        os.execv(sys.executable, [sys.executable] + again)
    if refuted:
        fail(f"the patch leaves {len(refuted)} of {len(checked)} endpoints that it reaches unlike the patched netlist, "
             f"for example {', '.join(refuted[:4])}")
    log(f"the patch proved right at {len(checked) - len(wrong)} of the {len(checked)} endpoints that it reaches; "
        f"{len(wrong)} too large for the solver are left to the equivalence check")

    with open(args.patch, "w") as handle:
        handle.write(f"# generated by flow/eco_cones.py from {args.eco_synth}\n")
        handle.write("\n".join(lines) + "\n")
    registers = sorted({end[0] for end in changed if end[0] != "port"})
    summary = {
        "changed_registers": registers,
        "changed_endpoints": [f"{end[0]}/{end[1]}" for end in changed],
        "new_registers": [name for name, _ in new_registers],
        "new_cells": len(new_cells),
        "reused_nets": reused[0],
        "rectified_nets": [f"{net} from {'!' if inverted else ''}{candidate}" for net, candidate, inverted in rectified],
        "removed_cells": sorted(removed_cells),
        "proofs": prover.queries,
    }
    with open(args.report, "w") as handle:
        json.dump(summary, handle, indent=1)
    log(f"{len(registers)} registers and blocks with other logic: {', '.join(registers[:6])}"
        + (" ..." if len(registers) > 6 else ""))
    log(f"patch: {len(new_cells)} new cells ({len(new_registers)} registers), {reused[0]} routed nets reused, "
        f"{len(removed_cells)} cells swept, written to {args.patch}")


main()
