set timing_corners [list SS]
source [file dirname [info script]]/setup.tcl
set source_stage $::env(ECO_FROM)
set final_dir $::env(ECO_FINAL)
eco_load $source_stage
eco_timing_setup

# the kit has no antenna rules and no diode, so a violation here means a broken LEF
set antenna_violations [check_antennas]
if {$antenna_violations} {
  error "finish: $antenna_violations antenna violations"
}

filler_placement $fill_masters
global_connect
check_placement

file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [list $tap_master {*}$fill_masters] $final_dir/$design.v

# a route with opens or shorts gets no parasitics, as in the flow
file delete $final_dir/$design.spef
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef

report_banned
report_utilization
report_changes

# the replacement list with the masters that the repairs left
if {[info exists ::env(ECO_REPLACED)]} {
  set handle [open $eco_dir/replaced.txt]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set handle [open $::env(ECO_REPLACED) w]
  foreach line $lines {
    set words [lrange $line 0 1]
    foreach {name master} [lrange $line 2 end] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "finish: replacement cell $name is gone"
      }
      lappend words $name [[$inst getMaster] getName]
    }
    puts $handle [join $words]
  }
  close $handle
}
