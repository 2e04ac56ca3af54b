#!/usr/bin/env python3
"""Supply feed points of the block under the package bumps, for the [power] sources.

usage: feed_points.py FINAL.def [--check CONFIG.toml]

Bumps are 16 um square on a 50 um grid per rail, VDD columns from x = 25 um and VSS
columns 25 um to the right of them, rows from y = 25 um. Each M9 strap of the bump's net
that lies under the bump gets one feed point at the bump's row.
"""
import re
import sys

BUMP = 16.0
PITCH = 50.0
FIRST = {"VDD": 25.0, "VSS": 50.0}
FIRST_ROW = 25.0


def straps(path):
    found = {"VDD": set(), "VSS": set()}
    net = None
    units = 1000.0
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"^\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                wire = re.search(r"\bM9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if wire and net in found and wire.group(2) == wire.group(4):
                    found[net].add(int(wire.group(2)) / units)
    die = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
                break
    return found, die


def points(found, die):
    result = {}
    for net, xs in found.items():
        if not xs:
            sys.exit(f"FAIL no M9 straps on {net}")
        listed = []
        y = FIRST_ROW
        while y + BUMP / 2 <= die[3]:
            x = FIRST[net]
            while x - BUMP / 2 <= die[2]:
                for strap in sorted(xs):
                    if abs(strap - x) <= BUMP / 2:
                        listed.append((round(strap, 3), round(y, 3)))
                x += PITCH
            y += PITCH
        result[net] = sorted(listed)
    return result


def toml_lines(result):
    lines = []
    for net in ("VDD", "VSS"):
        entries = [f'["M9", {x:g}, {y:g}]' for x, y in result[net]]
        lines.append(f"sources.{net} = [")
        for first in range(0, len(entries), 4):
            lines.append("  " + ", ".join(entries[first:first + 4]) + ",")
        lines.append("]")
    return lines


def configured(path):
    text = open(path).read()
    result = {}
    for net in ("VDD", "VSS"):
        match = re.search(rf"^sources\.{net} = \[(.*?)^\]", text, re.S | re.M)
        if not match:
            sys.exit(f"FAIL {path} has no sources.{net}")
        result[net] = sorted((round(float(x), 3), round(float(y), 3))
                             for x, y in re.findall(r'\["M9", ([-\d.]+), ([-\d.]+)\]', match.group(1)))
    return result


def main():
    if len(sys.argv) not in (2, 4) or (len(sys.argv) == 4 and sys.argv[2] != "--check"):
        sys.exit(__doc__)
    found, die = straps(sys.argv[1])
    if die is None:
        sys.exit("FAIL no DIEAREA in the DEF")
    result = points(found, die)
    if len(sys.argv) == 2:
        print("\n".join(toml_lines(result)))
        return
    listed = configured(sys.argv[3])
    failed = False
    for net in ("VDD", "VSS"):
        if listed[net] != result[net]:
            missing = sorted(set(result[net]) - set(listed[net]))
            extra = sorted(set(listed[net]) - set(result[net]))
            print(f"FAIL {net} feed points differ from the grid: missing {missing[:4]}, not on a strap {extra[:4]}")
            failed = True
        else:
            print(f"{net}: {len(result[net])} feed points on the M9 straps under the bumps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
