# usage: FLOW_BUILD=... FLOW_SDC=constraints/func.sdc CHECK_CORNER=FF [CHECK_REPORT=FILE] PNR hold_error.tcl
# Hold slack of every endpoint on placement estimates against the extracted wires of the final
# database, at one corner, with the constraints that the flow repairs to (scan_en free).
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

estimate_parasitics -placement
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
set lines [list [format "hold error at %s, placement estimate less extraction, endpoints under 50 ps: %s; %d endpoints without an estimate" \
  $::env(CHECK_CORNER) [spread $errors] $missing]]
foreach class {"SRAM inputs" "scan inputs" "output ports" "other"} {
  if {[dict exists $by_class $class]} {
    lappend lines [format "  %-13s %s" $class [spread [dict get $by_class $class]]]
  }
}
puts [join $lines \n]
if {[info exists ::env(CHECK_REPORT)]} {
  set handle [open $::env(CHECK_REPORT) w]
  puts $handle [join $lines \n]
  close $handle
}
