# usage: FLOW_BUILD=... FLOW_SDC=constraints/func.sdc CHECK_CORNER=SS CHECK_DB=ODB [CHECK_SPEF=SPEF]
#        CHECK_REPORT=FILE PNR message_slack.tcl
# (without CHECK_SPEF the wires are estimated from the placement)
# Setup and hold slack of the endpoints that the normalization ECO changes, at one corner: the
# old-message registers of the 32 lanes (u_lane.r_old), the new-message registers of the 64 rows
# (u_check_state.r_new) and the final check-node state that the min trackers load
# (u_check_state.g_final rows), each bit's worst path, with a summary by kind.
set timing_corners [list $::env(CHECK_CORNER)]
source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

set kinds {old *u_lanes.g_lane*u_lane.r_old* new *u_check_state.r_new* final-state *u_check_state.g_final*rows*}
set handle [open $::env(CHECK_REPORT) w]
puts $handle "# endpoints that the normalization ECO changes, at $::env(CHECK_CORNER): $::env(CHECK_DB)"
set status 0
foreach {kind pattern} $kinds {
  set pins [get_pins -hierarchical $pattern/D]
  if {[llength $pins] == 0} {
    puts "FAIL no $kind register endpoints ($pattern)"
    set status 1
    continue
  }
  foreach delay {max min} {
    set slacks {}
    foreach pin $pins {
      set paths [find_timing_paths -to $pin -path_delay $delay]
      if {[llength $paths] == 0} {
        puts "FAIL [get_full_name $pin]: no $delay path"
        set status 1
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      lappend slacks [list [get_full_name $pin] $slack]
      puts $handle [format "%s %s %s %.1f" $kind [expr {$delay eq "max" ? "setup" : "hold"}] [get_full_name $pin] $slack]
    }
    set sorted [lsort -real -index 1 $slacks]
    set count [llength $sorted]
    if {$count == 0} continue
    set worst [lindex $sorted 0]
    set median [lindex $sorted [expr {$count / 2}] 1]
    set line [format "%s %s at %s: %d endpoints, worst %.1f ps (%s), median %.1f ps" \
      $kind [expr {$delay eq "max" ? "setup" : "hold"}] $::env(CHECK_CORNER) $count [lindex $worst 1] [lindex $worst 0] $median]
    puts $line
    puts $handle "# $line"
  }
}
close $handle
exit $status
