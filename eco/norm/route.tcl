# Route of the patched database (see norm_route_all), then setup, hold and limits
# repaired on extracted parasitics at SS and FF where they fail. SLVT is open to these repairs,
# which act on failing paths alone.
set timing_corners [list SS FF]
source [file dirname [info script]]/../setup.tcl
source [file dirname [info script]]/settings.tcl
file mkdir $eco_dir/reports
set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells *_ASAP7_75t_SL]
eco_load repair
eco_timing_setup
set eco_setup_options {}
set eco_hold_options {}
run_hook eco_repair_options
set eco_hold_margin $norm_hold_margin

if {$norm_route_all} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: every signal net is routed anew"
}
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $eco_dir/reports/route_congestion.rpt -verbose
detailed_route -output_drc $eco_dir/reports/route_drc.rpt -droute_end_iter $detail_route_end -verbose 1
# Setup on extracted wires, with the full set of moves on the new cells and the grade's cells
# held: the placement estimate had put the copied code-table cones about 300 ps too early. Each
# round routes the changed nets again, until setup is met on the new wires; the routed repair
# then mends hold and what is left.
set grade_cells [norm_grade_cells]
norm_hold_grade $grade_cells 1
norm_extract
for {set round 1} {$round <= $norm_setup_rounds && [worst_slack -max] < 0} {incr round} {
  puts "setup round $round: setup worst [format %.1f [worst_slack -max]], tns [format %.1f [total_negative_slack -max]]"
  global_route -start_incremental
  repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
  repair_timing -setup -setup_margin $norm_setup_margin -skip_cell_moves -skip_placing_again
  norm_hold_grade $grade_cells 0
  norm_place_new $grade_cells
  norm_hold_grade $grade_cells 1
  global_route -end_incremental
  detailed_route -output_drc $eco_dir/reports/route_drc.rpt -droute_end_iter $detail_route_end -verbose 1
  norm_extract
}
puts "after setup rounds: setup worst [format %.1f [worst_slack -max]], tns [format %.1f [total_negative_slack -max]]"
set eco_setup_options {-skip_cell_moves -skip_placing_again}
set eco_routed_repair 1
run_hook eco_detail_route_end
norm_hold_grade $grade_cells 0
report_utilization
eco_save route
