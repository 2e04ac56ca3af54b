#!/bin/sh
# usage: tools/eco_equivalence.sh GOLDEN.v CANDIDATE.v WORK_DIR
# Proves an ECO netlist equal to the netlist that it started from, register by register.
# eqcheck refuses paths through links and inputs in its working folder, so the job runs in
# the real work folder with copies of both netlists in in/.
set -e
golden=$1
candidate=$2
work=$3
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
lib_args=""
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    lib_args="$lib_args --lib $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | head -1)"
  done
  lib_args="$lib_args --lib $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
for macro in fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeram_256x64; do
  lib_args="$lib_args --lib $lib_dir/$macro.lib"
done
cd "$work"
eqcheck in/golden.v in/candidate.v --top nitre_ldpc $lib_args --paired \
  --clock dec_clk --clock fab_clk --threads "${FLOW_THREADS:-4}" --wall "${EQUIV_BUDGET:-900}" \
  --report report.json --log eqcheck.log
