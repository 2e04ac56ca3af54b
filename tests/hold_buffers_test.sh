#!/usr/bin/env bash
# usage: tests/hold_buffers_test.sh
set -uo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d /tmp/nitre-hold-buffers.XXXXXX)
trap 'rm -rf "$work"' EXIT
cases=tests/cases/hold_buffers
status=0

# the small netlist against its report
if python3 scripts/hold_buffers.py $cases/nitre_ldpc.v --out "$work/out.rpt" > "$work/small.log" 2>&1 \
  && diff $cases/expected.rpt "$work/small.log" > "$work/small.diff" \
  && cmp -s $cases/expected.rpt "$work/out.rpt"; then
  echo "pass  small netlist: $(grep -m 1 '^total' "$work/small.log" | tr -s ' ')"
else
  echo "FAIL  small netlist differs from $cases/expected.rpt:"
  cat "$work/small.diff" "$work/small.log"
  status=1
fi

# without hold buffers the report must still pass, with a total of zero
sed 's/ hold\([0-9]\)/ delay\1/' $cases/nitre_ldpc.v > "$work/no_hold.v"
if python3 scripts/hold_buffers.py "$work/no_hold.v" > "$work/no_hold.log" 2>&1 \
  && grep -q '^total  *0$' "$work/no_hold.log"; then
  echo "pass  no_hold: $(grep -m 1 '^total' "$work/no_hold.log" | tr -s ' ')"
else
  echo "FAIL  no_hold:"; cat "$work/no_hold.log"; status=1
fi

# inputs the report must refuse
printf 'VERSION 5.8 ;\nDESIGN nitre_ldpc ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n' > "$work/def.v"
sed 's/^module nitre_ldpc /module nitre_top /' $cases/nitre_ldpc.v > "$work/other_top.v"
printf 'module nitre_ldpc ();\nendmodule\n' > "$work/empty.v"
for case in def:"FAIL .* is no structural netlist" other_top:"FAIL .* has no module nitre_ldpc" \
    empty:"FAIL .* holds no standard cells"; do
  name=${case%%:*}
  pattern=${case#*:}
  python3 scripts/hold_buffers.py "$work/$name.v" > "$work/$name.log" 2>&1
  code=$?
  if [ $code -eq 1 ] && grep -q "^$pattern" "$work/$name.log"; then
    echo "pass  $name: $(head -1 "$work/$name.log" | sed "s|$work/||" | cut -c1-100)"
  else
    echo "FAIL  $name (exit $code):"; cat "$work/$name.log"; status=1
  fi
done
exit $status
