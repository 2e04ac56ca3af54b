# Fill, the final database and netlist, and extraction with the updated kit's rules
set timing_corners [list SS]
source [file dirname [info script]]/../setup.tcl
source [file dirname [info script]]/settings.tcl
set final_dir $::env(ECO_FINAL)
eco_load route
eco_timing_setup

set antenna_violations [check_antennas]
if {$antenna_violations} {
  error "finish: $antenna_violations antenna violations"
}

filler_placement $fill_masters
global_connect
check_placement

file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [list $tap_master {*}$fill_masters] $final_dir/$design.v

file delete $final_dir/$design.spef
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef

report_banned
report_utilization
