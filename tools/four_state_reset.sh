#!/usr/bin/env bash
# RTL_DIR runs the check on another copy of the RTL
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${RTL_DIR:-rtl}
build=build/tb/four_state
# DESIGN_JSON runs the check at that level's periods: its first clock's and its bench's fabric period
plusargs=()
if [ -n "${DESIGN_JSON:-}" ]; then
  build=build/tb/four_state_$(basename "$DESIGN_JSON" .json)
  if ! periods=$(python3 - "$DESIGN_JSON" <<'PY'
import json, sys
description = json.load(open(sys.argv[1]))
print("+period_ns=%s" % description["clocks"][0]["period_ns"])
print("+fab_period_ns=%s" % description["bench"]["defines"]["FAB_PERIOD_NS"])
PY
  ); then
    echo "FOUR-STATE FAIL: no periods in $DESIGN_JSON"
    exit 1
  fi
  mapfile -t plusargs <<< "$periods"
fi
mkdir -p "$build"

{
  echo "$rtl/nitre_code_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/nitre_code_pkg\.sv$'
  echo sim/nitre_sram_model.sv
  echo sim/fakeram7_256x256.sv
  echo sim/fakeram7_64x256.sv
  echo sim/fakeram_256x128.sv
  echo sim/fakeram_256x64.sv
  echo sim/ICGx1_ASAP7_75t_R.sv
  echo tb/nitre_ldpc_xcheck_tb.sv
} > "$build/files.f"

status=0
"${SIM_TOOL:-poppy}" sim -f "$build/files.f" --top nitre_ldpc_xcheck_tb --seed 1 --threads 2 "${plusargs[@]}" > "$build/poppy.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || ! grep -q "no control output unknown after reset" "$build/poppy.log"; then
  grep -i -m 20 "error" "$build/poppy.log" || tail -n 20 "$build/poppy.log"
  echo "FOUR-STATE FAIL (exit $status, log $build/poppy.log)"
  exit 1
fi
echo "FOUR-STATE PASS"
