#!/usr/bin/env python3
"""usage: fix_lef.py WRITTEN_LEF FACTS DATABASE OUT"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_shapes import parse_lef, read_facts, uncovered_area

raw_path, facts_path, database, out_path = sys.argv[1:5]
text = open(raw_path).read()
facts = read_facts(facts_path)
lef = parse_lef(text)
if lef["macro"] is None or not lef["obs"]:
    sys.exit(f"fix_lef: {raw_path} has no macro or no OBS")

kept_layers = {name for name, kind in facts["layers"].items() if kind in ("ROUTING", "CUT")}
pin_shapes = {}
for pin in lef["pins"].values():
    for layer, rects in pin["shapes"].items():
        pin_shapes.setdefault(layer, set()).update(rects)

# The abstract repeats the M8 and M9 straps as obstructions over the pins themselves, which some
# routers take as a blocked pin. Implant shapes are dropped too, since the GDS carries them.
out = []
in_obs = False
layer = None
dropped = {}
for line in text.splitlines():
    words = line.replace(";", " ").split()
    if line.startswith("# generated-by:"):
        continue
    if words[:1] == ["OBS"]:
        in_obs = True
    elif in_obs and words[:1] == ["END"] and len(words) == 1:
        in_obs = False
        for name, boxes in sorted(facts["obstructions"].items()):
            rects = lef["obs"].get(name, [])
            missing = [box for box in boxes if uncovered_area(box, rects) > 1e-6]
            if missing:
                out.append(f"      LAYER {name} ;")
                for box in missing:
                    out.append("        RECT  {:g} {:g} {:g} {:g} ;".format(*box))
                print(f"fix_lef: keep-out added on {name}")
    elif in_obs and words[:1] == ["LAYER"]:
        layer = words[1]
    elif in_obs and words[:1] == ["RECT"]:
        rect = tuple(float(value) for value in words[1:5])
        if layer not in kept_layers or rect in pin_shapes.get(layer, ()):
            dropped[layer] = dropped.get(layer, 0) + 1
            continue
    out.append(line)

# a layer statement whose shapes all went is removed
cleaned = [f"# nitre_ldpc abstract, {database} database, written by make views (views/views.mk)"]
for index, line in enumerate(out):
    if line.strip().startswith("LAYER ") and (index + 1 == len(out) or not out[index + 1].strip().startswith("RECT")):
        continue
    cleaned.append(line)

for name, count in sorted(dropped.items()):
    print(f"fix_lef: {count} obstruction shapes on {name} dropped")
with open(out_path, "w") as handle:
    handle.write("\n".join(cleaned) + "\n")
