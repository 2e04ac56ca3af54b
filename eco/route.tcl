set timing_corners [list SS FF]
source [file dirname [info script]]/setup.tcl
set source_stage $::env(ECO_FROM)
set target_stage $::env(ECO_TO)
file mkdir $eco_dir/reports
eco_load $source_stage
eco_timing_setup
set eco_setup_options {}
set eco_hold_options {}
run_hook eco_repair_options

# Every signal wire is routed anew from fresh guides: the flow routes the whole block in about a
# minute, well below the cost of an incremental route that keeps the old wires.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "route: wires of $destroyed nets removed"

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $eco_dir/reports/${target_stage}_congestion.rpt -verbose
detailed_route -output_drc $eco_dir/reports/${target_stage}_drc.rpt -droute_end_iter $detail_route_end -verbose 1
set eco_routed_repair [expr {[info exists ::env(ECO_ROUTED_REPAIR)] && $::env(ECO_ROUTED_REPAIR)}]
run_hook eco_detail_route_end
eco_save $target_stage
