#!/usr/bin/env bash
# usage: tests/compare_builds_test.sh
# scripts/compare_builds.py on two small build folders: equal files and GDS files that differ only
# in their write times must pass; a changed DEF, a changed GDS shape and a cut-off GDS must fail.
set -uo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d /tmp/nitre-compare-builds.XXXXXX)
trap 'rm -rf "$work"' EXIT

# GDS written with times, one second apart, and one with a shape moved
"${PYTHON_EXE:-python3}" - "$work" <<'PY' || { echo "FAIL the test GDS could not be written"; exit 1; }
import sys, time
import klayout.db as db
work = sys.argv[1]
def write(path, x):
    layout = db.Layout()
    cell = layout.create_cell("nitre_ldpc")
    cell.shapes(layout.layer(1, 0)).insert(db.Box(x, 0, x + 100, 100))
    layout.write(path)
write(f"{work}/a.gds", 0)
time.sleep(1.1)
write(f"{work}/b.gds", 0)
write(f"{work}/moved.gds", 5)
PY
cmp -s "$work/a.gds" "$work/b.gds" && { echo "FAIL the two test GDS files carry no write times"; exit 1; }

for build in ref good; do
  for db in flow eco grade/flow; do
    mkdir -p "$work/$build/$db/final"
    printf 'DESIGN nitre_ldpc ;\nEND DESIGN\n' > "$work/$build/$db/final/nitre_ldpc.def"
    printf 'module nitre_ldpc ();\nendmodule\n' > "$work/$build/$db/final/nitre_ldpc.v"
  done
  for db in flow grade/flow; do
    mkdir -p "$work/$build/$db/synth"
    printf 'module nitre_ldpc ();\nendmodule\n' > "$work/$build/$db/synth/nitre_ldpc.v"
  done
done
for db in flow eco grade/flow; do
  cp "$work/a.gds" "$work/ref/$db/final/nitre_ldpc.gds"
  cp "$work/b.gds" "$work/good/$db/final/nitre_ldpc.gds"
done

status=0
expect() {  # expect PASS|FAIL NAME PATTERN
  local want=$1 name=$2 pattern=$3 code
  python3 scripts/compare_builds.py "$work/ref" "$work/$name" > "$work/$name.log" 2>&1
  code=$?
  if { [ "$want" = PASS ] && [ $code -eq 0 ]; } || { [ "$want" = FAIL ] && [ $code -eq 1 ]; }; then
    if grep -q -- "$pattern" "$work/$name.log"; then
      echo "pass  $name: $(grep -m 1 -- "$pattern" "$work/$name.log" | cut -c1-100)"
      return
    fi
  fi
  echo "FAIL  $name (exit $code):"
  cat "$work/$name.log"
  status=1
}

expect PASS good "same flow/final/nitre_ldpc.gds without write times"

cp -r "$work/good" "$work/def_changed"
sed -i 's/END DESIGN/END DESIGN /' "$work/def_changed/eco/final/nitre_ldpc.def"
expect FAIL def_changed "FAIL eco/final/nitre_ldpc.def"

cp -r "$work/good" "$work/gds_changed"
cp "$work/moved.gds" "$work/gds_changed/flow/final/nitre_ldpc.gds"
expect FAIL gds_changed "FAIL flow/final/nitre_ldpc.gds"

cp -r "$work/good" "$work/gds_cut"
head -c 60 "$work/b.gds" > "$work/gds_cut/eco/final/nitre_ldpc.gds"
expect FAIL gds_cut "FAIL eco/final/nitre_ldpc.gds: not a readable GDS"

cp -r "$work/good" "$work/missing"
rm "$work/missing/flow/synth/nitre_ldpc.v"
expect FAIL missing "FAIL flow/synth/nitre_ldpc.v: missing"

cp -r "$work/good" "$work/grade_changed"
sed -i 's/END DESIGN/END DESIGN /' "$work/grade_changed/grade/flow/final/nitre_ldpc.def"
expect FAIL grade_changed "FAIL grade/flow/final/nitre_ldpc.def"

cp -r "$work/good" "$work/grade_missing"
rm "$work/grade_missing/grade/flow/synth/nitre_ldpc.v"
expect FAIL grade_missing "FAIL grade/flow/synth/nitre_ldpc.v: missing"
exit $status
