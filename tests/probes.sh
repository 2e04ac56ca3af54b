#!/usr/bin/env bash
# usage: tests/probes.sh
# Runs every bench run of design.json with the checks of tb/nitre_ldpc_probes.sv, which must pass,
# and then each fault of those checks on a short run, which must fail with the check's own message.
set -uo pipefail
cd "$(dirname "$0")/.."

status=0
PROBES=1 tests/bench.sh probes || status=1

build=build/verif/probes
period=$(python3 -c 'import json; print(json.load(open("'"${DESIGN_JSON:-design.json}"'"))["clocks"][0]["period_ns"])')
for fault in read_index write_index read_column write_column write_position commit_column syndrome_column \
    idle_enable; do
  log=$build/fault_$fault.log
  timeout 300 "$build/obj/bench" +verilator+seed+1 +test=workload +probe_fault=$fault +period_ns=$period > "$log" 2>&1
  if grep -q 'BENCH PASS' "$log" || ! grep -q '%Error.*\(bounds\|memory\): ' "$log"; then
    echo "FAIL  fault $fault was not seen ($log)"
    status=1
  else
    echo "pass  fault $fault: $(grep -m 1 -o '\(bounds\|memory\): [^:]*$' "$log")"
  fi
done
exit $status
