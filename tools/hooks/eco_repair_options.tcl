# options of the layout program's repairs that keep an ECO to the failing paths: setup repair
# changes a few cells at a time and moves no other cell, and hold repair pads no end that already
# meets its margin
set ::eco_setup_options {-few_cells -skip_cell_moves -skip_placing_again}
set ::eco_hold_options {-hold_missed_only -skip_cell_moves}
