source views/libraries.tcl
read_kit_libraries [list $::env(VIEWS_CORNER)]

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
