#!/usr/bin/env bash
# usage: tests/check_descriptions_test.sh
# The grade's design description must pass scripts/check_descriptions.py against design.json, and
# copies of it with one RTL file fewer or another dec_clk port name must fail.
set -uo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d /tmp/nitre-descriptions.XXXXXX)
trap 'rm -rf "$work"' EXIT
status=0
if python3 scripts/check_descriptions.py design.json designs/nitre_ldpc_1200.json > "$work/good.log"; then
  echo "pass  $(tail -1 "$work/good.log")"
else
  echo "FAIL  the grade's description:"; cat "$work/good.log"; status=1
fi
python3 - "$work" <<'PY'
import json, sys
work = sys.argv[1]
grade = json.load(open("designs/nitre_ldpc_1200.json"))
fewer = json.loads(json.dumps(grade)); fewer["files"] = fewer["files"][:-1]
json.dump(fewer, open(f"{work}/fewer.json", "w"))
renamed = json.loads(json.dumps(grade))
for clock in renamed["clocks"]:
    if clock["port"] == "dec_clk":
        clock["port"] = "dec_clock"
json.dump(renamed, open(f"{work}/renamed.json", "w"))
PY
for case in fewer:"FAIL files" renamed:"FAIL .*no single dec_clk"; do
  name=${case%%:*}
  pattern=${case#*:}
  python3 scripts/check_descriptions.py design.json "$work/$name.json" > "$work/$name.log" 2>&1
  code=$?
  if [ $code -eq 1 ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "pass  $name: $(grep -m 1 -- "${pattern%% *}" "$work/$name.log" | cut -c1-80)"
  else
    echo "FAIL  $name (exit $code):"; cat "$work/$name.log"; status=1
  fi
done
exit $status
