#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

Z = 64
LAYERS = 16
COLUMNS = 144
DATA_COLUMNS = 128
PARITY_COLUMNS = 16
LAYER_DEGREE = 34
CIRCULANTS = 544
SEED = 20240611

# weight-3 parity column sits at layers 0, MIDDLE_LAYER and 15
MIDDLE_LAYER = 8
LIGHT_DATA_COLUMN = 127

LOOP = 10
LAYER_BUFFER_ENTRIES = 64
INIT_PIPE = 4
ITERATION_BOUND = 1250

ROOT = Path(__file__).resolve().parent.parent
TABLE_PATH = ROOT / "model" / "code_table.txt"
PACKAGE_PATH = ROOT / "rtl" / "nitre_code_pkg.sv"


class Code:
    def __init__(self, shifts, read_order, write_order):
        # shifts[layer][column] is the shift or None
        self.shifts = shifts
        # read_order[layer] is a list of (column, shift)
        self.read_order = read_order
        # write_order[layer] is a list of read positions
        self.write_order = write_order
        self.column_circulants = [[] for _ in range(COLUMNS)]
        for layer in range(LAYERS):
            for column in range(COLUMNS):
                if shifts[layer][column] is not None:
                    self.column_circulants[column].append((layer, shifts[layer][column]))

    def layer_columns(self, layer):
        return [column for column, _ in self.read_order[layer]]

    def write_columns(self, layer):
        columns = self.layer_columns(layer)
        return [columns[position] for position in self.write_order[layer]]


# layer sets

def parity_layers():
    layers = {DATA_COLUMNS: [0, MIDDLE_LAYER, LAYERS - 1]}
    for j in range(1, PARITY_COLUMNS):
        layers[DATA_COLUMNS + j] = [j - 1, j]
    return layers


def data_layers(rng):
    capacity = [LAYER_DEGREE] * LAYERS
    for layers in parity_layers().values():
        for layer in layers:
            capacity[layer] -= 1
    assignment = {}
    for column in range(DATA_COLUMNS):
        weight = 3 if column == LIGHT_DATA_COLUMN else 4
        keys = {layer: (capacity[layer], rng.random()) for layer in range(LAYERS)}
        chosen = sorted(range(LAYERS), key=lambda layer: keys[layer], reverse=True)[:weight]
        for layer in chosen:
            capacity[layer] -= 1
        assignment[column] = sorted(chosen)
    if any(capacity):
        raise RuntimeError("layer capacities not exhausted: %s" % capacity)
    return assignment


# shifts

def draw_shifts(rng):
    shifts = [[None] * COLUMNS for _ in range(LAYERS)]
    used = {}

    def conflicts(column_shifts, layer, shift):
        for other_layer, other_shift in column_shifts.items():
            low, high = sorted((layer, other_layer))
            low_shift = shift if low == layer else other_shift
            high_shift = other_shift if low == layer else shift
            if (low_shift - high_shift) % Z in used.get((low, high), ()):
                return True
        return False

    def commit(column, column_shifts):
        for layer, shift in column_shifts.items():
            shifts[layer][column] = shift
        layers = sorted(column_shifts)
        for i, low in enumerate(layers):
            for high in layers[i + 1:]:
                used.setdefault((low, high), set()).add(
                    (column_shifts[low] - column_shifts[high]) % Z)

    # parity part first: the weight-3 column needs equal outer shifts so that
    # the sum of all layers leaves the first parity column unrotated
    outer = rng.randrange(1, Z)
    commit(DATA_COLUMNS, {0: outer, MIDDLE_LAYER: 0, LAYERS - 1: outer})
    for column, layers in parity_layers().items():
        if column != DATA_COLUMNS:
            commit(column, {layer: 0 for layer in layers})

    for column, layers in sorted(data_layers(rng).items()):
        for attempt in range(1000):
            column_shifts = {}
            for layer in layers:
                for draw in range(200):
                    shift = rng.randrange(Z)
                    if not conflicts(column_shifts, layer, shift):
                        break
                else:
                    break
                column_shifts[layer] = shift
            if len(column_shifts) == len(layers):
                break
        else:
            raise RuntimeError("no 4-cycle-free shifts for column %d" % column)
        commit(column, column_shifts)
    return shifts


def four_cycles(shifts):
    found = []
    for low in range(LAYERS):
        for high in range(low + 1, LAYERS):
            seen = {}
            for column in range(COLUMNS):
                a = shifts[low][column]
                b = shifts[high][column]
                if a is None or b is None:
                    continue
                difference = (a - b) % Z
                if difference in seen:
                    found.append((low, high, seen[difference], column))
                seen[difference] = column
    return found


# schedule

