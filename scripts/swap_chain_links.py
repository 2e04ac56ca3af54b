"""Write a copy of a netlist in which the first flops of chains 0 and 1 trade scan inputs.

usage: python3 swap_chain_links.py CHAINS NETLIST OUT
"""
import re
import sys


def main():
    chains_file, netlist_file, out_file = sys.argv[1:4]
    firsts = {}
    with open(chains_file) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "chain":
                firsts[int(fields[1])] = fields[4].replace("\\", "")
    text = open(netlist_file).read()
    inputs = []
    for chain in (0, 1):
        start = text.index(f"\\{firsts[chain]} ")
        end = text.index(");", start)
        match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        inputs.append((start + match.start(1), start + match.end(1), match.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(inputs)
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    open(out_file, "w").write(text)
    print(f"swap_chain_links: SI nets {first_net} and {second_net} traded")


if __name__ == "__main__":
    main()
