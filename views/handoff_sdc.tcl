set timing_corners {SS TT FF}
source flow/setup.tcl

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# the port budgets follow the built tree, so the helper is given it before the constraints
set ::clock_tree_built 1
set ::env(FLOW_SDC) constraints/$::env(VIEWS_MODE).sdc
read_constraints
set_propagated_clock [all_clocks]

write_sdc -digits 6 $::env(VIEWS_OUT)