# reads that a layer makes before the first column it shares with the layer
# before it: the first write-back of that layer lands 5 read slots into this
# layer, and one more slot leaves margin for a longer loop
LEAD_READS = 6


def schedule(shifts):
    columns = [[c for c in range(COLUMNS) if shifts[layer][c] is not None]
               for layer in range(LAYERS)]
    sets = [set(c) for c in columns]

    # write order: columns shared with the next layer, then those shared with
    # the layer after it, then the rest
    write_columns = []
    for layer in range(LAYERS):
        next_set = sets[(layer + 1) % LAYERS]
        after_set = sets[(layer + 2) % LAYERS]
        shared = [c for c in columns[layer] if c in next_set]
        second = [c for c in columns[layer] if c not in next_set and c in after_set]
        rest = [c for c in columns[layer] if c not in next_set and c not in after_set]
        write_columns.append(shared + second + rest)

    # read order: a lead of columns that the previous layer lacks, then the
    # columns shared with it in its write order, then the rest
    read_columns = []
    for layer in range(LAYERS):
        previous = (layer - 1) % LAYERS
        shared = [c for c in write_columns[previous] if c in sets[layer]]
        free = [c for c in columns[layer] if c not in sets[previous]]
        lead = free[:LEAD_READS]
        rest = [c for c in columns[layer] if c not in shared and c not in lead]
        read_columns.append(lead + shared + rest)

    read_order = [[(c, shifts[layer][c]) for c in read_columns[layer]] for layer in range(LAYERS)]
    write_order = [[read_columns[layer].index(c) for c in write_columns[layer]]
                   for layer in range(LAYERS)]
    return read_order, write_order


def build_code(seed=SEED):
    rng = random.Random(seed)
    shifts = draw_shifts(rng)
    read_order, write_order = schedule(shifts)
    return Code(shifts, read_order, write_order)


def verify_structure(code):
    errors = []
    total = sum(1 for row in code.shifts for s in row if s is not None)
    if total != CIRCULANTS:
        errors.append("%d circulants, not %d" % (total, CIRCULANTS))
    for layer in range(LAYERS):
        count = sum(1 for s in code.shifts[layer] if s is not None)
        if count != LAYER_DEGREE:
            errors.append("layer %d holds %d circulants" % (layer, count))
        if sorted(code.write_order[layer]) != list(range(LAYER_DEGREE)):
            errors.append("layer %d write order is not a permutation" % layer)
        read_columns = code.layer_columns(layer)
        if sorted(read_columns) != [c for c in range(COLUMNS) if code.shifts[layer][c] is not None]:
            errors.append("layer %d read order does not match its columns" % layer)
    weights = [len(code.column_circulants[c]) for c in range(COLUMNS)]
    if sorted(weights[:DATA_COLUMNS]) != [3] + [4] * (DATA_COLUMNS - 1):
        errors.append("data column weights are wrong")
    if weights[DATA_COLUMNS] != 3 or any(w != 2 for w in weights[DATA_COLUMNS + 1:]):
        errors.append("parity column weights are wrong")
    for cycle in four_cycles(code.shifts):
        errors.append("4-cycle between layers %d, %d and columns %d, %d" % cycle)
    return errors


# cycle-level schedule check

