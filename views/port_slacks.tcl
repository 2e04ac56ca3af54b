source flow/settings.tcl
set corner $::env(VIEWS_CORNER)

# kit libraries of one corner, as the flow reads them
foreach vt $thresholds {
  set tag [expr {$vt eq "R" ? "RVT" : ($vt eq "L" ? "LVT" : "SLVT")}]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_2*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
}
# the SRAMs have a typical view only, which serves at every corner
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $::env(VIEWS_NETLIST)
link_design nitre_ldpc
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# a hand-off SDC must stand without the sign-off helper
if {[info exists ::env(VIEWS_STANDALONE)] && [llength [info commands at_mean_arrival]]} {
  error "port_slacks: $::env(VIEWS_SDC) loaded the sign-off helper"
}

# worst setup and hold slack through each port, in ps
set handle [open $::env(VIEWS_OUT).part w]
foreach port [lsort [lmap object [concat [all_inputs] [all_outputs]] { get_full_name $object }]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  puts $handle [format "%s %s %s %s" $port $direction [get_property $object slack_max] [get_property $object slack_min]]
}
close $handle
file rename -force $::env(VIEWS_OUT).part $::env(VIEWS_OUT)
