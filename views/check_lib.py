#!/usr/bin/env python3
"""usage: check_lib.py FACTS SS.lib TT.lib FF.lib"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_shapes import read_facts

facts_path, *lib_paths = sys.argv[1:]
facts = read_facts(facts_path)
ports = {name: port["direction"].lower() for name, port in facts["ports"].items() if port["use"] == "SIGNAL"}
clocks = {"dec_clk", "fab_clk"}
failures = []
fastest = {}

for path in lib_paths:
    corner = re.search(r"_(SS|TT|FF)\.lib$", path)
    if not corner:
        sys.exit(f"check_lib: {path} names no corner")
    corner = corner.group(1)
    text = open(path).read()
    if not re.search(rf"^library \(nitre_ldpc_{corner}\)", text, re.M):
        failures.append(f"{path}: library is not nitre_ldpc_{corner}")
    cells = re.findall(r'^\s*cell \("?([\w]+)"?\)', text, re.M)
    if cells != ["nitre_ldpc"]:
        failures.append(f"{path}: cells {cells}, not nitre_ldpc alone")
        continue
    body = text[text.index('cell ("nitre_ldpc")'):]
    pieces = re.split(r'\n\s*pin\("([^"]+)"\) \{', body)
    pins = dict(zip(pieces[1::2], pieces[2::2]))
    for name in sorted(set(ports) - set(pins)):
        failures.append(f"{corner}: pin {name} is missing")
    for name in sorted(set(pins) - set(ports)):
        failures.append(f"{corner}: pin {name} is not a port of the database")
    for name, block in pins.items():
        if name not in ports:
            continue
        direction = re.search(r"direction : (\w+);", block)
        if not direction or direction.group(1) != ports[name]:
            failures.append(f"{corner}: pin {name} has direction {direction and direction.group(1)}, the database {ports[name]}")
        kinds = set(re.findall(r"timing_type : (\w+);", block))
        if ports[name] == "input" and name not in clocks and "setup_rising" not in kinds:
            failures.append(f"{corner}: input {name} has no setup check")
        if ports[name] == "output":
            if "rising_edge" not in kinds:
                failures.append(f"{corner}: output {name} has no clock-to-output arc")
                continue
            values = []
            for table in re.findall(r'cell_(?:rise|fall)\(\w+\) \{\s*values\(([^;]*)\);', block):
                values += [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table)]
            fastest.setdefault(name, {})[corner] = min(values)

# a model written with several corners loaded carries the slow clock-to-output at every corner
order = [corner for corner in ("SS", "TT", "FF") if any(corner in times for times in fastest.values())]
for name, times in sorted(fastest.items()):
    for slower, faster in zip(order, order[1:]):
        if slower in times and faster in times and not times[faster] < times[slower]:
            failures.append(f"output {name}: clock-to-output {times[faster]:g} ps at {faster}, {times[slower]:g} ps at {slower}")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"LIB FAIL: {len(failures)} faults")
    sys.exit(1)
example = min(fastest, key=lambda name: fastest[name].get("SS", 0.0))
shown = ", ".join(f"{corner} {fastest[example][corner]:.1f}" for corner in order)
print(f"LIB PASS {' '.join(lib_paths)}: {len(ports)} pins, fastest clock-to-output {example} {shown} ps")
