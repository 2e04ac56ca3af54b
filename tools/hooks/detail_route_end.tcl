# laypnr mends the markers that detailed_route leaves, and a further route call goes on from the
# wires at hand where some remain
set left [finish_route]
for {set round 1} {$left > 0 && $round <= 2} {incr round} {
  puts "finish_route: $left markers left, routing again"
  detailed_route -or_seed $round -droute_end_iter $::detail_route_end -verbose 1
  set left [finish_route]
}
puts "finish_route: $left markers left"
