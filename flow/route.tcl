set timing_corners [list SS FF]
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/sram_clock.tcl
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

  # The SRAM clock buffers are sized again on the global route, whose estimate at the SRAM clock
  # pins comes closer to extraction than the placement estimate of the clock tree step (which
  # put one SRAM 7 ps later than the routed clock pin). Feeds stay as the tree step left them.
  if {$sram_clock_sizing} {
    measure_register_means
    foreach copy [[ord::get_db_block] getInsts] {
      if {![string match sram_clkbuf_* [$copy getName]]} continue
      foreach iterm [[[$copy findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          size_sram_clock_buffer $copy [$iterm getInst] [list [[$copy findITerm A] getNet]] global_routing
        }
      }
    }
  }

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

  # The estimates before routing missed the SRAM clock pins by up to 10 ps, against a register
  # range of about 21 ps, so an SRAM outside it is sized again on extraction before the routed
  # repair, which then repairs hold into the SRAMs on the new clock.
  if {$sram_clock_within_skew} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/reports/sram_clock.spef
    read_spef $build_dir/reports/sram_clock.spef
    if {[resize_outlying_sram_clock_buffers]} {
      detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $detail_route_end -verbose 1
    }
  }
  run_hook detail_route_end
  save_stage route
}
