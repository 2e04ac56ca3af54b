#!/usr/bin/env bash
# usage: tools/scan_shift.sh NETLIST CHAINS WORK_DIR
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=$1
chains=$2
work=$3
mkdir -p "$work/cells"
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell

# The kit models exist for RVT only, so the LVT and SLVT names are made from them. Each file
# repeats the primitives after their first use, so they go once into a file of their own that
# comes first. Flop outputs get 10 ps, because the clock tree's buffers have no delay here and a
# flop could otherwise take its neighbour's new value.
strip_primitives='/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}'
for file in "$cell_dir"/asap7sc7p5t_*_RVT_TT_*.v; do
  for vt in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' "$file" |
      awk "$strip_primitives" > "$work/cells/$(basename "$file" .v)_$vt.v"
  done
done
{
  echo '`timescale 1ns/10ps'
  cat "$cell_dir"/asap7sc7p5t_*_RVT_TT_*.v |
    awk '/^primitive/ {keep = 1; if ($2 in seen) keep = 0; seen[$2] = 1} keep {print} /^endprimitive/ {keep = 0}'
} > "$work/primitives.v"

{
  echo "$work/primitives.v"
  ls "$work"/cells/*.v
  echo sim/nitre_sram_model.sv
  echo sim/fakeram7_256x256.sv
  echo sim/fakeram7_64x256.sv
  echo sim/fakeram_256x128.sv
  echo sim/fakeram_256x64.sv
  echo "$netlist"
  echo scripts/scan_shift_tb.sv
} > "$work/files.f"

lags=$(python3 scripts/scan_lags.py "$chains" "$netlist")
status=0
"${SIM_TOOL:-poppy}" sim -f "$work/files.f" --top scan_shift_tb -nospecify --seed 1 --threads "${SIM_THREADS:-2}" $lags > "$work/poppy.log" 2>&1 || status=$?
grep "^chain\|^FAIL" "$work/poppy.log" || true
if [ "$status" -ne 0 ] || ! grep -q "scan shift: all 9 chains shift" "$work/poppy.log"; then
  grep -i -m 20 "error" "$work/poppy.log" || tail -n 20 "$work/poppy.log"
  echo "SCAN SHIFT FAIL (exit $status, log $work/poppy.log)"
  exit 1
fi
echo "SCAN SHIFT PASS"
