set timing_corners [list SS]
source [file dirname [info script]]/setup.tcl
set source_stage $::env(ECO_FROM)
set final_dir $::env(ECO_FINAL)
eco_load $source_stage
eco_timing_setup

filler_placement $fill_masters
global_connect
check_placement

file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [list $tap_master {*}$fill_masters] $final_dir/$design.v

# a route with opens or shorts gets no parasitics, as in the flow
file delete $final_dir/$design.spef
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef

report_banned
report_utilization
report_changes
