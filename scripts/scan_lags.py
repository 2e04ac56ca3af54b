"""Print the bench's +lag_N arguments from the chain record and the netlist.

usage: python3 scan_lags.py CHAINS NETLIST
A chain that starts on a falling-edge flop shifts in its own length of cycles, one that
starts on a rising-edge flop takes one more, because the bench drives just after the rising edge.
"""
import re
import sys


def main():
    chains_file, netlist_file = sys.argv[1], sys.argv[2]
    chains = []
    with open(chains_file) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "chain":
                chains.append((int(fields[1]), int(fields[3]), fields[4].replace("\\", "")))
    masters = {}
    wanted = {first for _, _, first in chains}
    pattern = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s+\(")
    with open(netlist_file) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(2) in wanted:
                masters[match.group(2)] = match.group(1)
    arguments = []
    for port, length, first in chains:
        if first not in masters:
            sys.exit(f"scan_lags: first flop {first} of chain {port} is not in {netlist_file}")
        falling = masters[first].startswith("SDFL")
        arguments.append(f"+lag_{port}={length if falling else length + 1}")
    print(" ".join(arguments))


if __name__ == "__main__":
    main()
