#!/bin/sh
# usage: tools/equivalence.sh NETLIST STAGES_DIR WORK_DIR RTL_FILES...
# eqcheck refuses paths through links and inputs in its working folder, so the job runs in
# the real work folder with its inputs in in/.
set -e
netlist=$1
stages=$2
work=$3
shift 3
root=$(pwd)
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | head -1)"
  done
  libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
for macro in fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeram_256x64; do
  libs="$libs $lib_dir/$macro.lib"
done
lib_args=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)

# The reference leaves out the scan outputs, which the RTL ties low. Its findings hold reads past
# the end of a vector, which the RTL leaves unknown, so the job takes them as free.
(cd "$root" && gatesyn ref --top nitre_ldpc $lib_args --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@")

# the same port goes from a copy of the netlist, where it became a wire
sed -e 's/^\( *\)output \[8:0\] scan_out;/\1wire [8:0] scan_out;/' \
    -e '/^module nitre_ldpc/,/);/{/^ *scan_out,$/d;s/, *scan_out);/);/}' "$root/$netlist" > "$work/in/net.v"
grep -q 'wire \[8:0\] scan_out;' "$work/in/net.v"
cp -r "$root/$stages" "$work/in/stages"

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'nitre_ldpc'
verilog_design2_top: 'nitre_ldpc'
liberty_files: [$lib_list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['dec_clk', 'fab_clk']
constants: {scan_en: 0}
reset: {fab_rst_n: 0, dec_rst_n: 0}
reset_cycles: 4
control_rule: off
hints: ['in/stages']
threads: ${FLOW_THREADS:-4}
budget_wall_s: ${EQUIV_BUDGET:-600}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml
