set timing_corners [list SS FF]
source [file dirname [info script]]/setup.tcl
load_stage route
set ::clock_tree_built 1
read_constraints 1
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# The kit has no antenna rules and no diode, so a violation here means a broken LEF.
set antenna_violations [check_antennas]
if {$antenna_violations} {
  error "finish: $antenna_violations antenna violations"
}

filler_placement $fill_masters
global_connect
check_placement

set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/nitre_ldpc.odb
write_def $final_dir/nitre_ldpc.def
write_verilog -remove_cells [list $tap_master {*}$fill_masters] $final_dir/nitre_ldpc.v

# A route with opens or shorts gets no parasitics, and the outputs above stay for sign-off to judge.
file delete $final_dir/nitre_ldpc.spef
if {[catch {extract_parasitics -ext_model_file $rcx_rules} message]} {
  puts "finish: no parasitics, $message"
  exit
}
write_spef $final_dir/nitre_ldpc.spef
read_spef $final_dir/nitre_ldpc.spef
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
