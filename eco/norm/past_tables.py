#!/usr/bin/env python3
"""Read-descriptor entries past the schedule's end, as the grade's netlist gives them.

usage: past_tables.py GRADE.v PACKAGE.sv               print the entries as SystemVerilog
       past_tables.py GRADE.v PACKAGE.sv SEQUENCER.sv  check the patched sequencer's entries

The layer sequencer registers read_column and read_shift from the schedule tables of the code
package at read_index. The index has 10 bits and the tables 544 entries, so the RTL leaves the
entries 544 to 1023, which the design never reads, unknown, and each synthesis fills them as it
likes. The normalization ECO's patched sequencer spells them out as the grade's netlist computes
them, so that its synthesis gives the same function and the ECO keeps the grade's cells there.

Each register's D input is simulated over all 1,024 values of the read_index registers, with
scan_en at 0. The script fails if the cones read anything but read_index, if an entry below 544
differs from the package's table, or (with SEQUENCER.sv) if the patched sequencer's entries
differ from the netlist's. Exit status 1 on any failure.
"""
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402

INDEXES = 1024
TABLES = (("read_column", "READ_COLUMN", 8), ("read_shift", "READ_SHIFT", 6))
PREFIX = "u_decoder.u_core.u_sequencer."


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def package_table(text, name, width):
    """Entries of a package table, entry 0 first (the concatenation lists the last first)."""
    match = re.search(r"localparam logic \[\d+-1:0\] " + name + r" = \{(.*?)\};", text, re.S)
    if not match:
        fail(f"table {name} not found in the package")
    values = [int(v) for v in re.findall(str(width) + r"'d(\d+)", match.group(1))]
    return values[::-1]


def netlist_tables(path):
    library = nl.Library()
    netlist = nl.Netlist(path, library)
    index_bits = {}
    for name, cell in netlist.cells.items():
        match = re.fullmatch(re.escape(PREFIX) + r"read_index\[(\d+)\]\S*", name)
        if match and cell in library.sequential:
            index_bits[name] = int(match.group(1))
    if sorted(index_bits.values()) != list(range(10)):
        fail(f"read_index registers found: {sorted(index_bits.values())}, expected bits 0 to 9")

    others = set()

    class IndexSimulation(nl.Simulation):
        # pattern p of every net is its value at read_index = p
        def free_value(self, key):
            if key.startswith("reg:") and key[4:] in index_bits:
                bit = index_bits[key[4:]]
                return sum(((p >> bit) & 1) << p for p in range(INDEXES))
            others.add(key)
            return super().free_value(key)

    simulation = IndexSimulation(netlist, INDEXES, 1, {"scan_en": 0})
    tables = {}
    for register, _, width in TABLES:
        values = [0] * INDEXES
        for bit in range(width):
            names = [n for n in netlist.cells if re.fullmatch(re.escape(f"{PREFIX}{register}[{bit}]") + r"\S*", n)]
            if len(names) != 1:
                fail(f"{len(names)} registers for {register}[{bit}]")
            nets = netlist.connections[names[0]].get("D", [])
            if len(nets) != 1:
                fail(f"register {names[0]} has no single D net")
            value = simulation.value(nets[0])
            for pattern in range(INDEXES):
                values[pattern] |= ((value >> pattern) & 1) << bit
        tables[register] = values
    if others:
        fail(f"the read-descriptor cones read more than read_index: {sorted(others)[:5]}")
    return tables


def sequencer_table(text, name, width, first):
    match = re.search(r"localparam logic \[\d+\*\(\d+ - NUM_CIRCULANTS\)-1:0\] " + name + r"_PAST = \{(.*?)\};",
                      text, re.S)
    if not match:
        fail(f"table {name}_PAST not found in the patched sequencer")
    values = [int(v) for v in re.findall(str(width) + r"'d(\d+)", match.group(1))][::-1]
    if len(values) != INDEXES - first:
        fail(f"{name}_PAST has {len(values)} entries, expected {INDEXES - first}")
    return values


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        sys.exit(2)
    package = Path(sys.argv[2]).read_text()
    tables = netlist_tables(sys.argv[1])
    lines = []
    for register, name, width in TABLES:
        reference = package_table(package, name, width)
        first = len(reference)
        values = tables[register]
        differ = [i for i in range(first) if values[i] != reference[i]]
        if differ:
            fail(f"{register} at read_index {differ[0]}: netlist {values[differ[0]]}, package {reference[differ[0]]}")
        past = values[first:]
        if len(sys.argv) == 4:
            written = sequencer_table(Path(sys.argv[3]).read_text(), name, width, first)
            differ = [i for i in range(len(past)) if past[i] != written[i]]
            if differ:
                at = first + differ[0]
                fail(f"{name}_PAST entry {at}: patched sequencer {written[differ[0]]}, grade netlist {past[differ[0]]}")
            print(f"PASS {name}: entries {first} to {INDEXES - 1} equal the grade netlist's; "
                  f"entries 0 to {first - 1} equal the package's")
        else:
            entries = [f"{width}'d{v}" for v in reversed(past)]
            lines.append(f"  localparam logic [{width}*({INDEXES} - NUM_CIRCULANTS)-1:0] {name}_PAST = {{")
            for start in range(0, len(entries), 16):
                chunk = ", ".join(entries[start:start + 16])
                lines.append(f"    {chunk}{',' if start + 16 < len(entries) else ''}")
            lines.append("  };")
    if lines:
        print("\n".join(lines))


if __name__ == "__main__":
    main()
