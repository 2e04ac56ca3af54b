# Reads the synthesized netlist and one mode's constraints with the level's settings from the
# environment, and writes the constraints as the timer holds them, every variable and bound
# evaluated (make constraints-check).
# env: CHECK_NETLIST, CHECK_SDC, CHECK_OUT, and DEC_PERIOD_PS, FAB_PERIOD_PS, CROSSING_LIMIT_PS
source views/libraries.tcl
read_kit_libraries [list SS]
read_verilog $::env(CHECK_NETLIST)
link_design nitre_ldpc
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
write_sdc -no_timestamp -digits 3 $::env(CHECK_OUT)
