# laypnr mends the markers that detailed_route leaves, and a further route call goes on from the
# wires at hand where some remain
proc close_route {} {
  set left [finish_route]
  for {set round 1} {$left > 0 && $round <= 2} {incr round} {
    puts "finish_route: $left markers left, routing again"
    detailed_route -or_seed $round -droute_end_iter $::detail_route_end -verbose 1
    set left [finish_route]
  }
  puts "finish_route: $left markers left"
}
close_route

# Weak repair buffers broke the slew limit on routed wires, so limits and timing are repaired
# once more on extracted parasitics. Hold keeps a smaller margin here, because the extraction
# reads hold within a few ps of sign-off.
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::routed_hold_margin \
  -extract_args [list -ext_model_file $::rcx_rules] \
  -design_args [list -slew_margin $::limit_margin -cap_margin $::limit_margin]
close_route
