# Setup and limits repaired on placement estimates where they fail, before the route: sizes,
# thresholds (SLVT open) and buffers on the failing paths. Every cell of the grade keeps its
# size and place, so the repair works on the new cells and adds buffers, which go into free
# sites with the new cells.
set timing_corners [list SS FF]
source [file dirname [info script]]/../setup.tcl
source [file dirname [info script]]/settings.tcl
file mkdir $eco_dir/reports
set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells *_ASAP7_75t_SL]
eco_load patch
eco_timing_setup
set eco_setup_options {}
set eco_hold_options {}
run_hook eco_repair_options

set grade_cells [norm_grade_cells]

norm_hold_grade $grade_cells 1
estimate_parasitics -placement
puts "before repair: setup worst [format %.1f [worst_slack -max]], tns [format %.1f [total_negative_slack -max]]"
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
repair_timing -setup -setup_margin $norm_setup_margin -skip_cell_moves -skip_placing_again
puts "after repair: setup worst [format %.1f [worst_slack -max]], tns [format %.1f [total_negative_slack -max]]"

norm_hold_grade $grade_cells 0
norm_place_new $grade_cells
estimate_parasitics -placement
puts "after legalizing: setup worst [format %.1f [worst_slack -max]], tns [format %.1f [total_negative_slack -max]]"
report_utilization
eco_save repair
