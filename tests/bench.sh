#!/usr/bin/env bash
# usage: tests/bench.sh NAME [RUN...]
# Builds the testbench in Verilator as the sign-off bench does and runs each RUN (a string of
# plusargs, default the runs of the design description) with +period_ns of its first clock.
# DESIGN_JSON names the level's design description (default design.json), whose bench defines
# (the fabric period) are passed too. RTL_DIR takes the RTL from another folder, PROBES=1
# adds the probe checks of tb/nitre_ldpc_probes.sv, DEFINES adds +define+ options.
# Exits 1 when a run does not end in BENCH PASS or prints an error.
set -uo pipefail
cd "$(dirname "$0")/.."

name=$1
shift
design=${DESIGN_JSON:-design.json}
rtl=${RTL_DIR:-rtl}
build=build/verif/$name
mkdir -p "$build"

mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["files"]))')
files=()
for file in "${design_files[@]}"; do
  files+=("$rtl/${file#rtl/}")
done
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["bench"]["files"]))')
files+=("${bench_files[@]}")
if [ "${PROBES:-0}" = 1 ]; then
  files+=(tb/nitre_ldpc_probes.sv)
fi
# the description's bench defines, as a table or a list of NAME=VALUE
mapfile -t design_defines < <(python3 -c 'import json; d = json.load(open("'"$design"'"))["bench"].get("defines") or []
print("\n".join(f"{k}={v}" for k, v in d.items()) if isinstance(d, dict) else "\n".join(d))')
period=$(python3 -c 'import json; print(json.load(open("'"$design"'"))["clocks"][0]["period_ns"])')
defines=()
for define in "${design_defines[@]}" ${DEFINES:-}; do
  [ -n "$define" ] || continue
  defines+=("+define+$define")
done

if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --top-module nitre_ldpc_tb -o bench \
    --x-initial unique --x-assign unique --Mdir "$build/obj" -j 4 --build "${defines[@]}" "${files[@]}" \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "BUILD FAIL $build/build.log"
  exit 1
fi

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["bench"]["plusargs"]))')
fi

status=0
for run in "${runs[@]}"; do
  log="$build/$(echo "$run" | tr -d '+' | tr ' ' ',').log"
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/bench" +verilator+seed+1 $run +period_ns=$period > "$log" 2>&1
  code=$?
  last=$(grep -v '^- \|^$' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '%Error\|Assertion failed\|BENCH FAIL' "$log"; then
    echo "pass  $run"
  else
    echo "FAIL  $run ($log)"
    grep -m 5 'ERROR\|%Error\|Assertion\|BENCH FAIL' "$log"
    status=1
  fi
done
exit $status
