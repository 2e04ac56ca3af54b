#!/usr/bin/env python3
"""usage: check_lef.py LEF FACTS"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_shapes import parse_lef, read_facts, uncovered_area

lef_path, facts_path = sys.argv[1:3]
facts = read_facts(facts_path)
lef = parse_lef(open(lef_path).read())
failures = []

# outline
die = facts["die"]
size = (die[2] - die[0], die[3] - die[1])
if lef["macro"] != "nitre_ldpc":
    failures.append(f"macro is {lef['macro']}, not nitre_ldpc")
if lef["class"] != "BLOCK":
    failures.append(f"class is {lef['class']}, not BLOCK")
if lef["size"] is None or any(abs(a - b) > 1e-3 for a, b in zip(lef["size"], size)):
    failures.append(f"size is {lef['size']}, the die is {size[0]:g} x {size[1]:g}")

# signal pins, on the layer of the database and on the die's edge
signal_ports = {name: port for name, port in facts["ports"].items() if port["use"] == "SIGNAL"}
for name, port in sorted(signal_ports.items()):
    pin = lef["pins"].get(name)
    if pin is None:
        failures.append(f"pin {name} is missing")
        continue
    if pin["direction"] != port["direction"]:
        failures.append(f"pin {name} is {pin['direction']}, the database has {port['direction']}")
    layers = {layer for layer, rects in pin["shapes"].items() if rects}
    if not layers:
        failures.append(f"pin {name} has no shape")
    elif layers != port["layers"]:
        failures.append(f"pin {name} is on {sorted(layers)}, the database has {sorted(port['layers'])}")
    for rects in pin["shapes"].values():
        for x0, y0, x1, y1 in rects:
            if not (abs(x0 - die[0]) < 1e-3 or abs(x1 - die[2]) < 1e-3 or abs(y0 - die[1]) < 1e-3 or abs(y1 - die[3]) < 1e-3):
                failures.append(f"pin {name} has a shape off the die edge at {x0:g} {y0:g}")

# supply pins on the top straps
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    if facts["ports"].get(name, {}).get("use") != use:
        failures.append(f"the database has no {use} port {name}")
    pin = lef["pins"].get(name)
    if pin is None:
        failures.append(f"supply pin {name} is missing")
        continue
    if pin["use"] != use:
        failures.append(f"supply pin {name} has USE {pin['use']}, not {use}")
    for layer in ("M8", "M9"):
        if not pin["shapes"].get(layer):
            failures.append(f"supply pin {name} has no strap on {layer}")
extra = set(lef["pins"]) - set(facts["ports"])
for name in sorted(extra):
    failures.append(f"pin {name} is not a port of the database")

# the keep-out, 25 x 25 um at the core's north-east corner, blocked on M1 to M7
core = facts["core"]
side = facts["keepout_size"]
keepout = (core[2] - side, core[3] - side, core[2], core[3])
for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
    boxes = facts["obstructions"].get(layer, [])
    if not any(all(abs(a - b) < 1e-3 for a, b in zip(box, keepout)) for box in boxes):
        failures.append(f"the database has no {side:g} x {side:g} um keep-out on {layer} at the core's north-east corner")
    missing = uncovered_area(keepout, lef["obs"].get(layer, []))
    if missing > 1e-6:
        failures.append(f"keep-out on {layer} is not obstructed: {missing:.1f} um2 open")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"LEF FAIL {lef_path}: {len(failures)} faults")
    sys.exit(1)
pins = len(signal_ports)
print(f"LEF PASS {lef_path}: {pins} signal pins, VDD and VSS on M8 and M9, keep-out obstructed on M1 to M7")
