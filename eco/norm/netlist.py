"""Flat gate-level netlists of the kit's cells, their cell functions and a bit-parallel simulation.

A net is named by its text in the netlist (escaped names without the backslash). Registers,
clock gates and macros cut the logic: their outputs are free inputs of the simulation, keyed by
instance (and, for macros, by pin and bit), so that two netlists with the same registers get the
same values at them.
"""
import gzip
import os
import random
import re
from pathlib import Path

LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
MACRO_OUTPUTS = {"rd_out"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bh][0-9a-fA-F]+|\d+|[(){}.,;\[\]:]")


class Library:
    """Pin directions and functions of the standard cells, from the slow corner's Liberty."""

    def __init__(self):
        self.functions = {}
        self.outputs = {}
        self.inputs = {}
        self.sequential = set()
        self.areas = {}
        for path in sorted(LIB_DIR.glob("asap7sc7p5t_*_SS_nldm_2*.lib*")):
            self._read(path)

    def _read(self, path):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            area = re.search(r"\barea : ([0-9.]+)", body)
            self.areas[name] = float(area.group(1)) if area else 0.0
            if re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\b", body):
                self.sequential.add(name)
            outputs, inputs, functions = [], [], {}
            for pin in re.finditer(r"\n\s*pin \((\w+)\) \{(.*?)\n\s*\}", body, re.S):
                pin_name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"direction : (\w+)", pin_body)
                if direction and direction.group(1) == "output":
                    outputs.append(pin_name)
                    function = re.search(r'\bfunction : "([^"]*)"', pin_body)
                    if function:
                        functions[pin_name] = function.group(1)
                elif direction:
                    inputs.append(pin_name)
            self.outputs[name] = outputs
            self.inputs[name] = inputs
            self.functions[name] = functions

    def is_cell(self, cell):
        return cell in self.outputs


def python_function(text):
    """Liberty's function syntax as a Python expression over pin names."""
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", text)
    return re.sub(r"\b1\b", "ONES", text)


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.connections = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}
        self.buses = {}
        self._parse(Path(path).read_text())
        self._index()

    def _parse(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        count = len(tokens)

        def name_at(index):
            token = tokens[index]
            return token[1:] if token.startswith("\\") else token

        def net_at(index):
            """A net reference: name, name[bit] or a constant; returns (nets, next index)."""
            token = tokens[index]
            if token == "{":
                nets = []
                index += 1
                while tokens[index] != "}":
                    part, index = net_at(index)
                    nets.extend(part)
                    if tokens[index] == ",":
                        index += 1
                return nets, index + 1
            if "'" in token:
                width, value = token.split("'")
                base = 2 if value[0] == "b" else 16
                bits = bin(int(value[1:], base))[2:].zfill(int(width))
                return ["1'b" + bit for bit in bits], index + 1
            name = name_at(index)
            index += 1
            if index < count and tokens[index] == "[":
                bit = tokens[index + 1]
                if tokens[index + 2] == ":":
                    high, low = int(bit), int(tokens[index + 3])
                    step = -1 if high >= low else 1
                    return [f"{name}[{b}]" for b in range(high, low + step, step)], index + 5
                return [f"{name}[{bit}]"], index + 3
            if name in self.buses:
                high, low = self.buses[name]
                step = -1 if high >= low else 1
                return [f"{name}[{b}]" for b in range(high, low + step, step)], index
            return [name], index

        while position < count:
            token = tokens[position]
            if token in ("module",):
                while tokens[position] != ";":
                    position += 1
                position += 1
                continue
            if token in ("input", "output", "wire", "inout"):
                direction = token
                position += 1
                bus = None
                if tokens[position] == "[":
                    bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = name_at(position)
                    if bus:
                        self.buses[name] = bus
                    if direction != "wire":
                        if bus:
                            high, low = bus
                            step = -1 if high >= low else 1
                            for bit in range(high, low + step, step):
                                self.ports[f"{name}[{bit}]"] = direction
                        else:
                            self.ports[name] = direction
                    position += 1
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                position += 1
                continue
            if token == "endmodule":
                position += 1
                continue
            if token == "assign":
                left, position = net_at(position + 1)
                position += 1
                right, position = net_at(position)
                position += 1
                for index, (target, source) in enumerate(zip(left, right)):
                    instance = f"assign:{target}"
                    self.cells[instance] = "assign"
                    self.connections[instance] = {"A": [source], "Y": [target]}
                continue
            cell = token
            instance = name_at(position + 1)
            position += 2
            assert tokens[position] == "(", (cell, instance, tokens[position])
            position += 1
            pins = {}
            while tokens[position] != ")":
                assert tokens[position] == ".", (instance, tokens[position:position + 5])
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    nets = []
                else:
                    nets, position = net_at(position)
                assert tokens[position] == ")", (instance, pin, tokens[position:position + 5])
                position += 1
                pins[pin] = nets
                if tokens[position] == ",":
                    position += 1
            position += 2
            self.cells[instance] = cell
            self.connections[instance] = pins

    def output_pins(self, instance):
        cell = self.cells[instance]
        if cell == "assign":
            return ["Y"]
        if self.library.is_cell(cell):
            return self.library.outputs[cell]
        return [pin for pin in self.connections[instance] if pin in MACRO_OUTPUTS]

    def _index(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for instance, pins in self.connections.items():
            outputs = set(self.output_pins(instance))
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if pin in outputs:
                        self.driver[net] = (instance, pin, len(nets) - 1 - bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, len(nets) - 1 - bit))

    def is_cut(self, instance):
        """Outputs of registers, clock gates, macros and ports are free inputs of the logic."""
        if instance == "port":
            return True
        cell = self.cells[instance]
        if cell == "assign":
            return False
        return not self.library.is_cell(cell) or cell in self.library.sequential


class Simulation:
    """Values of every net over WIDTH random patterns, each net a Python integer of WIDTH bits."""

    def __init__(self, netlist, width, seed, fixed_ports):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.fixed = fixed_ports
        self.values = {}
        self.compiled = {}

    def free_value(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(self.width)

    def value(self, net):
        stack = [net]
        values = self.values
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                values[current] = self.mask if current.endswith("1") else 0
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            if driver[0] == "port":
                port = driver[1]
                values[current] = self.fixed[port] if port in self.fixed else self.free_value("port:" + port)
                stack.pop()
                continue
            instance, pin, bit = driver
            if netlist.is_cut(instance):
                cell = netlist.cells[instance]
                if netlist.library.is_cell(cell) and cell in netlist.library.sequential:
                    state = self.free_value("reg:" + instance)
                    values[current] = (~state & self.mask) if pin.startswith("QN") else state
                else:
                    values[current] = self.free_value(f"box:{instance}:{pin}:{bit}")
                stack.pop()
                continue
            pins = netlist.connections[instance]
            cell = netlist.cells[instance]
            if cell == "assign":
                inputs = {"A": pins["A"][0]}
            else:
                inputs = {name: pins[name][0] for name in netlist.library.inputs[cell] if name in pins}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            if cell == "assign":
                result = values[inputs["A"]]
            else:
                key = (cell, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile(python_function(netlist.library.functions[cell][pin]), key[0], "eval")
                scope = {name: values[n] for name, n in inputs.items()}
                scope["ONES"] = self.mask
                result = eval(self.compiled[key], {}, scope) & self.mask
            values[current] = result
            stack.pop()
        return values[net]
