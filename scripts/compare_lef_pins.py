#!/usr/bin/env python3
"""The outline and every pin (direction, use, layers and shapes) of two block abstracts.

usage: compare_lef_pins.py REFERENCE.lef OTHER.lef
Exits 1 where the size or any pin differs, or where either file has no pins.
"""
import re
import sys


def read(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = [" ".join(line.split()) for line in match.group(2).splitlines() if line.strip()]
        pins[match.group(1)] = body
    return (size.groups() if size else None), pins


def main():
    reference, other = sys.argv[1:3]
    size_a, pins_a = read(reference)
    size_b, pins_b = read(other)
    faults = []
    if not pins_a or not pins_b:
        faults.append("no pins read")
    if size_a != size_b:
        faults.append(f"size {size_b} differs from {size_a}")
    for name in sorted(pins_a.keys() | pins_b.keys()):
        if name not in pins_b:
            faults.append(f"pin {name} is missing from {other}")
        elif name not in pins_a:
            faults.append(f"pin {name} is not in {reference}")
        elif pins_a[name] != pins_b[name]:
            faults.append(f"pin {name} differs")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(pins_a)} and {len(pins_b)} pins, size {size_a} and {size_b}: "
          + ("LEF PINS EQUAL" if not faults else "LEF PINS DIFFER"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
