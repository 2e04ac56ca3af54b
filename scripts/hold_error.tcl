# usage: FLOW_BUILD=... FLOW_SDC=constraints/func.sdc CHECK_CORNER=FF [CHECK_ESTIMATE=placement|global]
#        [CHECK_REPORT=FILE] PNR hold_error.tcl
# Hold slack of every endpoint on an estimate of the wires against the extracted wires of the final
# database, at one corner, with the constraints that the flow repairs to (scan_en free). The
# estimate is the placement one (the repairs after placement and after the clock tree work on it)
# or the global route's (the repair after global routing works on it): the final placement is
# routed globally again with the flow's own layer settings, as the global-route stage does.
set timing_corners [list $::env(CHECK_CORNER)]
source [file dirname [info script]]/../flow/setup.tcl
read_db $build_dir/final/nitre_ldpc.odb
set ::clock_tree_built 1
read_constraints 1
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

proc endpoint_slacks {} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1000] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

set estimate [expr {[info exists ::env(CHECK_ESTIMATE)] ? $::env(CHECK_ESTIMATE) : "placement"}]
if {$estimate eq "placement"} {
  estimate_parasitics -placement
} elseif {$estimate eq "global"} {
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route
  estimate_parasitics -global_routing
} else {
  puts "FAIL unknown estimate $estimate"
  exit 1
}
set estimated [endpoint_slacks]
read_spef $build_dir/final/nitre_ldpc.spef
set extracted [endpoint_slacks]

# errors on the endpoints that hold repair works on: extracted slack under 50 ps, in all and by
# the class of the endpoint
proc endpoint_class {endpoint} {
  if {[string match *u_ram/* $endpoint]} { return "SRAM inputs" }
  if {[string match */SI $endpoint]} { return "scan inputs" }
  if {[string first / $endpoint] < 0} { return "output ports" }
  return "other"
}
set errors {}
set by_class [dict create]
set missing 0
dict for {endpoint slack} $extracted {
  if {$slack >= 50} continue
  if {![dict exists $estimated $endpoint]} {
    incr missing
    continue
  }
  set error [expr {[dict get $estimated $endpoint] - $slack}]
  lappend errors $error
  dict lappend by_class [endpoint_class $endpoint] $error
}
if {![llength $errors]} {
  puts "FAIL no endpoint under 50 ps of hold slack to compare"
  exit 1
}

proc spread {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set share {}
  foreach fraction {0.5 0.9 0.99} {
    lappend share [lindex $values [expr {min($count - 1, int(ceil($fraction * $count)) - 1)}]]
  }
  format "%d endpoints, mean %+.1f ps, median %+.1f, 90%% %+.1f, 99%% %+.1f, largest %+.1f, smallest %+.1f" \
    $count $mean {*}$share [lindex $values end] [lindex $values 0]
}
set lines [list [format "hold error at %s, %s estimate less extraction, endpoints under 50 ps: %s; %d endpoints without an estimate" \
  $::env(CHECK_CORNER) $estimate [spread $errors] $missing]]
foreach class {"SRAM inputs" "scan inputs" "output ports" "other"} {
  if {[dict exists $by_class $class]} {
    lappend lines [format "  %-13s %s" $class [spread [dict get $by_class $class]]]
  }
}
# The global-route estimate is the last one that hold is repaired on before extraction, so at the
# fast corner, where hold binds, each class's 99th percentile must lie within the margin that the
# flow gives it there (route.tcl), which is one for all classes. At the slow corner the figures are printed and not judged: few
# endpoints lie under 50 ps there, and the repair on extracted wires takes their misses. A test
# sets the margin through CHECK_ROUTE_MARGIN.
set failed 0
if {$estimate eq "global" && $::env(CHECK_CORNER) ne $fast_corner} {
  lappend lines "not judged: the margins are held to the global-route estimate at $fast_corner only"
}
if {$estimate eq "global" && $::env(CHECK_CORNER) eq $fast_corner} {
  set margin [expr {$route_hold_margin eq "" ? $hold_margin : $route_hold_margin}]
  if {[info exists ::env(CHECK_ROUTE_MARGIN)]} { set margin $::env(CHECK_ROUTE_MARGIN) }
  dict for {class values} $by_class {
    set values [lsort -real $values]
    set high [lindex $values [expr {min([llength $values] - 1, int(ceil(0.99 * [llength $values])) - 1)}]]
    if {$high > $margin} {
      lappend lines [format "FAIL %s: 99%% of the global-route estimates lie up to %+.1f ps above extraction, over the %.1f ps margin of the repair" $class $high $margin]
      set failed 1
    } else {
      lappend lines [format "PASS %s: 99%% within %+.1f ps, inside the %.1f ps margin of the repair" $class $high $margin]
    }
  }
}
puts [join $lines \n]
if {[info exists ::env(CHECK_REPORT)]} {
  set handle [open $::env(CHECK_REPORT) w]
  puts $handle [join $lines \n]
  close $handle
}
exit $failed
