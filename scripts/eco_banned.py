"""Fail if a netlist or DEF holds an instance of a banned cell.

usage: python3 eco_banned.py BANNED_LIST FILE.v|FILE.def ...
"""
import collections
import re
import sys

import eco_def

KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
            "assign", "parameter", "localparam", "defparam", "genvar", "specparam"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\S")


def netlist_instances(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    instances = []
    modules = 0
    index = 0
    count = len(tokens)

    def skip_statement(start):
        depth = 0
        position = start
        while position < count:
            token = tokens[position]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token == ";" and depth == 0:
                return position + 1
            position += 1
        raise eco_def.DefError(f"{path}: statement at token {start} has no end")

    while index < count:
        token = tokens[index]
        if token == "module":
            modules += 1
            index = skip_statement(index)
        elif token == "endmodule":
            index += 1
        elif token in KEYWORDS:
            index = skip_statement(index)
        elif token[0].isalpha() or token[0] == "_" or token[0] == "\\":
            cell = token
            position = index + 1
            if position < count and tokens[position] == "#":
                position = skip_statement_parens(tokens, position + 1, path)
            # one statement may declare several instances of the cell
            while True:
                if position + 1 >= count or tokens[position + 1] != "(":
                    raise eco_def.DefError(f"{path}: cannot read the statement of cell {cell} near {tokens[position]}")
                instances.append((cell, eco_def.plain(tokens[position])))
                position = skip_statement_parens(tokens, position + 1, path)
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ";":
                    raise eco_def.DefError(f"{path}: instance {tokens[position - 1]} of {cell} does not end with ';'")
                break
            index = position + 1
        else:
            raise eco_def.DefError(f"{path}: unexpected '{token}' at token {index}")
    if not modules:
        raise eco_def.DefError(f"{path}: no module")
    return instances


def skip_statement_parens(tokens, position, path):
    if tokens[position] != "(":
        raise eco_def.DefError(f"{path}: '(' expected at token {position}")
    depth = 0
    while position < len(tokens):
        if tokens[position] == "(":
            depth += 1
        elif tokens[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise eco_def.DefError(f"{path}: unbalanced parentheses")


def def_instances(path):
    layout = eco_def.read_def(path, skip=lambda master: master.startswith("FILLER"))
    return [(master, name) for name, (master, _, _) in layout["components"].items()]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip())
    failed = False
    try:
        banned = eco_def.read_banned(sys.argv[1])
    except (OSError, eco_def.DefError) as error:
        print(f"FAIL {error}")
        print("ECO BANNED FAIL")
        sys.exit(1)
    for path in sys.argv[2:]:
        try:
            instances = def_instances(path) if path.endswith(".def") else netlist_instances(path)
        except (OSError, eco_def.DefError) as error:
            print(f"FAIL {error}")
            failed = True
            continue
        if not instances:
            print(f"FAIL {path}: no instance read")
            failed = True
            continue
        found = [(cell, name) for cell, name in instances if cell in banned]
        print(f"{path}: {len(instances)} instances, {len(found)} banned")
        if found:
            failed = True
            by_master = collections.Counter(cell for cell, _ in found)
            for cell, number in by_master.most_common(10):
                print(f"  {number:7d} {cell}")
            if len(by_master) > 10:
                print(f"  {sum(by_master.values()) - sum(n for _, n in by_master.most_common(10)):7d} in "
                      f"{len(by_master) - 10} other banned masters")
            for cell, name in sorted(found, key=lambda item: item[1])[:20]:
                print(f"FAIL banned {cell} {name}")
            if len(found) > 20:
                print(f"FAIL and {len(found) - 20} more banned instances")
    print("ECO BANNED FAIL" if failed else "ECO BANNED PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
