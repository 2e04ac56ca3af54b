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
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts $handle "setup $clock wns $worst tns $total"
}
puts $handle "hold worst [sta::worst_slack_cmd min]"
close $handle

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $prefix.paths
report_checks -path_delay max -group_path_count 50 -format end > $prefix.ends
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical
