#!/usr/bin/env bash
# usage: tests/compare_reports_test.sh
# scripts/compare_reports.py on two small reports: equal ones (run times aside) pass; a changed
# figure, a changed item text and a missing check each fail.
set -uo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d /tmp/nitre-compare-reports.XXXXXX)
trap 'rm -rf "$work"' EXIT
python3 - "$work" <<'PY'
import copy, json, sys
work = sys.argv[1]
ref = {"figures": {"bench_hard2_cycles": 2101.0, "rtl_simulation_s": 9.0},
       "checks": {"bench": {"status": "pass", "items": [{"name": "runs", "status": "pass", "text": "9 of 9"}]},
                  "sdc": {"status": "pass", "items": [{"name": "read/func", "status": "pass", "text": "holds"}]}}}
cases = {"ref": ref}
good = copy.deepcopy(ref); good["figures"]["rtl_simulation_s"] = 8.0; cases["good"] = good
figure = copy.deepcopy(ref); figure["figures"]["bench_hard2_cycles"] = 2102.0; cases["figure"] = figure
text = copy.deepcopy(ref); text["checks"]["sdc"]["items"][0]["text"] = "holds at 2"; cases["text"] = text
missing = copy.deepcopy(ref); del missing["checks"]["sdc"]; cases["missing"] = missing
for name, report in cases.items():
    json.dump(report, open(f"{work}/{name}.json", "w"))
PY
status=0
expect() {  # expect EXIT NAME PATTERN
  python3 scripts/compare_reports.py "$work/ref.json" "$work/$2.json" --checks bench,sdc > "$work/$2.log" 2>&1
  code=$?
  if [ $code -eq "$1" ] && grep -q -- "$3" "$work/$2.log"; then
    echo "pass  $2: $(grep -m 1 -- "$3" "$work/$2.log")"
  else
    echo "FAIL  $2 (exit $code):"; cat "$work/$2.log"; status=1
  fi
}
expect 0 good "REPORTS EQUAL"
expect 1 figure "FAIL figure bench_hard2_cycles: 2101.0 became 2102.0"
expect 1 text "FAIL sdc:read/func"
expect 1 missing "FAIL check sdc is missing from the new report"
exit $status
