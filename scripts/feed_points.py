#!/usr/bin/env python3
"""Supply feed points of the block under the package bumps, for the [power] sources.

usage: feed_points.py FINAL.def [--clear-keep-out] [--check CONFIG.toml]

Bumps are 16 um square on a 50 um grid per rail, VDD columns from x = 25 um and VSS
columns 25 um to the right of them, rows from y = 25 um. Each M9 strap of the bump's net
that lies under the bump gets one feed point at the bump's row.

With --clear-keep-out, a bump that would overlap the keep-out (the DEF's placement blockage,
over the process monitor) moves down by half a pitch at a time until it clears it, so that it
stays 25 um from its neighbours as the grid's own bumps do; the check then also fails on any
listed feed point that lies within half a bump of the keep-out.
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
    keep_outs = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
            match = re.match(r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                keep_outs.append([int(value) / units for value in match.groups()])
    return found, die, keep_outs


def overlaps(x, y, half, box):
    return x + half > box[0] and x - half < box[2] and y + half > box[1] and y - half < box[3]


def points(found, die, keep_outs=()):
    result = {}
    for net, xs in found.items():
        if not xs:
            sys.exit(f"FAIL no M9 straps on {net}")
        listed = []
        y = FIRST_ROW
        while y + BUMP / 2 <= die[3]:
            x = FIRST[net]
            while x - BUMP / 2 <= die[2]:
                row = y
                while any(overlaps(x, row, BUMP / 2, box) for box in keep_outs):
                    row -= PITCH / 2
                    if row - BUMP / 2 < die[1]:
                        sys.exit(f"FAIL the {net} bump at ({x:g}, {y:g}) finds no place below the keep-out")
                for strap in sorted(xs):
                    if abs(strap - x) <= BUMP / 2:
                        listed.append((round(strap, 3), round(row, 3)))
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
    args = sys.argv[1:]
    clear = "--clear-keep-out" in args
    if clear:
        args.remove("--clear-keep-out")
    if len(args) not in (1, 3) or (len(args) == 3 and args[1] != "--check"):
        sys.exit(__doc__)
    found, die, keep_outs = straps(args[0])
    if die is None:
        sys.exit("FAIL no DIEAREA in the DEF")
    if clear and not keep_outs:
        sys.exit("FAIL no placement blockage (keep-out) in the DEF")
    result = points(found, die, keep_outs if clear else ())
    if len(args) == 1:
        print("\n".join(toml_lines(result)))
        return
    listed = configured(args[2])
    failed = False
    if clear:
        for net in ("VDD", "VSS"):
            near = [point for point in listed[net] if any(overlaps(*point, BUMP / 2, box) for box in keep_outs)]
            if near:
                print(f"FAIL {net} feed points over the keep-out: {near[:4]}")
                failed = True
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
