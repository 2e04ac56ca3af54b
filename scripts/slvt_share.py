#!/usr/bin/env python3
"""Share of standard cells per threshold flavour in a final netlist, against the SLVT limit.

usage: python3 slvt_share.py NETLIST [--lef-dir DIR]
"""

import argparse
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
LIMIT_PERCENT = 28.0
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_widths(lef_dir):
    widths = {}
    for flavour in FLAVOURS:
        path = os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read the cell LEF: {error}")
        for name, width in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY", text, re.M | re.S):
            widths[name] = float(width)
    return widths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    widths = read_widths(args.lef_dir)
    try:
        text = open(args.netlist).read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if not re.search(r"^\s*module\b", text, re.M) or not re.search(r"^\s*endmodule\b", text, re.M):
        fail(f"{args.netlist} holds no complete module")

    counts = dict.fromkeys(FLAVOURS, 0)
    areas = dict.fromkeys(FLAVOURS, 0.0)
    skipped = 0
    macros = 0
    unknown = {}
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        if master.startswith("fakeram"):
            macros += 1
            continue
        if SKIPPED.match(master):
            skipped += 1
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not match or master not in widths:
            unknown[master] = unknown.get(master, 0) + 1
            continue
        counts[match.group(1)] += 1
        areas[match.group(1)] += widths[master] * 0.27

    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items())[:8])
        fail(f"{sum(unknown.values())} instances of masters that are no kit cell: {names}")
    total = sum(counts.values())
    total_area = sum(areas.values())
    if not total:
        fail(f"{args.netlist} holds no standard cells")

    # report
    print(f"netlist {args.netlist}: {total:,} standard cells, {skipped} taps and fill left out, {macros} macros")
    print(f"{'flavour':8} {'cells':>8} {'share':>7} {'area um2':>10} {'share':>7}")
    for flavour in FLAVOURS:
        print(f"{flavour:8} {counts[flavour]:>8,} {100 * counts[flavour] / total:>6.1f}% "
              f"{areas[flavour]:>10.1f} {100 * areas[flavour] / total_area:>6.1f}%")
    share = 100 * counts["SL"] / total
    area_share = 100 * areas["SL"] / total_area
    if share > LIMIT_PERCENT:
        fail(f"SLVT on {share:.1f}% of the cells ({counts['SL']:,} of {total:,}), over the {LIMIT_PERCENT:.0f}% limit")
    print(f"SLVT SHARE PASS {share:.1f}% of the cells by count, {area_share:.1f}% by area, limit {LIMIT_PERCENT:.0f}% by count")


if __name__ == "__main__":
    main()
