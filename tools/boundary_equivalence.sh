#!/bin/sh
# usage: tools/boundary_equivalence.sh WORK_DIR
# Proves the outputs of WORK_DIR/in/golden.v and in/candidate.v (top module boundary, logic
# only) equal with eqcheck; the report goes to WORK_DIR/report.json and the exit code is
# eqcheck's (0 equal, 1 a difference, else no answer).
set -e
work=$(realpath "$1")
lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
lib_args=""
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    lib_args="$lib_args --lib $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | head -1)"
  done
done
cd "$work"
exec eqcheck in/golden.v in/candidate.v --top boundary $lib_args --report report.json --log eqcheck.log \
  --threads "${FLOW_THREADS:-4}" --wall "${EQUIV_BUDGET:-900}"
