"""Compare the figures and check items of two sign-off reports.

usage: python3 scripts/compare_reports.py REFERENCE/report.json NEW/report.json [--checks a,b,...]

For each check named (default: every check run in both), the status and the text of every item
must be the same (the run's own folder in a path aside), and so must every figure that both
reports give, run times aside (figures ending in _s). Items of the lock check that count the locked files may differ when the lock
gained a file. Prints each difference and exits 1 on any, or when a check is missing from
either report.
"""
import argparse
import json
import sys
from pathlib import Path

IGNORED_ITEMS = {("lock", "files")}


def items(check, folder):
    """Each item's status and text, with the run's own folder in paths written as RUN."""
    return {item["name"]: (item["status"], (item.get("text") or "").replace(folder, "RUN"))
            for item in check.get("items", [])}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("--checks")
    args = parser.parse_args()
    reference, new = (json.load(open(path)) for path in (args.reference, args.new))
    folders = [str(Path(path).resolve().parent) for path in (args.reference, args.new)]
    names = args.checks.split(",") if args.checks else sorted(set(reference["checks"]) & set(new["checks"]))
    differences = []
    for name in names:
        if name not in reference["checks"] or name not in new["checks"]:
            differences.append(f"check {name} is missing from {'the reference' if name not in reference['checks'] else 'the new report'}")
            continue
        old_check, new_check = reference["checks"][name], new["checks"][name]
        if old_check.get("status") != new_check.get("status"):
            differences.append(f"{name}: status {old_check.get('status')} became {new_check.get('status')}")
        old_items, new_items = items(old_check, folders[0]), items(new_check, folders[1])
        for item in sorted(set(old_items) | set(new_items)):
            if (name, item) in IGNORED_ITEMS:
                continue
            if old_items.get(item) != new_items.get(item):
                differences.append(f"{name}:{item}: {old_items.get(item)} became {new_items.get(item)}")
        print(f"{name}: {new_check.get('status')}, {len(new_items)} items")
    shared = sorted(set(reference["figures"]) & set(new["figures"]))
    compared = 0
    for figure in shared:
        if figure.endswith("_s"):
            continue
        compared += 1
        if reference["figures"][figure] != new["figures"][figure]:
            differences.append(f"figure {figure}: {reference['figures'][figure]} became {new['figures'][figure]}")
    print(f"{compared} figures given by both compared")
    for line in differences:
        print(f"FAIL {line}")
    print("REPORTS DIFFER" if differences else "REPORTS EQUAL")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
