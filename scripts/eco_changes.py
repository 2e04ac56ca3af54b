"""Count what an ECO changed against the frozen layout, and write the change report.

usage: python3 eco_changes.py FROZEN.def ECO.def REPLACED BANNED_LIST REPORT [--limit PCT] [--lef FILE ...]
       [--patch PLAN] [--area-limit UM2]

With --patch, the cells that the plan of a functional ECO adds are counted apart from those that
repair added, and --area-limit bounds the net added standard-cell area.
"""
import argparse
import collections
import sys

import eco_def


def read_replaced(path, errors):
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) % 2:
                errors.append(f"{path}:{number}: an odd number of fields, not name and master pairs")
                continue
            name = eco_def.plain(fields[0])
            if name in entries:
                errors.append(f"{path}:{number}: {name} is listed twice")
                continue
            cells = [(eco_def.plain(fields[index]), fields[index + 1]) for index in range(2, len(fields), 2)]
            entries[name] = (fields[1], cells)
    return entries


def where(place, units):
    if place is None:
        return "unplaced"
    x, y, orient = place
    return f"({x / units:.3f}, {y / units:.3f}) {orient}"


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("usage: ", 1)[1])
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("replaced")
    parser.add_argument("banned")
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--lef", action="append")
    parser.add_argument("--patch")
    parser.add_argument("--area-limit", type=float)
    options = parser.parse_args()

    try:
        library = eco_def.Library(options.lef)
        banned = eco_def.read_banned(options.banned)
        physical = lambda master: library.kind(master) == "physical"
        frozen = eco_def.read_def(options.frozen, skip=physical)
        eco = eco_def.read_def(options.eco, skip=physical)
        errors = []
        entries = read_replaced(options.replaced, errors)
        planned = set()
        if options.patch:
            with open(options.patch) as handle:
                planned = {line.split()[1] for line in handle if line.startswith("inst ")}
        kinds = {master: library.kind(master)
                 for layout in (frozen, eco) for master, _, _ in layout["components"].values()}
    except (OSError, eco_def.DefError) as error:
        print(f"FAIL {error}")
        print("ECO CHANGES FAIL")
        sys.exit(1)
    units = frozen["units"]

    def of_kind(layout, kind):
        return {name: record for name, record in layout["components"].items() if kinds[record[0]] == kind}

    frozen_cells = of_kind(frozen, "cell")
    eco_cells = of_kind(eco, "cell")
    frozen_banned = {name for name, record in frozen_cells.items() if record[0] in banned}
    base = len(frozen_cells)

    # banned cells and their replacements
    replacements = {}
    resized_after = []
    for name, (old_master, cells) in sorted(entries.items()):
        if name not in frozen_cells:
            errors.append(f"replaced.txt lists {name}, which is no standard cell of the frozen design")
            continue
        if frozen_cells[name][0] != old_master:
            errors.append(f"replaced.txt gives {name} as {old_master}, the frozen design has {frozen_cells[name][0]}")
        if old_master not in banned:
            errors.append(f"replaced.txt lists {name} ({old_master}), which is not a banned cell")
        if name in eco_cells and name not in [cell for cell, _ in cells]:
            errors.append(f"{name} is replaced but still in the ECO design as {eco_cells[name][0]}")
        for cell, master in cells:
            if cell in replacements:
                errors.append(f"{cell} replaces both {replacements[cell]} and {name}")
                continue
            replacements[cell] = name
            if cell != name and cell in frozen["components"]:
                errors.append(f"replacement {cell} of {name} is a cell of the frozen design")
            elif cell not in eco_cells:
                errors.append(f"replacement {cell} ({master}) of {name} is not in the ECO design")
            elif eco_cells[cell][0] != master:
                resized_after.append((cell, master, eco_cells[cell][0]))
    left_in_place = []
    for name in sorted(frozen_banned - entries.keys()):
        if name in eco_cells and eco_cells[name][0] == frozen_cells[name][0]:
            left_in_place.append(name)
        else:
            now = eco_cells[name][0] if name in eco_cells else "nothing"
            errors.append(f"banned {name} ({frozen_cells[name][0]}) became {now} without a line in replaced.txt")

    # every other standard cell
    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, (master, _, place) in sorted(frozen_cells.items()):
        if name in frozen_banned or name in replacements:
            continue
        if name not in eco_cells:
            changes["removed"].append(f"{name} {master}")
            continue
        eco_master, _, eco_place = eco_cells[name]
        if eco_master != master:
            changes["resized"].append(f"{name} {master} -> {eco_master}")
        if eco_place != place:
            changes["moved"].append(f"{name} {eco_master} {where(place, units)} -> {where(eco_place, units)}")
    for name, (master, _, place) in sorted(eco_cells.items()):
        if name not in frozen_cells and name not in replacements:
            changes["added"].append(f"{name} {master} {where(place, units)}")
    changed = {line.split()[0] for lines in changes.values() for line in lines}
    share = 100.0 * len(changed) / max(base, 1)
    if not base:
        errors.append("the frozen design has no standard cell")
    if share > options.limit:
        errors.append(f"{len(changed):,} other standard cells changed, {share:.2f}% of {base:,}, "
                      f"over the {options.limit:g}% limit")

    # macros, outline and pins
    frozen_macros = of_kind(frozen, "macro")
    eco_macros = of_kind(eco, "macro")
    before = len(errors)
    for name, (master, status, place) in sorted(frozen_macros.items()):
        if name not in eco_macros:
            errors.append(f"macro {name} ({master}) is missing from the ECO design")
            continue
        eco_master, eco_status, eco_place = eco_macros[name]
        if eco_master != master:
            errors.append(f"macro {name} is a {eco_master}, frozen as a {master}")
        if eco_place is None or place is None or eco_place[:2] != place[:2]:
            errors.append(f"macro {name} moved from {where(place, units)} to {where(eco_place, units)}")
        elif eco_place[2] != place[2]:
            errors.append(f"macro {name} turned from {place[2]} to {eco_place[2]}")
        if eco_status != status:
            errors.append(f"macro {name} is {eco_status}, frozen {status}")
    for name in sorted(eco_macros.keys() - frozen_macros.keys()):
        errors.append(f"macro {name} ({eco_macros[name][0]}) is new in the ECO design")
    macro_faults = len(errors) - before
    before = len(errors)
    if eco["die"] != frozen["die"] or eco["units"] != units:
        errors.append(f"outline {eco['die']} differs from the frozen {frozen['die']}")
    for name in sorted(frozen["pins"].keys() | eco["pins"].keys()):
        if name not in eco["pins"]:
            errors.append(f"pin {name} is missing from the ECO design")
        elif name not in frozen["pins"]:
            errors.append(f"pin {name} is new in the ECO design")
        elif eco["pins"][name] != frozen["pins"][name]:
            errors.append(f"pin {name} differs: {' '.join(eco['pins'][name])}")
    pin_faults = len(errors) - before

    # area by replaced master
    by_master = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, collections.Counter()])
    for name, (old_master, cells) in entries.items():
        if name not in frozen_cells:
            continue
        row = by_master[old_master]
        row[0] += 1
        row[1] += library.area(old_master)
        for cell, _ in cells:
            if cell in eco_cells and replacements.get(cell) == name:
                row[2] += 1
                row[3] += library.area(eco_cells[cell][0])
                row[4][eco_cells[cell][0]] += 1
    frozen_area = sum(library.area(record[0]) for record in frozen_cells.values())
    eco_area = sum(library.area(record[0]) for record in eco_cells.values())

    net_area = eco_area - frozen_area
    if options.area_limit is not None and net_area > options.area_limit:
        errors.append(f"net added standard-cell area {net_area:+,.3f} um2, over the {options.area_limit:g} um2 limit")
    added_patch = [line for line in changes["added"] if line.split()[0] in planned]

    passed = not errors
    summary = [
        "ECO change report",
        "",
        f"Frozen design  {options.frozen}",
        f"ECO design     {options.eco}",
        f"Replacements   {options.replaced} ({len(entries)} lines)",
        f"Banned cells   {options.banned} ({len(banned)} masters)",
        "",
        "Standard cells are counted without taps, endcaps, fill and decap.",
        "",
        f"{'Standard cells, frozen':44s}{base:>10,}",
        f"{'Standard cells, ECO':44s}{len(eco_cells):>10,}",
        f"{'Standard-cell area, frozen (um2)':44s}{frozen_area:>10,.3f}",
        f"{'Standard-cell area, ECO (um2)':44s}{eco_area:>10,.3f}",
        "",
        "Banned cells",
        "",
        f"{'  banned instances, frozen':44s}{len(frozen_banned):>10,}",
        f"{'  replaced':44s}{sum(1 for name in entries if name in frozen_cells):>10,}",
        f"{'  replacement cells':44s}{len(replacements):>10,}",
        f"{'  replacement cells resized after the swap':44s}{len(resized_after):>10,}",
        f"{'  banned instances left in place':44s}{len(left_in_place):>10,}",
        "",
        f"Other changes (limit {options.limit:g}% of {base:,}, {int(base * options.limit / 100):,} cells)",
        "",
    ]
    for kind in ("added", "removed", "resized", "moved"):
        summary.append(f"{'  ' + kind:44s}{len(changes[kind]):>10,}")
        if kind == "added" and options.patch:
            summary.append(f"{'    by the patch':44s}{len(added_patch):>10,}")
            summary.append(f"{'    by repair':44s}{len(changes['added']) - len(added_patch):>10,}")
    if options.area_limit is not None:
        summary.append(f"{'  net added area (um2, limit ' + format(options.area_limit, 'g') + ')':44s}{net_area:>+10,.3f}")
    summary += [
        f"{'  changed cells (each counted once)':44s}{len(changed):>10,}   {share:.2f}%",
        "",
        f"Macros: {len(frozen_macros)} frozen, {len(eco_macros)} in the ECO design, "
        f"{macro_faults} differences of master, place, orientation or status.",
        f"Outline and pins: {len(frozen['pins'])} pins frozen, {len(eco['pins'])} in the ECO design, "
        f"{pin_faults} differences.",
        "",
    ]
    if errors:
        summary.append("Failures")
        summary.append("")
        summary += [f"FAIL {text}" for text in errors[:200]]
        if len(errors) > 200:
            summary.append(f"FAIL and {len(errors) - 200} more")
        summary.append("")

    table = ["Area by replaced master", "",
             f"{'Banned master':28s}{'Cells':>8s}{'Area um2':>11s}{'New cells':>11s}{'Area um2':>11s}  Replacement masters"]
    total = [0, 0.0, 0, 0.0]
    for master, row in sorted(by_master.items(), key=lambda item: -item[1][1]):
        masters = ", ".join(f"{name} {number}" for name, number in row[4].most_common(3))
        if len(row[4]) > 3:
            masters += f", {len(row[4]) - 3} more"
        table.append(f"{master:28s}{row[0]:>8,}{row[1]:>11,.3f}{row[2]:>11,}{row[3]:>11,.3f}  {masters}")
        total = [total[0] + row[0], total[1] + row[1], total[2] + row[2], total[3] + row[3]]
    table.append(f"{'Total':28s}{total[0]:>8,}{total[1]:>11,.3f}{total[2]:>11,}{total[3]:>11,.3f}  "
                 f"{total[3] - total[1]:+,.3f} um2")
    table.append("")

    listing = []
    if resized_after:
        listing += ["Replacement cells resized after the swap", ""]
        listing += [f"  {cell} {master} -> {now}" for cell, master, now in resized_after]
        listing.append("")
    if left_in_place:
        listing += ["Banned instances left in place", ""]
        listing += [f"  {name} {frozen_cells[name][0]}" for name in left_in_place]
        listing.append("")
    for kind in ("added", "removed", "resized", "moved"):
        if changes[kind]:
            listing += [f"Other cells {kind}", ""]
            listing += [f"  {line}" for line in changes[kind]]
            listing.append("")
    result = "ECO CHANGES PASS" if passed else "ECO CHANGES FAIL"

    with open(options.report, "w") as handle:
        handle.write("\n".join(summary + table + listing + [result]) + "\n")
    print("\n".join(summary[2:]))
    print(f"report in {options.report}")
    print(result)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
