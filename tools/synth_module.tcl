# usage: gatesyn tools/synth_module.tcl OUT.v TOP SDC FILE...
# One module built alone, from the thresholds and cells that tools/synth.tcl allows (FLOW_KIT,
# FLOW_SYNTH_DONT_USE): for its constraints where SDC names a file, else for the least area
lassign $argv out_file top sdc_file
set sources [lrange $argv 3 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}

set barred {}
if {[info exists env(FLOW_KIT)] && $env(FLOW_KIT) ne ""} {
  set handle [open $env(FLOW_KIT)/dont_use.txt]
  lappend barred {*}[read $handle]
  close $handle
}
if {[info exists env(FLOW_SYNTH_DONT_USE)]} {
  lappend barred {*}$env(FLOW_SYNTH_DONT_USE)
}
set_dont_use $barred

read_rtl -top $top $sources
if {$sdc_file ne "-"} {
  read_sdc $sdc_file
  synthesize
} else {
  synthesize -goal area
}
file mkdir [file dirname $out_file]
report_cell_usage > [file rootname $out_file]_cells.txt
report_checks -path_count 4 > [file rootname $out_file]_paths.txt
write_netlist $out_file
