source [file dirname [info script]]/setup.tcl
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
set report_dir $build_dir/reports
file mkdir $report_dir
set prefix $report_dir/${stage}_$mode[expr {$kit_dir ne "" ? "_kit" : ""}]

load_stage $stage
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set handle [open $prefix.summary w]
foreach clock {dec_clk fab_clk} {
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  set worst [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  puts $handle [format "setup %s wns %s tns %.1f failing %d" $clock $wns $total $failing]
  foreach path $worst {
    puts $handle [format "  path %8.1f %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts $handle [format "setup worst over all groups, crossings and resets included, %.1f" [worst_slack -max]]
puts $handle [format "hold worst %.1f" [worst_slack -min]]

# worst setup slack by unit of the endpoint, three levels deep
set units [dict create]
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 300] {
  set name [get_full_name [get_property $path endpoint]]
  set parts [split $name .]
  set unit [expr {[llength $parts] > 1 ? [join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .] : "ports"}]
  set slack [get_property $path slack]
  if {![dict exists $units $unit] || $slack < [dict get $units $unit]} {
    dict set units $unit $slack
  }
}
foreach {unit slack} [lsort -stride 2 -index 1 -real [dict get $units]] {
  puts $handle [format "  unit %8.1f %s" $slack $unit]
}

# worst setup slack by path class (timing_classes), with the count of failing endpoints
set class_worst [dict create]
set class_failing [dict create]
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 1000] {
  set text "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  foreach {class patterns} $timing_classes {
    if {[llength [lmap pattern $patterns { expr {[string match $pattern $text] ? 1 : [continue]} }]]} break
  }
  set slack [get_property $path slack]
  if {![dict exists $class_worst $class]} {
    dict set class_worst $class [list $slack $text]
    dict set class_failing $class 0
  }
  if {$slack < 0} { dict incr class_failing $class }
}
foreach {class patterns} $timing_classes {
  if {[dict exists $class_worst $class]} {
    lassign [dict get $class_worst $class] slack text
    puts $handle [format "  class %-13s %8.1f failing %d  %s" $class $slack [dict get $class_failing $class] $text]
  } else {
    puts $handle [format "  class %-13s     no path" $class]
  }
}

# cells by kind and threshold
set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 buffers 0 taps 0 macros 0 SL 0 L 0 R 0 banned 0]
set banned {}
if {$kit_dir ne ""} {
  set file [open $kit_dir/dont_use.txt]
  set banned [read $file]
  close $file
}
set area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isSequential]} { dict incr counts flops }
  if {[regexp {^(BUF|HB|INV)} $name]} { dict incr counts buffers }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} { dict incr counts $vt }
  if {$name in $banned} { dict incr counts banned }
}
set cells [dict get $counts cells]
puts $handle [format "cells %d (flops %d, buffers and inverters %d), taps and endcaps %d, macros %d, cell area %.1f um2" \
  $cells [dict get $counts flops] [dict get $counts buffers] [dict get $counts taps] [dict get $counts macros] $area]
puts $handle [format "thresholds SLVT %.1f %%, LVT %.1f %%, RVT %.1f %%" \
  [expr {100.0 * [dict get $counts SL] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}]]
if {$kit_dir ne ""} {
  puts $handle "banned instances [dict get $counts banned]"
}
close $handle

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $prefix.paths
report_checks -path_delay max -group_path_count 50 -format end > $prefix.ends
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical
