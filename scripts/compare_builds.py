"""Compare the databases of two builds, file by file, by SHA-256.

usage: python3 scripts/compare_builds.py REFERENCE_BUILD BUILD [--out REPORT]

For the frozen database (flow/), the kit-update ECO (eco/) and the 1,200 MHz grade (grade/flow/)
of each build folder: the synthesized netlists of the frozen database and the grade, and the final
DEF, netlist and GDS of all three. A GDS is compared twice: as written, and
with the write times in its library and cell headers (BGNLIB, BGNSTR) set to zero, since a GDS
written with them differs from one build to the next. Prints one line a file and exits 1 when a
file is missing, a GDS cannot be read, or any checksum differs (for a GDS: the one without times).
"""
import argparse
import hashlib
import struct
import sys
from pathlib import Path

FILES = [
    "flow/synth/nitre_ldpc.v",
    "flow/final/nitre_ldpc.def",
    "flow/final/nitre_ldpc.v",
    "flow/final/nitre_ldpc.gds",
    "eco/final/nitre_ldpc.def",
    "eco/final/nitre_ldpc.v",
    "eco/final/nitre_ldpc.gds",
    "grade/flow/synth/nitre_ldpc.v",
    "grade/flow/final/nitre_ldpc.def",
    "grade/flow/final/nitre_ldpc.v",
    "grade/flow/final/nitre_ldpc.gds",
]
BGNLIB, BGNSTR = 0x01, 0x05


def sha(data):
    return hashlib.sha256(data).hexdigest()


def without_times(data):
    """The GDS with the twelve date words of each BGNLIB and BGNSTR record set to zero."""
    out = bytearray(data)
    position = 0
    while position < len(out):
        if position + 4 > len(out):
            raise ValueError(f"record header cut off at byte {position}")
        length, kind = struct.unpack_from(">HB", out, position)
        if length < 4 or position + length > len(out):
            raise ValueError(f"record of length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of length {length} at byte {position}")
            out[position + 4:position + 28] = bytes(24)
        position += length
        if kind == 0x04:  # ENDLIB; what follows is padding
            break
    return bytes(out[:position])


def digests(path):
    data = path.read_bytes()
    if path.suffix == ".gds":
        return sha(data), sha(without_times(data))
    return sha(data), sha(data)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("build")
    parser.add_argument("--out")
    args = parser.parse_args()
    lines = [f"reference {args.reference}", f"build     {args.build}"]
    failed = False
    for name in FILES:
        paths = [Path(args.reference) / name, Path(args.build) / name]
        missing = [str(path) for path in paths if not path.is_file()]
        if missing:
            lines.append(f"FAIL {name}: missing {', '.join(missing)}")
            failed = True
            continue
        try:
            (raw_a, kept_a), (raw_b, kept_b) = digests(paths[0]), digests(paths[1])
        except ValueError as error:
            lines.append(f"FAIL {name}: not a readable GDS ({error})")
            failed = True
            continue
        if kept_a != kept_b:
            lines.append(f"FAIL {name}: {kept_a[:16]} and {kept_b[:16]} differ")
            failed = True
        elif raw_a == raw_b:
            lines.append(f"same {name}: {raw_a}")
        else:
            lines.append(f"same {name} without write times: {kept_a} (as written {raw_a[:16]} and {raw_b[:16]})")
    lines.append("BUILDS DIFFER" if failed else "BUILDS EQUAL")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
