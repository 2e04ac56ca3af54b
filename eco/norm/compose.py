#!/usr/bin/env python3
"""Plans the normalization patch of the grade's final netlist from the patched synthesized netlist.

Every register, clock-gate and macro input and every output port of the patched netlist whose
function differs from the final netlist's (over random values of all registers, macro outputs
and inputs, scan_en low) is a target. From each target the patched logic is copied backwards until
it reaches a net whose function a net of the final netlist has (the boundary), a new register or a
port. The final netlist's gates that then drive nothing are removed. The boundary pairs are
written as two small netlists for a proof of equality (boundary_golden.v, boundary_candidate.v),
and the edit as a list for the layout program (patch.txt).

usage: compose.py FINAL.v FINAL.def PATCHED.v NORMALIZER.v OUT_DIR
"""
import collections
import itertools
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402

WIDTH = 4096
SEED = 1
FIXED = {"scan_en": 0}
INVERTER = "INVx1_ASAP7_75t_L"
# pins of a register that the patch leaves alone: clock, scan
IGNORED_PINS = {"CLK", "SE", "SI"}
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3",
             "DFFLQNx1": "SDFLx1", "DFFLQNx2": "SDFLx2", "DFFLQNx3": "SDFLx3"}


def read_locations(def_path):
    locations = {}
    scale = 1000.0
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                parts = line.split()
                if "(" in parts:
                    at = parts.index("(")
                    name = parts[1].replace("\\", "")
                    locations[name] = (float(parts[at + 1]) / scale, float(parts[at + 2]) / scale)
    return locations


