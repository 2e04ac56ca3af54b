#!/usr/bin/env python3
"""Choose the replacement of each banned instance from its input slacks.

usage: eco/plan_swap.py INSTANCES PLAN REPLACED CRITICAL_PS [FORCED]

INSTANCES has one line a banned instance: name, master, pin=slack for each input (slack in ps,
or INF), and the outputs that drive a load. PLAN gets one Tcl list a line: the banned name, its
master, and each new cell as {name master {pin net ...}}, where a net is orig:PIN for the net of
the banned cell's pin PIN or new:NAME for a net to be made. REPLACED gets the same in words.
Instances named in FORCED take the form that is fastest for their most critical input.
"""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import replacement_table as table  # noqa: E402


def parse(line):
    fields = line.split("\t")
    name, master = fields[0], fields[1]
    slacks = {}
    for item in fields[2].split():
        pin, value = item.split("=")
        slacks[pin] = float("inf") if value == "INF" else float(value)
    used = set(fields[3].split()) if len(fields) > 3 else set()
    return name, master, slacks, used


def order_key(depth, mapping, slacks):
    """Stage counts of the inputs, most critical first, under one pin mapping."""
    inverse = {original: role for role, original in mapping.items()}
    ranked = sorted(slacks, key=lambda pin: (slacks[pin], pin))
    return tuple(depth.get(inverse[pin], 0) for pin in ranked)


def choose(library, base, slacks, used, critical, cache, forced=False):
    variants = table.VARIANTS[base]
    if base not in cache:
        names = table.inputs_of(library, base)
        cache[base] = [dict(zip(names, order)) for order in table.symmetries(library, base)]
    mappings = cache[base]
    candidates = []
    for index, variant in enumerate(variants):
        outputs = set(variant["outputs"])
        if base == "FAx1":
            if outputs != (used or {"CON", "SN"}):
                continue
        elif not used <= outputs:
            continue
        depth = table.stages(variant)
        best = min(mappings, key=lambda mapping: order_key(depth, mapping, slacks))
        candidates.append((table.variant_area(library, variant), index, variant, best, order_key(depth, best, slacks)))
    if not candidates:
        raise SystemExit(f"plan_swap: no replacement of {base} drives {' '.join(sorted(used))}")
    # least area first, and among equal areas the form that puts the critical inputs nearest the output
    candidates.sort(key=lambda candidate: (round(candidate[0], 6), candidate[4], candidate[1]))
    chosen = candidates[0]
    if forced:
        chosen = min(candidates, key=lambda candidate: (candidate[4], candidate[0], candidate[1]))
        return chosen
    worst = min(slacks.values()) if slacks else float("inf")
    if worst < critical and chosen[4] and chosen[4][0] > 1:
        faster = [candidate for candidate in candidates if candidate[4] and candidate[4][0] == 1]
        if faster:
            chosen = faster[0]
    return chosen


def main():
    instances, plan_file, replaced_file, critical = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    forced = set(Path(sys.argv[5]).read_text().split()) if len(sys.argv) > 5 else set()
    library = table.read_library()
    cache = {}
    plan = []
    replaced = []
    larger = 0
    for line in Path(instances).read_text().splitlines():
        if not line.strip():
            continue
        name, master, slacks, used = parse(line)
        base, threshold = master.split("_ASAP7_75t_")
        if base not in table.VARIANTS:
            raise SystemExit(f"plan_swap: no replacement for {master} ({name})")
        area, index, variant, mapping, key = choose(library, base, slacks, used, critical, cache, name in forced)
        if area > min(table.variant_area(library, other) for other in table.VARIANTS[base]) + 1e-6 and base != "FAx1":
            larger += 1
        cells = []
        words = [name, master]
        for suffix, cell_master, pins in variant["cells"]:
            cell_name = name + suffix
            full_master = f"{cell_master}_ASAP7_75t_{threshold}"
            nets = []
            for pin, source in pins.items():
                if "." in source:
                    driver = source.split(".")[0]
                    nets += [pin, f"new:{name}{driver}_net"]
                else:
                    nets += [pin, f"orig:{mapping[source]}"]
            for output, source in variant["outputs"].items():
                if source.split(".")[0] == suffix:
                    nets += [source.split(".")[1], f"orig:{output}"]
            internal = [source for source in (s for c in variant["cells"] for s in c[2].values()) if source.startswith(suffix + ".")]
            if internal and suffix:
                nets += ["Y", f"new:{name}{suffix}_net"]
            cells.append("{" + f"{{{cell_name}}} {full_master} {{{' '.join(nets)}}}" + "}")
            words += [cell_name, full_master]
        plan.append(f"{{{name}}} {master} {{{' '.join(cells)}}}")
        replaced.append(" ".join(words))
    Path(plan_file).write_text("\n".join(plan) + "\n")
    Path(replaced_file).write_text("\n".join(replaced) + "\n")
    print(f"plan_swap: {len(plan)} banned instances planned, {larger} in a larger form, {len(forced)} forced to the fastest form")


if __name__ == "__main__":
    main()
