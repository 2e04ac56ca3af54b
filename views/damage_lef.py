#!/usr/bin/env python3
"""usage: damage_lef.py LEF OUT pin|obstruction NAME"""
import sys

lef_path, out_path, fault, name = sys.argv[1:5]
out = []
skipping = False
in_obs = False
layer = None
removed = 0
for line in open(lef_path).read().splitlines():
    words = line.replace(";", " ").split()
    if fault == "pin":
        if words == ["PIN", name]:
            skipping = True
        if skipping:
            removed += 1
            if words == ["END", name]:
                skipping = False
            continue
    elif fault == "obstruction":
        if words[:1] == ["OBS"]:
            in_obs = True
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and layer == name and words[:1] == ["RECT"]:
            removed += 1
            continue
    else:
        sys.exit(f"damage_lef: unknown fault {fault}")
    out.append(line)
if not removed:
    sys.exit(f"damage_lef: nothing to remove for {fault} {name}")
with open(out_path, "w") as handle:
    handle.write("\n".join(out) + "\n")
