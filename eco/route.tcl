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

# Area recovery on the extracted route (see remove_spare_hold_buffers and remove_spare_setup_buffers), in rounds that each end
# with the touched nets routed again, and then the routed repair once more for what moved.
if {$eco_routed_repair} {
  for {set round 1} {$round <= $trim_rounds && [area_over_goal] > 0} {incr round} {
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    puts "trim round $round: hold worst [format %.1f [worst_slack -min]], setup worst [format %.1f [worst_slack -max]]"
    global_route -start_incremental
    remove_spare_hold_buffers [area_over_goal]
    if {[area_over_goal] > 0} {
      remove_spare_setup_buffers [area_over_goal]
    }
    global_route -end_incremental
    detailed_route -output_drc $eco_dir/reports/${target_stage}_drc.rpt -droute_end_iter $detail_route_end -verbose 1
    eco_close_route
  }
  set eco_hold_margin $eco_routed_hold_margin
  run_hook eco_detail_route_end
  report_utilization
}
eco_save $target_stage