def sinks(netlist):
    """(instance, pin) -> net of every register, clock-gate and macro input, and every output port."""
    found = {}
    for instance, pins in netlist.connections.items():
        if not netlist.is_cut(instance) or instance == "port":
            continue
        outputs = set(netlist.output_pins(instance))
        for pin, nets in pins.items():
            if pin in outputs or pin in IGNORED_PINS:
                continue
            for bit, net in enumerate(nets):
                found[(instance, f"{pin}[{len(nets) - 1 - bit}]" if len(nets) > 1 else pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            found[("port", port)] = port
    return found


def reference_normalized(magnitude, code):
    return magnitude - [magnitude >> 2, magnitude >> 3, (3 * magnitude) >> 3, magnitude >> 1][code]


def normalizer_sites(patched, library):
    """Each kept normalizer of the patched netlist: its cells and the roles of its border nets."""
    members = collections.defaultdict(list)
    for instance in patched.cells:
        if ".u_normalize." in instance:
            members[instance.split(".u_normalize.")[0]].append(instance)
    sites = {}
    for site, cells in members.items():
        inside = set(cells)
        driven = {net for cell in cells for pin in patched.output_pins(cell) for net in patched.connections[cell].get(pin, [])}
        inputs = sorted({net for cell in cells for pin in library.inputs[patched.cells[cell]]
                         for net in patched.connections[cell].get(pin, []) if net not in driven})
        outputs = sorted(net for net in driven
                         if any(load[0] == "port" or load[0] not in inside for load in patched.loads.get(net, [])))
        assert len(inputs) == 6 and len(outputs) == 4, (site, inputs, outputs)
        # all 64 input values at once, one pattern bit each
        patterns = [sum(1 << k for k in range(64) if (k >> bit) & 1) for bit in range(6)]
        found = None
        for order in itertools.permutations(range(6)):
            simulation = nl.Simulation(patched, 64, 0, {})
            for net, bit in zip(inputs, order):
                simulation.values[net] = patterns[bit]
            values = {net: simulation.value(net) for net in outputs}
            expected = []
            for bit in range(4):
                expected.append(sum(1 << k for k in range(64)
                                    if (reference_normalized(k & 15, k >> 4) >> bit) & 1))
            roles = {}
            for net, value in values.items():
                if value in expected:
                    roles[net] = f"normalized[{expected.index(value)}]"
            if len(roles) == 4 and len(set(roles.values())) == 4:
                names = ["magnitude[0]", "magnitude[1]", "magnitude[2]", "magnitude[3]", "code[0]", "code[1]"]
                for net, bit in zip(inputs, order):
                    roles[net] = names[bit]
                found = roles
                break
        assert found, f"normalizer {site} does not compute the normalization"
        sites[site] = {"cells": inside, "roles": found, "inputs": inputs, "outputs": outputs}
    return sites



def write_cones(netlist, library, roots, flipped, names, path):
    """The logic behind ROOTS as a netlist of its own: outputs o0, o1 ... (the complement where
    FLIPPED says so), inputs at registers, clock gates, macros and ports, named by NAMES, which
    both netlists share (scan_en is held at 0)."""
    cells, stack, seen = [], list(roots), set()
    inputs = {}
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            continue
        driver = netlist.driver.get(net)
        if driver is None:
            raise RuntimeError(f"net {net} has no driver")
        if driver[0] == "port" or netlist.is_cut(driver[0]):
            if driver[0] == "port":
                key = "port:" + driver[1]
            elif library.is_cell(netlist.cells[driver[0]]) and netlist.cells[driver[0]].startswith("ICG"):
                key = "gate:" + driver[0]
            elif library.is_cell(netlist.cells[driver[0]]):
                key = "reg:" + driver[0]
            else:
                key = f"box:{driver[0]}:{driver[1]}:{driver[2]}"
            inverted = driver[0] != "port" and driver[1].startswith("QN")
            inputs[net] = (names.setdefault(key, f"i{len(names)}"), inverted)
            continue
        instance = driver[0]
        cells.append(instance)
        cell = netlist.cells[instance]
        inputs_of = ["A"] if cell == "assign" else library.inputs[cell]
        for pin in inputs_of:
            stack.extend(netlist.connections[instance].get(pin, []))
    local = {}

    def wire(net):
        if net.startswith("1'b"):
            return net
        if net not in local:
            local[net] = f"n{len(local)}"
        return local[net]

    body = []
    for net, (name, inverted) in sorted(inputs.items()):
        if name == names.get("port:scan_en"):
            body.append(f"  assign {wire(net)} = 1'b0;")
        elif inverted:
            body.append(f"  INVx1_ASAP7_75t_L x{len(body)} (.A({name}), .Y({wire(net)}));")
        else:
            body.append(f"  assign {wire(net)} = {name};")
    for index, instance in enumerate(dict.fromkeys(cells)):
        cell = netlist.cells[instance]
        if cell == "assign":
            body.append(f"  assign {wire(netlist.connections[instance]['Y'][0])} = {wire(netlist.connections[instance]['A'][0])};")
            continue
        pins = ", ".join(f".{pin}({wire(nets[0])})" for pin, nets in netlist.connections[instance].items()
                         if nets and (pin in library.inputs[cell] or pin in library.outputs[cell]))
        body.append(f"  {cell} c{index} ({pins});")
    for index, (root, flip) in enumerate(zip(roots, flipped)):
        if flip:
            body.append(f"  INVx1_ASAP7_75t_L y{index} (.A({wire(root)}), .Y(o{index}));")
        else:
            body.append(f"  assign o{index} = {wire(root)};")
    ports = sorted(set(name for name, _ in inputs.values()))
    outputs = [f"o{index}" for index in range(len(roots))]
    lines = [f"module boundary({', '.join(ports + outputs)});"]
    lines += [f"  input {name};" for name in ports]
    lines += [f"  output {name};" for name in outputs]
    lines += [f"  wire {name};" for name in local.values()]
    lines += body + ["endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return ports


def prove_boundary(pairs, patched, final, library, work, say):
    """Each pair (patched net, routed net, complement) proved equal by the equivalence checker
    over the logic behind both, from registers, clock gates, macros and ports; returns the
    refuted pairs."""
    work = Path(work).resolve()
    (work / "in").mkdir(parents=True, exist_ok=True)
    names = {}
    golden_ports = write_cones(patched, library, [p for p, _, _ in pairs], [False] * len(pairs), names,
                               work / "in" / "golden.v")
    candidate_ports = write_cones(final, library, [r for _, r, _ in pairs], [f for _, _, f in pairs], names,
                                  work / "in" / "candidate.v")
    # inputs that only one side reads are added to the other, unread
    for side, ports, other in (("golden", golden_ports, candidate_ports), ("candidate", candidate_ports, golden_ports)):
        missing = sorted(set(other) - set(ports))
        if missing:
            path = work / "in" / f"{side}.v"
            text = path.read_text()
            header, rest = text.split(");", 1)
            text = header + ", " + ", ".join(missing) + ");" + "".join(f"\n  input {name};" for name in missing) + rest
            path.write_text(text)
    # the checker's command, from the environment (NORM_PROVE), takes the folder
    command = os.environ.get("NORM_PROVE")
    if not command:
        raise RuntimeError("NORM_PROVE names no equivalence command")
    result = subprocess.run(command.split() + [str(work)], capture_output=True, text=True)
    (work / "result.txt").write_text(result.stdout + result.stderr)
    if result.returncode == 0:
        return set()
    if result.returncode != 1:
        raise RuntimeError(f"the boundary proof ended with exit {result.returncode} (see {work}/result.txt)")
    report = json.loads((work / "report.json").read_text())
    failing = set()
    for entry in report.get("diagnosis", {}).get("failing", []) + report.get("comparison", {}).get("differences", []):
        name = entry.get("golden") or entry.get("candidate") or ""
        if re.fullmatch(r"o\d+", name):
            failing.add(int(name[1:]))
    if not failing:
        raise RuntimeError(f"the boundary proof found a difference but named no output (see {work}/report.json)")
    for index in sorted(failing)[:10]:
        say(f"  refuted: {pairs[index][0]} against {pairs[index][1]}{' (complement)' if pairs[index][2] else ''}")
    return {pairs[index] for index in failing}


def apply(netlist, edits):
    """The edits on the netlist in memory, indexes rebuilt."""
    for edit in edits:
        kind = edit[0]
        if kind == "inst":
            netlist.cells[edit[1]] = edit[2]
            netlist.connections[edit[1]] = {}
        elif kind in ("connect", "reconnect"):
            netlist.connections[edit[1]][edit[2]] = [edit[3]]
        elif kind == "remove":
            del netlist.cells[edit[1]]
            del netlist.connections[edit[1]]
    netlist.driver = {}
    netlist.loads = {}
    netlist._index()


def as_bits(value, width):
    return np.array([(value >> bit) & 1 for bit in range(width)], dtype=np.int64)


def as_value(bits):
    return int("".join(str(int(bit)) for bit in bits[::-1]), 2)


def main():
    final_v, final_def, patched_v, normalizer_v, out = sys.argv[1:6]
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    library = nl.Library()
    final = nl.Netlist(final_v, library)
    patched = nl.Netlist(patched_v, library)
    locations = read_locations(final_def)
    # NORMALIZER.v, or "patched" for the patched netlist's own normalizer cells
    normalizer = nl.Netlist(normalizer_v, library) if normalizer_v != "patched" else None
    sites = normalizer_sites(patched, library)
    final_sim = nl.Simulation(final, WIDTH, SEED, FIXED)
    patched_sim = nl.Simulation(patched, WIDTH, SEED, FIXED)
    mask = patched_sim.mask
    log = open(out / "compose.log", "w")

    def say(text):
        print(text)
        log.write(text + "\n")

    def fail(text):
        say("FAIL " + text)
        sys.exit(1)

    # registers of the patched netlist that the final one lacks; new ones keep their names
    def registers(netlist):
        return {name for name, cell in netlist.cells.items()
                if library.is_cell(cell) and cell in library.sequential}
    final_registers = registers(final)
    new_registers = sorted(registers(patched) - final_registers)
    missing = sorted(final_registers - registers(patched))
    say(f"registers: {len(new_registers)} new, {len(missing)} of the final netlist not in the patched one")
    if missing:
        fail(f"register {missing[0]} of the final netlist is not in the patched netlist")

    # targets: sinks whose function changed
    final_sinks = sinks(final)
    patched_sinks = sinks(patched)
    targets = []
    for key, net in sorted(patched_sinks.items()):
        if key[0] in new_registers:
            targets.append((key, net))
            continue
        if key not in final_sinks:
            fail(f"sink {key[0]}/{key[1]} of the patched netlist is not in the final netlist")
        if patched_sim.value(net) != final_sim.value(final_sinks[key]):
            targets.append((key, net))
    say(f"targets: {len(targets)} sinks of changed function")
    kinds = collections.Counter(re.sub(r"\[\d+\]", "[*]", key[0]).split("$")[0] + "/" + key[1] for key, _ in targets)
    for kind, count in kinds.most_common():
        say(f"  {count:5d} {kind}")

    # every net of the final netlist by its function; clock tree and scan nets stay out
    by_value = {}
    for net, driver in final.driver.items():
        if net.startswith("clknet") or net.startswith("scan"):
            continue
        if driver[0] != "port" and final.cells[driver[0]] == "assign":
            continue
        by_value.setdefault(final_sim.value(net), []).append(net)

    def driver_location(net):
        driver = final.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        return locations.get(driver[0])

    def choose(candidates, near):
        """The equal net nearest to the target, nets of hold buffers last."""
        def cost(net):
            driver = final.driver[net]
            hold = driver[0] != "port" and driver[0].startswith("hold")
            place = driver_location(net)
            distance = abs(place[0] - near[0]) + abs(place[1] - near[1]) if place and near else 0.0
            return (hold, distance, len(final.loads.get(net, [])), net)
        return min(candidates, key=cost)

    def lookup(value, near):
        """A net of the final netlist with this function: (net, inverted), or None."""
        if value in (0, mask):
            return None
        if value in by_value:
            return choose(by_value[value], near), False
        if (~value & mask) in by_value:
            return choose(by_value[~value & mask], near), True
        return None

    def site_of(instance, pin):
        """The normalizer whose message register this sink is."""
        lane = re.match(r"(u_decoder\.u_core\.u_lanes\.g_lane\[\d+\]\.u_lane)\.r_old", instance)
        if lane:
            return lane.group(1)
        row = re.match(r"u_decoder\.u_core\.u_check_state\.r_new\[(\d+)\]", instance)
        if row:
            return f"u_decoder.u_core.u_check_state.g_new[{int(row.group(1)) // 5}]"
        return None

    def settle(plan, netlist):
        """Each new cell at the mean of the placed cells on its nets, repeated until settled;
        boundary placeholders count for nothing."""
        new_cells = [e[1] for e in plan if e[0] == "inst"]
        net_members = collections.defaultdict(list)
        pins_of = collections.defaultdict(list)
        for edit in plan:
            if edit[0] in ("connect", "reconnect") and not edit[3].startswith("@"):
                pins_of[edit[1]].append(edit[3])
        for instance in new_cells:
            for net in pins_of[instance]:
                net_members[net].append(instance)
        for net in list(net_members):
            for load in netlist.loads.get(net, []):
                if load[0] != "port" and load[0] in locations:
                    net_members[net].append(load[0])
            driver = netlist.driver.get(net)
            if driver and driver[0] != "port" and driver[0] in locations:
                net_members[net].append(driver[0])
        place = dict(locations)
        for instance in new_cells:
            fixed = [place[m] for net in pins_of[instance] for m in net_members[net] if m in locations]
            if fixed:
                place[instance] = tuple(np.mean(fixed, axis=0))
        for _ in range(30):
            for instance in new_cells:
                points = [place[m] for net in pins_of[instance] for m in net_members[net]
                          if m != instance and m in place and len(net_members[net]) <= 40]
                if points:
                    place[instance] = tuple(np.mean(points, axis=0))
        return place

    used_pairs = []

    def resolve(plan, homes):
        """The edits with each boundary placeholder on an equal net of the final netlist: the one
        whose driver is nearest the new cell, each added load counting as 2 um more, and through
        one new inverter per source net where only the complement exists."""
        resolved = []
        added_loads = collections.Counter()
        extra = {}
        for edit in plan:
            if edit[0] in ("connect", "reconnect") and edit[3].startswith("@"):
                options = candidates[edit[3][1:]]
                home = homes.get(edit[1], locations.get(edit[1])) if homes is not None else None

                def cost(option):
                    place = driver_location(option[0])
                    distance = abs(place[0] - home[0]) + abs(place[1] - home[1]) if place and home else 0.0
                    return (distance + 2.0 * added_loads[option[0]], option[0])
                net, flipped = min(options, key=cost) if homes is not None else options[0]
                used_pairs.append((edit[3][1:], net, flipped))
                added_loads[net] += 1
                if flipped:
                    if net not in extra:
                        name = "norm_inverter_" + net
                        extra[net] = "norm_inverted_" + net
                        resolved.extend([("inst", name, INVERTER), ("connect", name, "A", net),
                                         ("connect", name, "Y", extra[net])])
                    net = extra[net]
                resolved.append(edit[:3] + (net,))
            else:
                resolved.append(edit)
        return resolved

    # A routed net that the proof refuted only looked equal on the random values, so it is no
    # candidate in later rounds. A patched net refuted in two rounds is copied instead.
    rejected = set()
    refutations = collections.Counter()
    for proof_round in range(1, 7):
        allowed = set(sites) if normalizer is not None else set()
        for attempt in range(4):
            edits = []
            inverters = {}

            def inverter_of(net):
                if net not in inverters:
                    name = "norm_inverter_" + net
                    inverters[net] = "norm_inverted_" + net
                    edits.extend([("inst", name, INVERTER), ("connect", name, "A", net),
                                  ("connect", name, "Y", inverters[net])])
                return inverters[net]

            # the patched netlist's nets in the edited one: boundary nets of the final netlist, new ones
            boundary = {}
            candidates = {}

            def mapped(net):
                return boundary.get(net, "norm_" + net)

            def normalizer_cells(site, roles):
                prefix = f"norm_{site}.u_normalize."
                for instance, pins in normalizer.connections.items():
                    edits.append(("inst", prefix + instance, normalizer.cells[instance]))
                    for pin, nets in pins.items():
                        net = roles.get(nets[0], prefix + nets[0])
                        edits.append(("connect", prefix + instance, pin, net))

            # 1. At each normalizer whose selected magnitude and 3/4 result the final netlist has, the
            # new normalizer takes the magnitude and drives the loads of the 3/4 result.
            substituted = []
            roots = []
            for site, info in sorted(sites.items()):
                if site not in allowed:
                    continue
                roles = {role: net for net, role in info["roles"].items()}
                near = locations.get(final.driver.get(boundary.get(roles["magnitude[0]"], ""), ("", ""))[0])
                magnitude_bits = [as_bits(patched_sim.value(roles[f"magnitude[{k}]"]), WIDTH) for k in range(4)]
                magnitude = sum(bits << k for k, bits in enumerate(magnitude_bits))
                three_quarters = magnitude - (magnitude >> 2)
                inputs = [lookup(patched_sim.value(roles[f"magnitude[{k}]"]), near) for k in range(4)]
                results = []
                for k in range(4):
                    value = as_value((three_quarters >> k) & 1)
                    nets = [(net, False) for net in by_value.get(value, [])] + \
                           [(net, True) for net in by_value.get(~value & mask, [])]
                    results.append(nets)
                if not all(inputs) or not all(results):
                    continue
                substituted.append(site)
                port_nets = {}
                for k, (net, flipped) in enumerate(inputs):
                    port_nets[f"magnitude[{k}]"] = inverter_of(net) if flipped else net
                for j in range(2):
                    port_nets[f"code[{j}]"] = mapped(roles[f"code[{j}]"])
                    roots.append(roles[f"code[{j}]"])
                for k in range(4):
                    port_nets[f"normalized[{k}]"] = f"norm_{site}.normalized[{k}]"
                normalizer_cells(site, port_nets)
                # the nets of the 3/4 result give their loads to the new result; copies behind buffers
                # and inverters follow their source
                members = {net for k in range(4) for net, _ in results[k]}
                for k in range(4):
                    new_net = f"norm_{site}.normalized[{k}]"
                    for net, flipped in results[k]:
                        driver = final.driver[net]
                        if driver[0] != "port" and re.match(r"(BUF|INV|HB)", final.cells[driver[0]]) and \
                                final.connections[driver[0]]["A"][0] in members:
                            continue
                        source = inverter_of(new_net) if flipped else new_net
                        for load in final.loads.get(net, []):
                            if load[0] == "port":
                                fail(f"3/4 result {net} of {site} drives a port")
                            edits.append(("reconnect", load[0], load[1], source))
            say(f"substituted: {len(substituted)} of {len(sites)} normalizers take the selected magnitude and "
                f"drive the loads of the 3/4 result")

            # 2. What then still differs is copied from the patched netlist, backwards to nets that the
            # final netlist has: first the new registers and the codes of the substituted normalizers,
            # then the sinks that still differ.
            copied = {}
            copied_cells = []
            used_sites = []

            def copy_backwards(starts):
                for key, net in starts:
                    near = locations.get(key[0]) if key[0] not in (None, "port") else None
                    stack = [net]
                    while stack:
                        current = stack.pop()
                        if current in boundary or current in copied:
                            continue
                        driver = patched.driver.get(current)
                        if driver is None:
                            fail(f"net {current} of the patched netlist has no driver")
                        if driver[0] != "port" and driver[0] in new_registers:
                            copied[current] = driver[0]
                            continue
                        value = patched_sim.value(current)
                        if value not in (0, mask) and (value in by_value or (~value & mask) in by_value):
                            # each load takes its own equal net later, by place and load
                            # nets of the same function first, their complements only where none is
                            options = [(net, False) for net in by_value.get(value, [])] or \
                                      [(net, True) for net in by_value.get(~value & mask, [])]
                            if options and current not in rejected:
                                candidates[current] = options
                                boundary[current] = "@" + current
                                continue
                        if driver[0] == "port" or patched.is_cut(driver[0]):
                            fail(f"net {current} reaches {driver[0]} with no equal net in the final netlist")
                        instance = driver[0]
                        copied[current] = instance
                        site = instance.split(".u_normalize.")[0] if ".u_normalize." in instance else None
                        if site in sites and normalizer is not None:
                            if site in substituted:
                                fail(f"normalizer {site} is substituted and copied")
                            if site not in used_sites:
                                used_sites.append(site)
                                stack.extend(sites[site]["inputs"])
                            continue
                        if instance not in copied_cells:
                            copied_cells.append(instance)
                        for pin in library.inputs[patched.cells[instance]]:
                            stack.extend(patched.connections[instance].get(pin, []))

            def emit(first_cell, first_site, registers_too):
                for site in used_sites[first_site:]:
                    roles = {net: mapped(net) for net in sites[site]["inputs"] + sites[site]["outputs"]}
                    normalizer_cells(site, {role: roles[net] for net, role in sites[site]["roles"].items()})
                for instance in copied_cells[first_cell:] + (new_registers if registers_too else []):
                    cell = patched.cells[instance]
                    name = instance if instance in new_registers else "norm_" + instance
                    if instance in new_registers:
                        base, vt = cell.split("_ASAP7_75t_")
                        cell = f"{SCAN_TWIN[base]}_ASAP7_75t_{vt}"
                    edits.append(("inst", name, cell))
                    for pin, nets in patched.connections[instance].items():
                        if pin == "CLK" and instance in new_registers:
                            clock = patched.driver.get(nets[0])
                            edits.append(("clock", name, clock[1] if clock[0] == "port" else clock[0]))
                            continue
                        edits.append(("connect", name, pin, mapped(nets[0])))

            def edited_netlist():
                edited = nl.Netlist.__new__(nl.Netlist)
                edited.__dict__.update(final.__dict__)
                edited.cells = dict(final.cells)
                edited.connections = {name: dict(pins) for name, pins in final.connections.items()}
                apply(edited, [e for e in resolve(edits, None) if e[0] != "clock"])
                return edited

            register_targets = [(key, net) for key, net in targets if key[0] in new_registers]
            copy_backwards(register_targets + [((None, None), net) for net in roots])
            emit(0, 0, True)
            edited = edited_netlist()
            edited_sim = nl.Simulation(edited, WIDTH, SEED, FIXED)
            edited_sinks = sinks(edited)
            remaining = [(key, net) for key, net in targets if key[0] not in new_registers and
                         patched_sim.value(net) != edited_sim.value(edited_sinks[key])]
            say(f"after substitution and the new registers: {len(remaining)} sinks still differ")
            failed = {site_of(key[0], key[1]) for key, _ in remaining} & set(substituted)
            if not failed:
                break
            say(f"  {len(failed)} substituted normalizers leave their registers wrong: copied instead")
            allowed -= failed
        first_cell, first_site = len(copied_cells), len(used_sites)
        copy_backwards(remaining)
        emit(first_cell, first_site, False)
        for key, net in remaining:
            if key[0] == "port" or "[" in key[1]:
                fail(f"{key[0]}/{key[1]} changed function")
            edits.append(("reconnect", key[0], key[1], mapped(net)))
        say(f"copied: {len(copied_cells)} cells and {len(used_sites)} normalizers of the patched netlist, "
            f"{len(new_registers)} new registers, {len(boundary)} boundary nets, {len(inverters)} new inverters")

        # 3. Boundary nets by the places of their new loads; then the edited netlist must give every
        # sink of the patched one
        homes = settle(edits, edited_netlist())
        used_pairs.clear()
        edits = resolve(edits, homes)
        pairs = sorted(set(used_pairs))
        refuted = prove_boundary(pairs, patched, final, library, out / "boundary", say)
        if not refuted:
            say(f"boundary: all {len(pairs)} pairs of a patched net and a routed net proved equal (round {proof_round})")
            break
        say(f"boundary: {len(refuted)} of {len(pairs)} pairs refuted in round {proof_round}; planned again without them")
        refuted_routed = {pair[1] for pair in refuted}
        for value in list(by_value):
            by_value[value] = [net for net in by_value[value] if net not in refuted_routed]
            if not by_value[value]:
                del by_value[value]
        refutations.update({pair[0] for pair in refuted})
        rejected |= {net for net, count in refutations.items() if count >= 2}
    else:
        fail("boundary pairs still refuted after six rounds")
    edited = edited_netlist()
    edited_sim = nl.Simulation(edited, WIDTH, SEED, FIXED)
    edited_sinks = sinks(edited)
    differ = [key for key, net in patched_sinks.items()
              if key not in edited_sinks or patched_sim.value(net) != edited_sim.value(edited_sinks[key])]
    if differ:
        for key in differ[:10]:
            say(f"  differs: {key[0]}/{key[1]}")
        fail(f"{len(differ)} sinks of the edited netlist differ from the patched netlist on random values")
    say(f"edited netlist: all {len(patched_sinks)} sinks equal the patched netlist's on {WIDTH} random values")

    # 4. Cells of the final netlist that drive nothing now
    removed = []
    changed = True
    alive = dict(edited.loads)
    while changed:
        changed = False
        for instance in list(edited.cells):
            if instance not in final.cells or edited.is_cut(instance) or instance.startswith("assign:"):
                continue
            if library.is_cell(edited.cells[instance]) and not library.outputs[edited.cells[instance]]:
                continue
            outputs = [net for pin in edited.output_pins(instance) for net in edited.connections[instance].get(pin, [])]
            if any(alive.get(net) for net in outputs):
                continue
            removed.append(instance)
            for pin in library.inputs[edited.cells[instance]]:
                for source in edited.connections[instance].get(pin, []):
                    alive[source] = [load for load in alive.get(source, []) if load[0] != instance]
            del edited.cells[instance]
            changed = True
    for instance in removed:
        edits.append(("remove", instance))

    added = [e for e in edits if e[0] == "inst"]
    area_added = sum(library.areas[e[2]] for e in added)
    area_removed = sum(library.areas[final.cells[i]] for i in removed)
    say(f"change: {len(added)} cells added ({area_added:.1f} um2), {len(removed)} removed "
        f"({area_removed:.1f} um2), net {area_added - area_removed:+.1f} um2")

    # 5. Places: each new cell at the mean of the cells on its nets, repeated until settled
    new_cells = [e[1] for e in added]
    place = settle(edits, edited)
    unplaced = [i for i in new_cells if i not in place]
    if unplaced:
        fail(f"{len(unplaced)} new cells have no placed neighbour, e.g. {unplaced[0]}")

    with open(out / "patch.txt", "w") as handle:
        for edit in edits:
            handle.write(" ".join(str(part) for part in edit) + "\n")
        for instance in new_cells:
            handle.write(f"place {instance} {place[instance][0]:.3f} {place[instance][1]:.3f}\n")
    with open(out / "boundary.txt", "w") as handle:
        for net, final_net in sorted(boundary.items()):
            handle.write(f"{net} {final_net}\n")
    log.close()


if __name__ == "__main__":
    main()
