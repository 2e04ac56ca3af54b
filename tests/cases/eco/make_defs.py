"""Write the layouts that the ECO checks are tested on, from the frozen or the ECO DEF.

usage: python3 make_defs.py good FROZEN.def FROZEN.v BANNED_LIST OUT_DIR [--swaps N] [--moves N]
       python3 make_defs.py moved FROZEN.def BANNED_LIST OUT.def [--share PCT]
       python3 make_defs.py macros ECO.def OUT.def
"""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import eco_def  # noqa: E402

STEP = 216


def placement_index(fields):
    for index, field in enumerate(fields):
        if field in eco_def.PLACEMENT:
            return index
    raise eco_def.DefError(f"{fields[1]} is not placed")


def edit_cells(changes):
    """edit function for write_def: changes maps a name to (master or None, dx, dy, orient or None)"""

    def edit(fields):
        name = eco_def.plain(fields[1])
        if name not in changes:
            return None
        master, dx, dy, orient = changes[name]
        fields = list(fields)
        if master:
            fields[2] = master
        index = placement_index(fields)
        fields[index + 2] = str(int(fields[index + 2]) + dx)
        fields[index + 3] = str(int(fields[index + 3]) + dy)
        if orient:
            fields[index + 5] = orient
        return fields

    return edit


def cells_of(layout, library, kind="cell"):
    return {name: record for name, record in layout["components"].items()
            if library.kind(record[0]) == kind}


def spread(names, number):
    names = sorted(names)
    if number > len(names):
        raise SystemExit(f"make_defs: {number} cells wanted, {len(names)} to choose from")
    step = len(names) / number
    return [names[int(index * step)] for index in range(number)]


def good(options, library):
    banned = eco_def.read_banned(options.banned)
    layout = eco_def.read_def(options.frozen, skip=lambda master: library.kind(master) == "physical")
    cells = cells_of(layout, library)

    # same-width sizes that the kit update allows
    swaps = {}
    for name, (master, _, _) in cells.items():
        if master not in banned or "xp33" not in master:
            continue
        for size in ("xp5", "xp67"):
            other = master.replace("xp33", size)
            if other in library.masters and other not in banned and library.width(other) == library.width(master):
                swaps[name] = (master, other)
                break
    chosen = spread(swaps, options.swaps)
    moved = spread([name for name, record in cells.items() if record[0] not in banned], options.moves)
    changes = {name: (swaps[name][1], 0, 0, None) for name in chosen}
    changes.update({name: (None, STEP, 0, None) for name in moved})

    final = os.path.join(options.out, "final")
    os.makedirs(final, exist_ok=True)
    eco_def.write_def(options.frozen, os.path.join(final, "nitre_ldpc.def"), edit_cells(changes))
    with open(os.path.join(options.out, "replaced.txt"), "w") as handle:
        for name in chosen:
            handle.write(f"{name} {swaps[name][0]} {name} {swaps[name][1]}\n")

    # the netlist gets the same swaps
    head = re.compile(r"^(\s*)(\S+)(\s+)(\S+)(\s+\()")
    masters = {name: swaps[name][1] for name in chosen}
    found = 0
    with open(options.netlist) as handle, open(os.path.join(final, "nitre_ldpc.v"), "w") as out:
        for line in handle:
            match = head.match(line)
            if match and eco_def.plain(match.group(4)) in masters:
                line = match.group(1) + masters[eco_def.plain(match.group(4))] + line[match.end(2):]
                found += 1
            out.write(line)
    if found != len(chosen):
        raise SystemExit(f"make_defs: {found} of {len(chosen)} swapped cells found in {options.netlist}")
    print(f"make_defs: {len(chosen)} banned cells swapped to an allowed size and {len(moved)} others moved "
          f"by {STEP / layout['units']} um in {options.out}")


def moved(options, library):
    banned = eco_def.read_banned(options.banned)
    layout = eco_def.read_def(options.frozen, skip=lambda master: library.kind(master) == "physical")
    cells = cells_of(layout, library)
    number = math.ceil(len(cells) * options.share / 100)
    chosen = spread([name for name, record in cells.items() if record[0] not in banned], number)
    eco_def.write_def(options.frozen, options.out, edit_cells({name: (None, STEP, 0, None) for name in chosen}))
    print(f"make_defs: {number} of {len(cells)} standard cells ({100 * number / len(cells):.2f}%) moved "
          f"by {STEP / layout['units']} um in {options.out}")


def macros(options, library):
    layout = eco_def.read_def(options.eco, skip=lambda master: library.kind(master) == "physical")
    names = sorted(cells_of(layout, library, "macro"))
    if len(names) < 2:
        raise SystemExit(f"make_defs: {len(names)} macros in {options.eco}")
    shifted, turned = names[0], names[1]
    mirror = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "E": "FE", "FE": "E", "W": "FW", "FW": "W"}
    orient = layout["components"][turned][2][2]
    step = 10 * STEP
    changes = {shifted: (None, 0, step, None), turned: (None, 0, 0, mirror[orient])}
    eco_def.write_def(options.eco, options.out, edit_cells(changes))
    print(f"make_defs: {shifted} moved up by {step / layout['units']} um, {turned} turned from {orient} "
          f"to {mirror[orient]} in {options.out}")


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("usage: ", 1)[1])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("good")
    command.add_argument("frozen")
    command.add_argument("netlist")
    command.add_argument("banned")
    command.add_argument("out")
    command.add_argument("--swaps", type=int, default=300)
    command.add_argument("--moves", type=int, default=50)
    command = commands.add_parser("moved")
    command.add_argument("frozen")
    command.add_argument("banned")
    command.add_argument("out")
    command.add_argument("--share", type=float, default=16.0)
    command = commands.add_parser("macros")
    command.add_argument("eco")
    command.add_argument("out")
    options = parser.parse_args()
    library = eco_def.Library()
    {"good": good, "moved": moved, "macros": macros}[options.command](options, library)


if __name__ == "__main__":
    main()
