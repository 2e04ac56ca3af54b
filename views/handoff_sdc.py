#!/usr/bin/env python3
"""usage: handoff_sdc.py WRITTEN_SS WRITTEN_FF OFFSETS_SS OFFSETS_FF MODE DATABASE HANDOFF_SDC MODEL_SDC"""
import re
import sys

written_slow, written_fast, offsets_slow, offsets_fast, mode, database, handoff, model = sys.argv[1:9]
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


lines = open(written_slow).read().splitlines()
fast_lines = open(written_fast).read().splitlines()
if not any(line.startswith("create_clock") for line in lines):
    sys.exit(f"handoff_sdc: {written_slow} has no create_clock")
# both corners must have written the same constraints but for the reference pins
if [reference.sub("", line) for line in lines] != [reference.sub("", line) for line in fast_lines]:
    sys.exit(f"handoff_sdc: {written_slow} and {written_fast} differ beyond their reference pins")
for line in lines:
    # a library name would tie the file to the corner that wrote it
    if line.startswith("set_driving_cell") and " -library " in line:
        sys.exit(f"handoff_sdc: {written_slow} names a library: {line}")
    if line.split()[:1] == ["source"] or "at_mean_arrival" in line:
        sys.exit(f"handoff_sdc: {written_slow} still needs the sign-off helper: {line}")

# Each corner's session takes the register nearest its own mean, so the hand-off takes the one
# whose worse offset of the two corners is least.
slow = read_offsets(offsets_slow)
fast = read_offsets(offsets_fast)
chosen = {}
for clock in sorted({clock for clock, _ in slow}):
    pins = [pin for (name, pin) in slow if name == clock and (name, pin) in fast]
    if not pins:
        sys.exit(f"handoff_sdc: no register of {clock} is measured at both corners")
    pin = min(pins, key=lambda pin: (max(abs(slow[(clock, pin)]), abs(fast[(clock, pin)])), pin))
    chosen[clock] = pin
    print(f"handoff_sdc: {mode} {clock} reference {pin}, {slow[(clock, pin)]:+.2f} ps at SS, {fast[(clock, pin)]:+.2f} ps at FF")

kept = [f"# nitre_ldpc, mode {mode}, {database} database, written by make views (views/views.mk)",
        "# the project's constraints with the port budgets expanded against the routed clock tree",
        "# times in ps, capacitance in fF"]
for line in lines:
    if reference.search(line):
        clock = clock_of.search(line)
        if not clock or clock.group(1) not in chosen:
            sys.exit(f"handoff_sdc: no reference for the clock of: {line}")
        line = reference.sub(lambda match: f"-reference_pin [get_pins {{{chosen[clock.group(1)]}}}]", line)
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
