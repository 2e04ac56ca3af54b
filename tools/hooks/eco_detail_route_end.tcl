# ECO route: mend the router's markers, and where the stage asks for it repair limits and
# timing once more on wires extracted with the updated kit's rules
proc eco_close_route {} {
  set left [finish_route]
  for {set round 1} {$left > 0 && $round <= 2} {incr round} {
    puts "finish_route: $left markers left, routing again"
    detailed_route -or_seed $round -droute_end_iter $::detail_route_end -verbose 1
    set left [finish_route]
  }
  puts "finish_route: $left markers left"
}
eco_close_route

if {[info exists ::eco_routed_repair] && $::eco_routed_repair} {
  repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -extract_args [list -ext_model_file $::kit_dir/rcx_patterns.rules] \
    -repair_args $::eco_setup_options -hold_args $::eco_hold_options \
    -design_args [list -slew_margin $::eco_limit_margin -cap_margin $::eco_limit_margin]
  eco_close_route
}
