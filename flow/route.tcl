set timing_corners [list SS FF]
source [file dirname [info script]]/setup.tcl
set step $::env(FLOW_STEP)
file mkdir $build_dir/reports

proc report_timing_summary {} {
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

if {$step eq "global"} {
  load_stage cts
  set ::clock_tree_built 1
  read_constraints 1
  set_propagated_clock [all_clocks]
  set_wire_values
  set_cell_limits
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # The router's knots sit at the crowded SRAM pins while the die as a whole is lightly used, so a
  # quarter of every layer is held back from the global routes, as the kit's own flow does.
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_timing_summary

  # Routed wires load the nets more than their global routes, so the limits keep a margin.
  global_route -start_incremental
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin [expr {$route_hold_margin eq "" ? $hold_margin : $route_hold_margin}]
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
  check_placement

  estimate_parasitics -global_routing
  report_timing_summary
  save_stage grt
}

if {$step eq "detail"} {
  load_stage grt
  set ::clock_tree_built 1
  read_constraints 1
  set_propagated_clock [all_clocks]
  set_wire_values
  set_cell_limits
  set_routing_layers -signal $signal_layers -clock $clock_layers

  detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $detail_route_end -verbose 1
  run_hook detail_route_end
  save_stage route
}
