#!/usr/bin/env python3
"""usage: compare_port_slacks.py PROJECT HANDOFF LABEL [TOLERANCE_PS]"""
import math
import sys

project_path, handoff_path, label = sys.argv[1:4]
tolerance = float(sys.argv[4]) if len(sys.argv) > 4 else 1.0


def read(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 4 or words[1] not in ("input", "output"):
            sys.exit(f"FAIL {path} line {number} is not 'port direction setup hold': {line.strip()}")
        try:
            slacks[words[0]] = (float(words[2]), float(words[3]))
        except ValueError:
            sys.exit(f"FAIL {path} line {number} has no slack: {line.strip()}")
    if not slacks:
        sys.exit(f"FAIL {path} has no port")
    return slacks


project = read(project_path)
handoff = read(handoff_path)
failures = []
for port in sorted(set(project) - set(handoff)):
    failures.append(f"{port} is missing from the hand-off session")
for port in sorted(set(handoff) - set(project)):
    failures.append(f"{port} is missing from the project session")

largest = 0.0
for port in sorted(set(project) & set(handoff)):
    for index, check in enumerate(("setup", "hold")):
        reference, value = project[port][index], handoff[port][index]
        if math.isinf(reference) or math.isinf(value):
            if reference != value:
                failures.append(f"{port} {check} slack {value:g} ps, project {reference:g} ps")
            continue
        difference = abs(value - reference)
        largest = max(largest, difference)
        if difference > tolerance:
            failures.append(f"{port} {check} slack {value:.2f} ps, project {reference:.2f} ps")

for failure in failures:
    print(f"FAIL {failure}")
verdict = "FAIL" if failures else "PASS"
print(f"SDC {verdict} {label}: {len(project)} ports, largest difference {largest:.2f} ps, tolerance {tolerance:g} ps")
sys.exit(1 if failures else 0)
