#!/usr/bin/env python3
"""Replacements of the banned cells of the kit update, checked against the Liberty functions.

usage: eco/replacement_table.py [NETLIST]   prints the table of doc/eco.rst for NETLIST
"""
import collections
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
ROW_HEIGHT = 0.27

# A variant lists its cells as (suffix, master, pins). The cell with the empty suffix keeps the
# banned instance's name. A pin names an input of the banned cell or the output of another
# cell of the variant ("a.Y"). Outputs maps each output of the banned cell to its driver.
# Tied pins (NOR2 as AOI21 with A1 = A2) save area where no narrower size exists.
VARIANTS = {
    "INVxp33": [
        {"cells": [("", "INVxp67", {"A": "A"})], "outputs": {"Y": ".Y"}},
    ],
    "NAND2xp33": [
        {"cells": [("", "NAND2xp5", {"A": "A", "B": "B"})], "outputs": {"Y": ".Y"}},
    ],
    "AOI21xp33": [
        {"cells": [("", "AOI21xp5", {"A1": "A1", "A2": "A2", "B": "B"})], "outputs": {"Y": ".Y"}},
    ],
    "AOI22xp33": [
        {"cells": [("", "AOI22xp5", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})], "outputs": {"Y": ".Y"}},
    ],
    "OAI21xp33": [
        {"cells": [("", "OAI21xp5", {"A1": "A1", "A2": "A2", "B": "B"})], "outputs": {"Y": ".Y"}},
    ],
    "OAI22xp33": [
        {"cells": [("", "OAI22xp5", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})], "outputs": {"Y": ".Y"}},
    ],
    "NOR2xp33": [
        {"cells": [("", "AOI21xp5", {"A1": "A", "A2": "A", "B": "B"})], "outputs": {"Y": ".Y"}},
        {"cells": [("", "NOR2xp67", {"A": "A", "B": "B"})], "outputs": {"Y": ".Y"}},
    ],
    "NAND3xp33": [
        {"cells": [("", "NAND4xp25", {"A": "A", "B": "B", "C": "C", "D": "C"})], "outputs": {"Y": ".Y"}},
        {"cells": [("", "NAND3x1", {"A": "A", "B": "B", "C": "C"})], "outputs": {"Y": ".Y"}},
    ],
    "NOR3xp33": [
        {"cells": [("", "NOR4xp25", {"A": "A", "B": "B", "C": "C", "D": "C"})], "outputs": {"Y": ".Y"}},
        {"cells": [("", "NOR3x1", {"A": "A", "B": "B", "C": "C"})], "outputs": {"Y": ".Y"}},
    ],
    "AOI31xp33": [
        {"cells": [("", "AOI21xp5", {"A1": "A1", "A2": "_eco_a.Y", "B": "B"}),
                   ("_eco_a", "AND2x2", {"A": "A2", "B": "A3"})], "outputs": {"Y": ".Y"}},
        {"cells": [("", "AOI31xp67", {"A1": "A1", "A2": "A2", "A3": "A3", "B": "B"})], "outputs": {"Y": ".Y"}},
    ],
    "OAI31xp33": [
        {"cells": [("", "OAI21xp5", {"A1": "A1", "A2": "_eco_a.Y", "B": "B"}),
                   ("_eco_a", "OR2x2", {"A": "A2", "B": "A3"})], "outputs": {"Y": ".Y"}},
        {"cells": [("", "OAI31xp67", {"A1": "A1", "A2": "A2", "A3": "A3", "B": "B"})], "outputs": {"Y": ".Y"}},
    ],
    "AOI32xp33": [
        {"cells": [("", "AOI22xp5", {"A1": "A1", "A2": "_eco_a.Y", "B1": "B1", "B2": "B2"}),
                   ("_eco_a", "AND2x2", {"A": "A2", "B": "A3"})], "outputs": {"Y": ".Y"}},
    ],
    "OAI32xp33": [
        {"cells": [("", "OAI22xp5", {"A1": "A1", "A2": "_eco_a.Y", "B1": "B1", "B2": "B2"}),
                   ("_eco_a", "OR2x2", {"A": "A2", "B": "A3"})], "outputs": {"Y": ".Y"}},
    ],
    "AOI33xp33": [
        {"cells": [("", "AOI21xp5", {"A1": "A1", "A2": "_eco_a.Y", "B": "_eco_b.Y"}),
                   ("_eco_a", "AND2x2", {"A": "A2", "B": "A3"}),
                   ("_eco_b", "AND3x1", {"A": "B1", "B": "B2", "C": "B3"})], "outputs": {"Y": ".Y"}},
    ],
    "OAI33xp33": [
        {"cells": [("", "OAI21xp5", {"A1": "A1", "A2": "_eco_a.Y", "B": "_eco_b.Y"}),
                   ("_eco_a", "OR2x2", {"A": "A2", "B": "A3"}),
                   ("_eco_b", "OR3x1", {"A": "B1", "B": "B2", "C": "B3"})], "outputs": {"Y": ".Y"}},
    ],
    "AOI211xp5": [
        {"cells": [("", "AOI21xp5", {"A1": "A1", "A2": "A2", "B": "_eco_a.Y"}),
                   ("_eco_a", "OR2x2", {"A": "B", "B": "C"})], "outputs": {"Y": ".Y"}},
        {"cells": [("", "AOI21xp5", {"A1": "_eco_a.Y", "A2": "_eco_a.Y", "B": "B"}),
                   ("_eco_a", "AO21x1", {"A1": "A1", "A2": "A2", "B": "C"})], "outputs": {"Y": ".Y"}},
    ],
    "OAI211xp5": [
        {"cells": [("", "OAI21xp5", {"A1": "A1", "A2": "A2", "B": "_eco_a.Y"}),
                   ("_eco_a", "AND2x2", {"A": "B", "B": "C"})], "outputs": {"Y": ".Y"}},
        {"cells": [("", "NAND2xp5", {"A": "_eco_a.Y", "B": "B"}),
                   ("_eco_a", "OA21x2", {"A1": "A1", "A2": "A2", "B": "C"})], "outputs": {"Y": ".Y"}},
    ],
    "AOI221xp5": [
        {"cells": [("", "AOI21xp5", {"A1": "A1", "A2": "A2", "B": "_eco_a.Y"}),
                   ("_eco_a", "AO21x1", {"A1": "B1", "A2": "B2", "B": "C"})], "outputs": {"Y": ".Y"}},
        {"cells": [("", "AOI21xp5", {"A1": "_eco_a.Y", "A2": "_eco_a.Y", "B": "C"}),
                   ("_eco_a", "AO22x1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})], "outputs": {"Y": ".Y"}},
    ],
    "AOI221x1": [
        {"cells": [("", "AOI21x1", {"A1": "A1", "A2": "A2", "B": "_eco_a.Y"}),
                   ("_eco_a", "AO21x2", {"A1": "B1", "A2": "B2", "B": "C"})], "outputs": {"Y": ".Y"}},
    ],
    "OAI221xp5": [
        {"cells": [("", "OAI21xp5", {"A1": "A1", "A2": "A2", "B": "_eco_a.Y"}),
                   ("_eco_a", "OA21x2", {"A1": "B1", "A2": "B2", "B": "C"})], "outputs": {"Y": ".Y"}},
        {"cells": [("", "NAND2xp5", {"A": "_eco_a.Y", "B": "C"}),
                   ("_eco_a", "OA22x2", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})], "outputs": {"Y": ".Y"}},
    ],
    "AOI222xp33": [
        {"cells": [("", "AOI21xp5", {"A1": "A1", "A2": "A2", "B": "_eco_a.Y"}),
                   ("_eco_a", "AO22x1", {"A1": "B1", "A2": "B2", "B1": "C1", "B2": "C2"})], "outputs": {"Y": ".Y"}},
    ],
    "AOI311xp33": [
        {"cells": [("", "NOR4xp25", {"A": "_eco_a.Y", "B": "B", "C": "C", "D": "C"}),
                   ("_eco_a", "AND3x1", {"A": "A1", "B": "A2", "C": "A3"})], "outputs": {"Y": ".Y"}},
        {"cells": [("", "AOI21xp5", {"A1": "A1", "A2": "_eco_a.Y", "B": "_eco_b.Y"}),
                   ("_eco_a", "AND2x2", {"A": "A2", "B": "A3"}),
                   ("_eco_b", "OR2x2", {"A": "B", "B": "C"})], "outputs": {"Y": ".Y"}},
    ],
    "OAI311xp33": [
        {"cells": [("", "NAND4xp25", {"A": "_eco_a.Y", "B": "B1", "C": "C1", "D": "C1"}),
                   ("_eco_a", "OR3x1", {"A": "A1", "B": "A2", "C": "A3"})], "outputs": {"Y": ".Y"}},
        {"cells": [("", "OAI21xp5", {"A1": "A1", "A2": "_eco_a.Y", "B": "_eco_b.Y"}),
                   ("_eco_a", "OR2x2", {"A": "A2", "B": "A3"}),
                   ("_eco_b", "AND2x2", {"A": "B1", "B": "C1"})], "outputs": {"Y": ".Y"}},
    ],
    "AOI321xp33": [
        {"cells": [("", "AOI21xp5", {"A1": "_eco_a.Y", "A2": "_eco_a.Y", "B": "C"}),
                   ("_eco_a", "AO32x1", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2"})],
         "outputs": {"Y": ".Y"}},
        {"cells": [("", "AOI21xp5", {"A1": "A2", "A2": "_eco_a.Y", "B": "_eco_b.Y"}),
                   ("_eco_a", "AND2x2", {"A": "A1", "B": "A3"}),
                   ("_eco_b", "AO21x1", {"A1": "B1", "A2": "B2", "B": "C"})], "outputs": {"Y": ".Y"}},
    ],
    "OAI321xp33": [
        {"cells": [("", "NAND2xp5", {"A": "_eco_a.Y", "B": "C"}),
                   ("_eco_a", "OA33x2", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2", "B3": "B2"})],
         "outputs": {"Y": ".Y"}},
        {"cells": [("", "OAI21xp5", {"A1": "A3", "A2": "_eco_a.Y", "B": "_eco_b.Y"}),
                   ("_eco_a", "OR2x2", {"A": "A1", "B": "A2"}),
                   ("_eco_b", "OA21x2", {"A1": "B1", "A2": "B2", "B": "C"})], "outputs": {"Y": ".Y"}},
    ],
    "AOI322xp5": [
        {"cells": [("", "AOI21xp5", {"A1": "C1", "A2": "C2", "B": "_eco_a.Y"}),
                   ("_eco_a", "AO32x1", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2"})],
         "outputs": {"Y": ".Y"}},
        {"cells": [("", "AOI21xp5", {"A1": "A1", "A2": "_eco_a.Y", "B": "_eco_b.Y"}),
                   ("_eco_a", "AND2x2", {"A": "A2", "B": "A3"}),
                   ("_eco_b", "AO22x1", {"A1": "B1", "A2": "B2", "B1": "C1", "B2": "C2"})],
         "outputs": {"Y": ".Y"}},
    ],
    "OAI322xp33": [
        {"cells": [("", "OAI21xp5", {"A1": "C1", "A2": "C2", "B": "_eco_a.Y"}),
                   ("_eco_a", "OA33x2", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2", "B3": "B2"})],
         "outputs": {"Y": ".Y"}},
        {"cells": [("", "OAI21xp5", {"A1": "A1", "A2": "_eco_a.Y", "B": "_eco_b.Y"}),
                   ("_eco_a", "OR2x2", {"A": "A2", "B": "A3"}),
                   ("_eco_b", "OA22x2", {"A1": "B1", "A2": "B2", "B1": "C1", "B2": "C2"})],
         "outputs": {"Y": ".Y"}},
    ],
    "AOI331xp33": [
        {"cells": [("", "AOI21xp5", {"A1": "_eco_a.Y", "A2": "_eco_a.Y", "B": "C1"}),
                   ("_eco_a", "AO33x2", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2", "B3": "B3"})],
         "outputs": {"Y": ".Y"}},
    ],
    "OAI331xp33": [
        {"cells": [("", "NAND2xp5", {"A": "_eco_a.Y", "B": "C1"}),
                   ("_eco_a", "OA33x2", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2", "B3": "B3"})],
         "outputs": {"Y": ".Y"}},
    ],
    "AOI332xp33": [
        {"cells": [("", "AOI21xp5", {"A1": "C1", "A2": "C2", "B": "_eco_a.Y"}),
                   ("_eco_a", "AO33x2", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2", "B3": "B3"})],
         "outputs": {"Y": ".Y"}},
    ],
    "OAI332xp33": [
        {"cells": [("", "OAI21xp5", {"A1": "C1", "A2": "C2", "B": "_eco_a.Y"}),
                   ("_eco_a", "OA33x2", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2", "B3": "B3"})],
         "outputs": {"Y": ".Y"}},
    ],
    "O2A1O1Ixp33": [
        {"cells": [("", "AOI21xp5", {"A1": "_eco_a.Y", "A2": "B", "B": "C"}),
                   ("_eco_a", "OR2x2", {"A": "A1", "B": "A2"})], "outputs": {"Y": ".Y"}},
        {"cells": [("", "AOI21xp5", {"A1": "A1", "A2": "B", "B": "_eco_a.Y"}),
                   ("_eco_a", "AO21x1", {"A1": "A2", "A2": "B", "B": "C"})], "outputs": {"Y": ".Y"}},
    ],
    "O2A1O1Ixp5": [
        {"cells": [("", "AOI21xp5", {"A1": "_eco_a.Y", "A2": "B", "B": "C"}),
                   ("_eco_a", "OR2x2", {"A": "A1", "B": "A2"})], "outputs": {"Y": ".Y"}},
        {"cells": [("", "AOI21xp5", {"A1": "A1", "A2": "B", "B": "_eco_a.Y"}),
                   ("_eco_a", "AO21x1", {"A1": "A2", "A2": "B", "B": "C"})], "outputs": {"Y": ".Y"}},
    ],
    "A2O1A1Ixp33": [
        {"cells": [("", "OAI21xp5", {"A1": "_eco_a.Y", "A2": "B", "B": "C"}),
                   ("_eco_a", "AND2x2", {"A": "A1", "B": "A2"})], "outputs": {"Y": ".Y"}},
        {"cells": [("", "AOI22xp5", {"A1": "A2", "A2": "_eco_a.Y", "B1": "B", "B2": "C"}),
                   ("_eco_a", "AND2x2", {"A": "A1", "B": "C"})], "outputs": {"Y": ".Y"}},
    ],
    # the carry keeps the name; the sum's XNOR takes the propagate from a separate XOR
    "FAx1": [
        {"cells": [("", "AOI22xp5", {"A1": "A", "A2": "B", "B1": "CI", "B2": "_eco_a.Y"}),
                   ("_eco_a", "XOR2xp5", {"A": "A", "B": "B"}),
                   ("_eco_b", "XNOR2xp5", {"A": "_eco_a.Y", "B": "CI"})],
         "outputs": {"CON": ".Y", "SN": "_eco_b.Y"}},
        {"cells": [("", "OAI21xp5", {"A1": "A", "A2": "B", "B": "_eco_a.Y"}),
                   ("_eco_a", "AO21x1", {"A1": "A", "A2": "B", "B": "CI"})],
         "outputs": {"CON": ".Y"}},
        {"cells": [("", "XNOR2xp5", {"A": "_eco_a.Y", "B": "CI"}),
                   ("_eco_a", "XOR2xp5", {"A": "A", "B": "B"})],
         "outputs": {"SN": ".Y"}},
    ],
    "MAJIxp5": [
        {"cells": [("", "OAI21xp5", {"A1": "A", "A2": "B", "B": "_eco_a.Y"}),
                   ("_eco_a", "AO21x1", {"A1": "A", "A2": "B", "B": "C"})], "outputs": {"Y": ".Y"}},
    ],
    "MAJx2": [
        {"cells": [("", "OA21x2", {"A1": "A", "A2": "B", "B": "_eco_a.Y"}),
                   ("_eco_a", "AO21x1", {"A1": "A", "A2": "B", "B": "C"})], "outputs": {"Y": ".Y"}},
    ],
}

# stronger sizes of the same function take the same forms, and repair sizes them up where needed
VARIANTS["AOI211x1"] = VARIANTS["AOI211xp5"]
VARIANTS["MAJx3"] = VARIANTS["MAJx2"]


# liberty

def read_library(corner="SS", threshold="RVT"):
    cells = {}
    for group in LIB_GROUPS:
        path = next(LIB_DIR.glob(f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_2*.lib.gz"))
        with gzip.open(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n  cell \((\w+)\) \{(.*?)\n  \}", text, re.S):
            name = match.group(1).split("_ASAP7_")[0]
            body = match.group(2)
            area = float(re.search(r"area : ([\d.]+)", body).group(1))
            pins = {}
            for pin in re.finditer(r"\n    pin \((\w+)\) \{(.*?)\n    \}", body, re.S):
                pin_body = pin.group(2)
                direction = re.search(r"direction : (\w+);", pin_body).group(1)
                function = re.search(r'function : "([^"]*)";', pin_body)
                capacitance = re.search(r"\n      capacitance : ([\d.]+);", pin_body)
                pins[pin.group(1)] = {
                    "direction": direction,
                    "function": function.group(1) if function else None,
                    "capacitance": float(capacitance.group(1)) if capacitance else 0.0,
                }
            cells[name] = {"area": area, "pins": pins}
    return cells


def evaluate(expression, values):
    tokens = re.findall(r"\w+|[!()*+^&|]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = alternatives()
            take()
            return value
        if token in ("0", "1"):
            return int(token)
        return values[token]

    def product():
        value = primary()
        while peek() in ("*", "&", "^") or (peek() not in (None, "+", "|", ")")):
            if peek() in ("*", "&"):
                take()
                value &= primary()
            elif peek() == "^":
                take()
                value ^= primary()
            else:
                value &= primary()
        return value

    def alternatives():
        value = product()
        while peek() in ("+", "|"):
            take()
            value |= product()
        return value

    return alternatives()


def inputs_of(library, master):
    return sorted(name for name, pin in library[master]["pins"].items() if pin["direction"] == "input")


def outputs_of(library, master):
    return {name: pin["function"] for name, pin in library[master]["pins"].items() if pin["direction"] == "output"}


def simulate(library, variant, values):
    signals = dict(values)
    pending = list(variant["cells"])
    while pending:
        for cell in pending:
            suffix, master, pins = cell
            if all(source in signals for source in pins.values()):
                local = {pin: signals[source] for pin, source in pins.items()}
                for output, function in outputs_of(library, master).items():
                    signals[f"{suffix}.{output}"] = evaluate(function, local)
                pending.remove(cell)
                break
        else:
            raise ValueError("variant has a loop or an unknown source")
    return {output: signals[source] for output, source in variant["outputs"].items()}


def check_variant(library, banned, variant):
    names = inputs_of(library, banned)
    functions = outputs_of(library, banned)
    for bits in itertools.product((0, 1), repeat=len(names)):
        values = dict(zip(names, bits))
        got = simulate(library, variant, values)
        for output, value in got.items():
            if value != evaluate(functions[output], values):
                raise AssertionError(f"{banned}: variant {variant['cells'][0][1]} differs on {output} at {values}")


def symmetries(library, banned):
    """Input permutations under which the banned cell's function is unchanged."""
    names = inputs_of(library, banned)
    functions = outputs_of(library, banned)
    if len(names) > 7:
        return [tuple(names)]
    table = {}
    for bits in itertools.product((0, 1), repeat=len(names)):
        values = dict(zip(names, bits))
        table[bits] = tuple(evaluate(functions[output], values) for output in sorted(functions))
    found = []
    for order in itertools.permutations(names):
        if all(table[tuple(dict(zip(order, bits))[name] for name in names)] == table[bits] for bits in table):
            found.append(order)
    return found


def stages(variant):
    """Cells from each input of the banned cell to the farthest output."""
    depth = {}

    def level(source):
        if "." not in source:
            return 0
        suffix = source.split(".")[0]
        for cell_suffix, master, pins in variant["cells"]:
            if cell_suffix == suffix:
                return 1 + max(level(pin_source) for pin_source in pins.values())
        raise KeyError(source)

    for output, source in variant["outputs"].items():
        suffix = source.split(".")[0]
        for cell_suffix, master, pins in variant["cells"]:
            if cell_suffix != suffix:
                continue
            walk = [(pins, 1)]
            while walk:
                current, count = walk.pop()
                for pin_source in current.values():
                    if "." in pin_source:
                        driver = pin_source.split(".")[0]
                        for inner_suffix, inner_master, inner_pins in variant["cells"]:
                            if inner_suffix == driver:
                                walk.append((inner_pins, count + 1))
                    else:
                        depth[pin_source] = max(depth.get(pin_source, 0), count)
    return depth


def variant_area(library, variant):
    return sum(library[master]["area"] for suffix, master, pins in variant["cells"])


def variant_width(library, variant):
    return variant_area(library, variant) / ROW_HEIGHT


def max_capacitance(library, master):
    return max(pin["capacitance"] for pin in library[master]["pins"].values() if pin["direction"] == "input")


def variant_capacitance(library, variant):
    """Largest load that one input of the banned cell sees, tied pins summed."""
    load = collections.Counter()
    for suffix, master, pins in variant["cells"]:
        for pin, source in pins.items():
            if "." not in source:
                load[source] += library[master]["pins"][pin]["capacitance"]
    return max(load.values())


def describe(variant):
    parts = []
    for suffix, master, pins in variant["cells"]:
        args = ",".join(f"{pin}={source.replace('_eco_', '').replace('.Y', '')}" for pin, source in pins.items())
        parts.append(f"{master}({args})")
    return " + ".join(parts)


def netlist_counts(netlist):
    counts = collections.Counter()
    pattern = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(?:R|L|SL)\s", re.M)
    with open(netlist) as handle:
        for match in pattern.finditer(handle.read()):
            counts[match.group(1)] += 1
    return counts


def main():
    netlist = sys.argv[1] if len(sys.argv) > 1 else "build/eco_dev_start/nitre_ldpc.v"
    library = read_library()
    counts = netlist_counts(netlist)
    rows = []
    total = 0.0
    for banned, variants in VARIANTS.items():
        for variant in variants:
            check_variant(library, banned, variant)
        count = counts.get(banned, 0)
        if not count:
            continue
        first = variants[0]
        added = (variant_area(library, first) - library[banned]["area"]) * count
        total += added
        depth = stages(first)
        low, high = min(depth.values()), max(depth.values())
        rows.append((banned, count, describe(first),
                     variant_width(library, first) - library[banned]["area"] / ROW_HEIGHT,
                     variant_capacitance(library, first) - max_capacitance(library, banned),
                     f"{low}" if low == high else f"{low} to {high}", added, len(variants)))
    rows.sort(key=lambda row: -row[1])

    header = ("Banned cell", "Count", "Replacement", "Width (um)", "Input cap (fF)", "Stages", "Added (um2)")
    lines = [header]
    for banned, count, text, width, capacitance, depth, added, choices in rows:
        lines.append((f"``{banned}``", f"{count:,}", text, f"{width:+.3f}", f"{capacitance:+.3f}", depth, f"{added:.1f}"))
    lines.append(("Total", f"{sum(row[1] for row in rows):,}", "", "", "", "", f"{total:.1f}"))
    widths = [max(len(str(line[column])) for line in lines) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines[1:]:
        print(" ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)
    missing = sorted(name for name in counts if name not in VARIANTS and is_banned(name))
    if missing:
        sys.exit(f"replacement_table: no replacement for {' '.join(missing)}")


def is_banned(base):
    sys.path.insert(0, str(Path(__file__).parent))
    from kit_update import banned
    return banned(base)


if __name__ == "__main__":
    main()
