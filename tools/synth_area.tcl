# usage: gatesyn tools/synth_area.tcl OUT.v TOP FILE...
# One module built for the least area, with no clock, from the thresholds and cells that
# tools/synth.tcl allows (FLOW_KIT, FLOW_SYNTH_DONT_USE)
lassign $argv out_file top
set sources [lrange $argv 2 end]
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
synthesize -goal area
file mkdir [file dirname $out_file]
report_cell_usage > [file rootname $out_file]_cells.txt
write_netlist $out_file
