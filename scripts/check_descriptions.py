"""The grade's design description must equal the 1.0 level's in all but the decoder clock.

usage: python3 scripts/check_descriptions.py design.json designs/nitre_ldpc_1200.json

Both levels build the same RTL with the same bench, so their descriptions may differ only in the
period_ns and target_ns of dec_clk. Prints every other difference and exits 1 on any, or when
either file cannot be read or has no dec_clk.
"""
import json
import sys


def without_decoder_clock(path):
    try:
        description = json.load(open(path))
        clocks = [clock for clock in description["clocks"] if clock["port"] != "dec_clk"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL {path}: {error}")
    if len(clocks) != len(description["clocks"]) - 1:
        sys.exit(f"FAIL {path}: no single dec_clk among the clocks")
    description["clocks"] = clocks
    return description


def differences(a, b, where=""):
    if isinstance(a, dict) and isinstance(b, dict):
        for key in sorted(set(a) | set(b)):
            yield from differences(a.get(key), b.get(key), f"{where}.{key}" if where else key)
    elif isinstance(a, list) and isinstance(b, list) and len(a) == len(b):
        for index, (x, y) in enumerate(zip(a, b)):
            yield from differences(x, y, f"{where}[{index}]")
    elif a != b:
        yield f"{where}: {json.dumps(a)[:80]} and {json.dumps(b)[:80]}"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    found = list(differences(*(without_decoder_clock(path) for path in sys.argv[1:])))
    for line in found:
        print(f"FAIL {line}")
    print("DESCRIPTIONS DIFFER" if found else f"DESCRIPTIONS AGREE: {sys.argv[2]} differs from {sys.argv[1]} only in dec_clk")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
