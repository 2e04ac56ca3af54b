#!/usr/bin/env python3
"""Hold buffers (instances named hold*) of a flat netlist, by what their chains end at.

usage: python3 scripts/hold_buffers.py NETLIST [--out REPORT]

A chain is followed through every hold buffer to its final loads. A buffer is counted in the
first class it belongs to:

  scan stitch  a final load is the SI pin of a scan flop (SDF*)
  SRAM data    a final load is an input pin of a fakeram* macro
  ports        the chain starts from an input port, or a final load is an output port
  functional   any other final load

A buffer whose final loads belong to more than one class is also counted as mixed.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

TOP = "nitre_ldpc"
CLASSES = ("scan stitch", "SRAM data", "ports", "functional")
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.X | re.S)
DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "tri", "supply0", "supply1")


class ParseError(Exception):
    pass


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def tokenize(text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise ParseError(f"line {line}: unexpected character {value!r}")
        if kind != "space":
            if kind == "name" and value.startswith("\\"):
                value = value[1:]
            tokens.append((kind, value, line))
        line += value.count("\n") if kind == "space" else 0
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.aliases = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            raise ParseError("the file ends inside a module")
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if expected is not None and value != expected:
            raise ParseError(f"line {line}: expected {expected!r}, found {value!r}")
        self.position += 1
        return kind, value, line

    def take_name(self):
        kind, value, line = self.take()
        if kind != "name":
            raise ParseError(f"line {line}: expected a name, found {value!r}")
        return value

    def take_integer(self):
        kind, value, line = self.take()
        if kind != "number" or not value.isdigit():
            raise ParseError(f"line {line}: expected an index, found {value!r}")
        return int(value)

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            kind, value, line = self.take()
            if value != "module":
                raise ParseError(f"line {line}: expected module, found {value!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take_name())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.assignment(module)
            elif kind == "name":
                self.instance(module)
            else:
                raise ParseError(f"line {line}: unexpected {value!r}")

    def bounds(self):
        self.take("[")
        first = self.take_integer()
        self.take(":")
        last = self.take_integer()
        self.take("]")
        return first, last

    def declaration(self, module):
        _, keyword, _ = self.take()
        if self.peek()[1] == "wire":
            self.take()
        span = self.bounds() if self.peek()[1] == "[" else None
        while True:
            name = self.take_name()
            if span:
                module.ranges[name] = span
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
            if self.take()[1] == ";":
                return

    def assignment(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        module.aliases.extend(zip(reversed(left), reversed(right)))

    def instance(self, module):
        master = self.take_name()
        _, value, line = self.peek()
        if value == "#":
            raise ParseError(f"line {line}: parameters on {master} are not expected in a mapped netlist")
        name = self.take_name()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        """The bits of a connection, most significant first, None for a constant bit."""
        kind, value, line = self.peek()
        if value == "{":
            self.take()
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return [None]
        name = self.take_name()
        if self.peek()[1] != "[":
            if name in module.ranges:
                return [(name, index) for index in span_indices(module.ranges[name])]
            return [(name, None)]
        self.take("[")
        first = self.take_integer()
        if self.peek()[1] == ":":
            self.take()
            last = self.take_integer()
            self.take("]")
            return [(name, index) for index in span_indices((first, last))]
        self.take("]")
        return [(name, first)]


def span_indices(span):
    first, last = span
    step = -1 if first > last else 1
    return range(first, last + step, step)


def port_bits(module, direction):
    bits = set()
    for name, declared in module.directions.items():
        if declared == direction or declared == "inout":
            if name in module.ranges:
                bits.update((name, index) for index in span_indices(module.ranges[name]))
            else:
                bits.add((name, None))
    return bits


def merge_aliases(module):
    """Map each assigned bit to one representative, so both sides count as one net."""
    parent = {}

    def root(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    for left, right in module.aliases:
        if left is not None and right is not None:
            parent[root(left)] = root(right)
    return {bit: root(bit) for bit in parent}


def classify(module):
    same = merge_aliases(module)
    inputs = {same.get(bit, bit) for bit in port_bits(module, "input")}
    outputs = {same.get(bit, bit) for bit in port_bits(module, "output")}

    # loads and hold drivers by net
    loads = defaultdict(list)
    hold_driver = {}
    holds = {}
    for index, (master, name, pins) in enumerate(module.instances):
        hold = name.startswith("hold")
        if hold:
            if "A" not in pins or "Y" not in pins or len(pins["A"]) != 1 or len(pins["Y"]) != 1:
                raise ParseError(f"hold instance {name} ({master}) has no single-bit A and Y pins")
            holds[index] = (same.get(pins["A"][0], pins["A"][0]), same.get(pins["Y"][0], pins["Y"][0]))
        for pin, bits in pins.items():
            for bit in bits:
                if bit is None:
                    continue
                net = same.get(bit, bit)
                if hold and pin == "Y":
                    hold_driver[net] = index
                else:
                    loads[net].append((index, pin))

    ends = {}

    def end_classes(index, seen):
        if index in ends:
            return ends[index]
        seen.add(index)
        found = set()
        output = holds[index][1]
        if output is not None:
            if output in outputs:
                found.add("ports")
            for load, pin in loads[output]:
                master, _, _ = module.instances[load]
                if load in holds and pin == "A":
                    if load not in seen:
                        found |= end_classes(load, seen)
                elif master.startswith("SDF") and pin == "SI":
                    found.add("scan stitch")
                elif master.startswith("fakeram"):
                    found.add("SRAM data")
                else:
                    found.add("functional")
        ends[index] = found
        return found

    def from_input(index):
        seen = set()
        while index not in seen:
            seen.add(index)
            net = holds[index][0]
            if net is None:
                return False
            if net in inputs:
                return True
            if net not in hold_driver:
                return False
            index = hold_driver[net]
        return False

    by_class = Counter()
    by_master = defaultdict(Counter)
    mixed = 0
    unloaded = 0
    for index in holds:
        found = set(end_classes(index, set()))
        if not found:
            unloaded += 1
        if len(found) > 1:
            mixed += 1
        if from_input(index):
            found.add("ports")
        chosen = next((name for name in CLASSES if name in found), "functional")
        by_class[chosen] += 1
        by_master[module.instances[index][0]][chosen] += 1
    return by_class, by_master, mixed, unloaded


def report(path, module, by_class, by_master, mixed, unloaded, cells):
    total = sum(by_class.values())
    lines = [f"netlist {path}: module {module.name}, {cells:,} standard cells", ""]
    lines.append(f"{'class':14} {'hold buffers':>12}")
    for name in CLASSES:
        lines.append(f"{name:14} {by_class[name]:>12,}")
    lines.append(f"{'total':14} {total:>12,}")
    lines.append(f"{'mixed':14} {mixed:>12,}")
    if unloaded:
        lines.append(f"{'without load':14} {unloaded:>12,}")
    lines.append("")
    width = max([20] + [len(master) for master in by_master])
    lines.append(f"{'master':{width}} " + " ".join(f"{name:>11}" for name in CLASSES) + f" {'total':>8}")
    for master in sorted(by_master):
        counts = by_master[master]
        lines.append(f"{master:{width}} " + " ".join(f"{counts[name]:>11,}" for name in CLASSES)
                     + f" {sum(counts.values()):>8,}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    try:
        modules = Parser(tokenize(text)).modules()
    except ParseError as error:
        fail(f"{args.netlist} is no structural netlist: {error}")
    if TOP not in modules:
        fail(f"{args.netlist} has no module {TOP}")
    module = modules[TOP]
    cells = sum(1 for master, _, _ in module.instances if not master.startswith("fakeram"))
    if not cells:
        fail(f"{args.netlist} holds no standard cells")

    try:
        by_class, by_master, mixed, unloaded = classify(module)
    except ParseError as error:
        fail(f"{args.netlist}: {error}")
    text = report(args.netlist, module, by_class, by_master, mixed, unloaded, cells)
    print(text, end="")
    if args.out:
        try:
            with open(args.out, "w") as handle:
                handle.write(text)
        except OSError as error:
            fail(f"cannot write {args.out}: {error}")


if __name__ == "__main__":
    main()
