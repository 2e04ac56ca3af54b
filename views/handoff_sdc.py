#!/usr/bin/env python3
"""Turn the layout program's write_sdc output into the hand-off SDC and its variant for the timing models."""
import re
import sys

raw, mode, database, handoff, model = sys.argv[1:6]

lines = open(raw).read().splitlines()
if not any(line.startswith("create_clock") for line in lines):
    sys.exit(f"handoff_sdc: {raw} has no create_clock")

kept = [f"# nitre_ldpc, mode {mode}, {database} database, written by make views (views/views.mk)",
        "# the project's constraints with the port budgets expanded against the routed clock tree",
        "# times in ps, capacitance in fF"]
seen = set()
for line in lines:
    # the written header names the program and every corner's libraries, which an integrator's session does not hold
    if line.startswith("# libraries:") or line.startswith("# generated-by:"):
        continue
    # the driving cell must resolve in any corner's library, so the slow library's name is dropped
    if line.startswith("set_driving_cell"):
        line = re.sub(r" -library \S+", "", line)
    # the derates on the SRAM views come once for each corner that the session loaded
    if line.startswith("set_timing_derate"):
        if line in seen:
            continue
        seen.add(line)
    kept.append(line)

with open(handoff, "w") as out:
    out.write("\n".join(kept) + "\n")

# write_timing_model counts the driving cell into every arc, so the models are written without it.
# scan_en is left free there, so that one model a corner also carries the scan ports' checks.
with open(model, "w") as out:
    for line in kept:
        if line.startswith("set_driving_cell") or line.startswith("set_case_analysis 0 [get_ports {scan_en}]"):
            continue
        out.write(line + "\n")
