#!/usr/bin/env python3
"""usage: handoff_sdc.py WRITTEN OFFSETS MODE CORNER DATABASE HANDOFF_SDC MODEL_SDC

Turns the constraints that the sign-off's timer wrote for one mode at one corner into the hand-off
SDC of that mode and corner, and into the variant that the corner's timing model is written from.
The port budgets in WRITTEN already name the register that the sign-off helper chose at this
corner; OFFSETS (clock, register clock pin, offset from the clock's mean arrival in ps, as the
helper measures it) shows how near that register lies to the mean."""
import re
import sys

written, offsets_path, mode, corner, database, handoff, model = sys.argv[1:8]
reference = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
clock_of = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")


def read_offsets(path):
    offsets = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 3:
            sys.exit(f"handoff_sdc: {path} line {number} is not 'clock pin offset'")
        offsets[(words[0], words[1])] = float(words[2])
    if not offsets:
        sys.exit(f"handoff_sdc: {path} has no register")
    return offsets


lines = open(written).read().splitlines()
if not any(line.startswith("create_clock") for line in lines):
    sys.exit(f"handoff_sdc: {written} has no create_clock")
for line in lines:
    # a library name would tie the file to the library that wrote it
    if line.startswith("set_driving_cell") and " -library " in line:
        sys.exit(f"handoff_sdc: {written} names a library: {line}")
    if line.split()[:1] == ["source"] or "at_mean_arrival" in line:
        sys.exit(f"handoff_sdc: {written} still needs the sign-off helper: {line}")

# every port budget against the clock tree names one register of its clock, the same for the clock
offsets = read_offsets(offsets_path)
chosen = {}
for number, line in enumerate(lines, 1):
    match = reference.search(line)
    if not match:
        continue
    clock = clock_of.search(line)
    if not clock:
        sys.exit(f"handoff_sdc: {written} line {number} has a reference pin but no clock: {line}")
    name, pin = clock.group(1), match.group(1)
    if chosen.setdefault(name, pin) != pin:
        sys.exit(f"handoff_sdc: {written} line {number} names {pin} for {name}, where earlier lines name {chosen[name]}")
    if (name, pin) not in offsets:
        sys.exit(f"handoff_sdc: {written} line {number}: {pin} is no measured register of {name}")
if not chosen:
    sys.exit(f"handoff_sdc: {written} has no port budget against the clock tree")
for name, pin in sorted(chosen.items()):
    print(f"handoff_sdc: {mode} {corner} {name} reference {pin}, {offsets[(name, pin)]:+.2f} ps from the mean arrival")

kept = [f"# nitre_ldpc, mode {mode}, corner {corner}, {database} database, written by make views (views/views.mk)",
        "# the project's constraints with the port budgets expanded against the routed clock tree at this corner",
        "# times in ps, capacitance in fF"]
kept += lines
with open(handoff, "w") as out:
    out.write("\n".join(kept) + "\n")

# write_timing_model counts the driving cell into every arc, so the models are written without it.
# scan_en is left free there, so that one model a corner also carries the scan ports' checks.
with open(model, "w") as out:
    for line in kept:
        if line.startswith("set_driving_cell") or line.startswith("set_case_analysis 0 [get_ports {scan_en}]"):
            continue
        out.write(line + "\n")