def simulate(code, iterations, init_cycles, loop=LOOP):
    pending = [True] * COLUMNS
    init_writes = {}
    for column in range(COLUMNS):
        if init_cycles == 216:
            step = (column // 2) * 3 + 2
        else:
            step = column
        init_writes.setdefault(step + INIT_PIPE, []).append(column)

    reads = [(iteration, layer, position)
             for iteration in range(iterations)
             for layer in range(LAYERS)
             for position in range(LAYER_DEGREE)]
    layer_count = iterations * LAYERS
    last_read = [None] * layer_count
    write_queue = []
    next_read = 0
    next_write_layer = 0
    next_write_index = 0
    free_entries = LAYER_BUFFER_ENTRIES
    peak = 0
    stalls = []
    iteration_start = [None] * iterations
    last_write_cycle = None
    cycle = init_cycles + (init_cycles & 1)
    first_write_allowed = None
    layer_loop = 0

    for column in [c for step in sorted(init_writes) if step < cycle for c in init_writes[step]]:
        pending[column] = False

    while next_write_layer < layer_count:
        for column in init_writes.get(cycle, ()):
            pending[column] = False

        if cycle % 2 == 0 and next_read < len(reads):
            iteration, layer, position = reads[next_read]
            column, _ = code.read_order[layer][position]
            if pending[column] or free_entries == 0:
                stalls.append((cycle, iteration, layer, position, column,
                               "column" if pending[column] else "buffer"))
            else:
                if position == 0 and layer == 0:
                    iteration_start[iteration] = cycle
                pending[column] = True
                free_entries -= 1
                peak = max(peak, LAYER_BUFFER_ENTRIES - free_entries)
                if position == LAYER_DEGREE - 1:
                    last_read[iteration * LAYERS + layer] = cycle
                next_read += 1

        if cycle % 2 == 1 and last_read[next_write_layer] is not None:
            if next_write_index == 0:
                first_write_allowed = last_read[next_write_layer] + loop
            if cycle >= first_write_allowed:
                layer = next_write_layer % LAYERS
                position = code.write_order[layer][next_write_index]
                column, _ = code.read_order[layer][position]
                pending[column] = False
                free_entries += 1
                last_write_cycle = cycle
                if next_write_index == 0:
                    layer_loop = max(layer_loop, cycle - last_read[next_write_layer])
                next_write_index += 1
                if next_write_index == LAYER_DEGREE:
                    next_write_index = 0
                    next_write_layer += 1
        cycle += 1

    lengths = []
    for iteration in range(iterations):
        end = iteration_start[iteration + 1] if iteration + 1 < iterations else last_write_cycle + 1
        lengths.append(end - iteration_start[iteration])
    return {
        "iteration_cycles": lengths,
        "layer_buffer_peak": peak,
        "stalls": stalls,
        "first_read": iteration_start[0],
        "layer_loop": layer_loop,
    }


def check(code, iterations=4):
    failed = False
    for error in verify_structure(code):
        print("error: " + error)
        failed = True
    if not failed:
        print("structure: 544 circulants, 34 per layer, column weights 4 (127), 3 (1 data, 1 parity), 2 (15), no 4-cycles")
    for init_cycles in (144, 216):
        result = simulate(code, iterations, init_cycles)
        lengths = result["iteration_cycles"]
        print("init %d cycles, %d iterations: first read at cycle %d, iteration cycles %s, longest %d"
              % (init_cycles, iterations, result["first_read"], lengths, max(lengths)))
        print("  layer loop %d cycles from last read to first write-back, layer buffer peak %d of %d entries, %d stalled read slots"
              % (result["layer_loop"], result["layer_buffer_peak"], LAYER_BUFFER_ENTRIES, len(result["stalls"])))
        for cycle, iteration, layer, position, column, cause in result["stalls"][:8]:
            print("  stall at cycle %d: iteration %d layer %d position %d column %d (%s)"
                  % (cycle, iteration + 1, layer, position, column, cause))
        if len(result["stalls"]) > 8:
            print("  ... %d more stalled slots" % (len(result["stalls"]) - 8))
        if max(lengths) > ITERATION_BOUND:
            print("error: longest iteration %d cycles exceeds %d" % (max(lengths), ITERATION_BOUND))
            failed = True
        if result["layer_buffer_peak"] >= LAYER_BUFFER_ENTRIES:
            print("error: layer buffer full, reads stalled on free entries")
            failed = True

    # margin: the longest loop that still costs no stall
    if not failed and not simulate(code, iterations, 216)["stalls"]:
        margin = LOOP
        while not simulate(code, iterations, 216, margin + 1)["stalls"] and margin < 40:
            margin += 1
        print("no stall for any loop up to %d cycles" % margin)
    return not failed


# outputs

def table_text(code):
    lines = ["# generated by model/gen_code.py --write, do not edit",
             "",
             "base matrix: %d layers x %d block columns, Z = %d, shift or -- where empty" % (LAYERS, COLUMNS, Z)]
    for start in range(0, COLUMNS, 48):
        lines.append("")
        lines.append("columns %d to %d" % (start, start + 47))
        lines.append("layer " + " ".join("%3d" % c for c in range(start, start + 48)))
        for layer in range(LAYERS):
            cells = []
            for column in range(start, start + 48):
                shift = code.shifts[layer][column]
                cells.append(" --" if shift is None else "%3d" % shift)
            lines.append("%5d " % layer + " ".join(cells))
    lines.append("")
    lines.append("column weights")
    for start in range(0, COLUMNS, 48):
        lines.append("%3d-%3d " % (start, start + 47) + "".join(
            str(len(code.column_circulants[c])) for c in range(start, start + 48)))
    lines.append("")
    lines.append("layer schedule: read order as column/shift, write order as read positions")
    for layer in range(LAYERS):
        lines.append("")
        lines.append("layer %d read" % layer)
        entries = ["%d/%d" % entry for entry in code.read_order[layer]]
        for start in range(0, LAYER_DEGREE, 12):
            lines.append("  " + " ".join("%7s" % e for e in entries[start:start + 12]))
        lines.append("layer %d write" % layer)
        for start in range(0, LAYER_DEGREE, 12):
            lines.append("  " + " ".join("%7d" % p for p in code.write_order[layer][start:start + 12]))
    return "\n".join(lines) + "\n"


def packed(name, width, values, per_line):
    total = width * len(values)
    lines = ["  localparam logic [%d-1:0] %s = {" % (total, name)]
    items = ["%d'd%d" % (width, v) for v in reversed(values)]
    for start in range(0, len(items), per_line):
        chunk = ", ".join(items[start:start + per_line])
        tail = "," if start + per_line < len(items) else ""
        lines.append("    " + chunk + tail)
    lines.append("  };")
    return lines


def package_text(code):
    read_column = [c for layer in range(LAYERS) for c, _ in code.read_order[layer]]
    read_shift = [s for layer in range(LAYERS) for _, s in code.read_order[layer]]
    write_position = [p for layer in range(LAYERS) for p in code.write_order[layer]]
    weight = [len(code.column_circulants[c]) for c in range(COLUMNS)]
    column_layer = []
    column_shift = []
    column_position = []
    for c in range(COLUMNS):
        circulants = code.column_circulants[c] + [(0, 0)] * (4 - len(code.column_circulants[c]))
        for k, (layer, shift) in enumerate(circulants):
            column_layer.append(layer)
            column_shift.append(shift)
            if k < weight[c]:
                column_position.append(code.layer_columns(layer).index(c))
            else:
                column_position.append(0)

    lines = ["// generated by model/gen_code.py --write, do not edit",
             "package nitre_code_pkg;",
             "",
             "  localparam int CIRCULANT_SIZE = %d;" % Z,
             "  localparam int NUM_LAYERS = %d;" % LAYERS,
             "  localparam int NUM_COLUMNS = %d;" % COLUMNS,
             "  localparam int NUM_DATA_COLUMNS = %d;" % DATA_COLUMNS,
             "  localparam int LAYER_DEGREE = %d;" % LAYER_DEGREE,
             "  localparam int NUM_CIRCULANTS = %d;" % CIRCULANTS,
             "  localparam int MAX_COLUMN_WEIGHT = 4;",
             "",
             "  // entry (layer * LAYER_DEGREE + read position) at bits [8*i +: 8]"]
    lines += packed("READ_COLUMN", 8, read_column, 17)
    lines += ["", "  // entry (layer * LAYER_DEGREE + read position) at bits [6*i +: 6]"]
    lines += packed("READ_SHIFT", 6, read_shift, 17)
    lines += ["", "  // entry (layer * LAYER_DEGREE + write index) at bits [6*i +: 6], a read position"]
    lines += packed("WRITE_POSITION", 6, write_position, 17)
    lines += ["", "  // entry column at bits [3*i +: 3]"]
    lines += packed("COLUMN_WEIGHT", 3, weight, 16)
    lines += ["", "  // entry (column * MAX_COLUMN_WEIGHT + k) at bits [4*i +: 4], circulants by layer, unused k hold 0"]
    lines += packed("COLUMN_LAYER", 4, column_layer, 16)
    lines += ["", "  // entry (column * MAX_COLUMN_WEIGHT + k) at bits [6*i +: 6]"]
    lines += packed("COLUMN_SHIFT", 6, column_shift, 16)
    lines += ["", "  // entry (column * MAX_COLUMN_WEIGHT + k) at bits [6*i +: 6], read position in that layer"]
    lines += packed("COLUMN_POSITION", 6, column_position, 16)
    lines += ["", "endpackage"]
    return "\n".join(lines) + "\n"


def bad_order(code):
    # shared columns written last, so the next layer waits on nearly all of them
    write_order = [list(reversed(order)) for order in code.write_order]
    return Code(code.shifts, code.read_order, write_order)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--bad-order", action="store_true")
    parser.add_argument("--iterations", type=int, default=6)
    args = parser.parse_args()
    if not (args.write or args.check):
        parser.error("give --write or --check")

    if args.write and args.bad_order:
        parser.error("--bad-order is for --check only")

    code = build_code()
    if args.bad_order:
        code = bad_order(code)

    if args.write:
        errors = verify_structure(code)
        if errors:
            for error in errors:
                print("error: " + error)
            return 1
        TABLE_PATH.write_text(table_text(code))
        PACKAGE_PATH.parent.mkdir(parents=True, exist_ok=True)
        PACKAGE_PATH.write_text(package_text(code))
        print("wrote %s and %s" % (TABLE_PATH.relative_to(ROOT), PACKAGE_PATH.relative_to(ROOT)))

    if args.check:
        if not check(code, args.iterations):
            print("schedule check FAILED")
            return 1
        print("schedule check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
