set eco_corner $::env(ECO_CORNER)
set timing_corners [list $eco_corner]
source [file dirname [info script]]/setup.tcl
set final_dir $::env(ECO_FINAL)
set mode $::env(FLOW_MODE)
read_db $final_dir/$design.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
read_spef $final_dir/$design.spef
file mkdir $final_dir/reports
set prefix $final_dir/reports/${mode}_$eco_corner

proc path_class {text} {
  foreach {class patterns} $::path_classes {
    foreach pattern $patterns {
      if {[string match $pattern $text]} {
        return $class
      }
    }
  }
}

set handle [open $prefix.summary w]
foreach {kind delay} {setup max hold min} {
  foreach clock {dec_clk fab_clk} {
    set total 0.0
    set classes [dict create]
    set paths [find_timing_paths -path_delay $delay -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    foreach path $paths {
      set slack [get_property $path slack]
      set total [expr {$total + $slack}]
      set text "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
      set class [path_class $text]
      if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack $text]
      }
      lassign [dict get $classes $class] count worst example
      dict set classes $class [list [incr count] [expr {min($worst, $slack)}] $example]
    }
    set worst [find_timing_paths -path_delay $delay -path_group $clock -sort_by_slack -group_path_count 1]
    set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    puts $handle [format "%s %s %s wns %s tns %.1f failing %d" $kind $clock $mode $wns $total [llength $paths]]
    dict for {class values} $classes {
      lassign $values count worst example
      puts $handle [format "  class %-13s %6d endpoints, worst %7.1f, e.g. %s" $class $count $worst $example]
    }
  }
}
puts $handle [format "setup worst over all groups %.1f, hold worst %.1f" [worst_slack -max] [worst_slack -min]]
close $handle
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $prefix.setup_paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $prefix.hold_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical
puts [read [open $prefix.summary]]
