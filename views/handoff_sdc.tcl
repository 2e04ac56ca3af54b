source views/libraries.tcl
set view_corner $::env(VIEWS_CORNER)
read_kit_libraries [list $view_corner]

read_verilog $::env(VIEWS_NETLIST)
link_design nitre_ldpc
read_spef $::env(VIEWS_SPEF)

# the port budgets follow the built tree, so the helper is given it before the constraints
set ::clock_tree_built 1
read_sdc constraints/$::env(VIEWS_MODE).sdc

write_sdc -no_timestamp -digits 6 $::env(VIEWS_OUT)

# Offset of every register clock pin from its clock's mean arrival, by the helper's own measure,
# so that one reference pin can be chosen for both corners.
if {[info commands ::clock_arrival::measure] eq "" || [info commands ::clock_arrival::at_vertex] eq ""} {
  error "handoff_sdc: the sign-off helper has no clock arrival measure"
}
set handle [open $::env(VIEWS_OFFSETS).part w]
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    error "handoff_sdc: $name has no mean arrival at $view_corner"
  }
  set mean [lindex [dict values $means] 0]
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set time [lindex [dict values [dict get $rising $name]] 0]
    puts $handle [format "%s %s %.6f" $name [get_full_name $pin] [expr {($time - $mean) * 1e12}]]
  }
}
close $handle
file rename -force $::env(VIEWS_OFFSETS).part $::env(VIEWS_OFFSETS)
