# The 1,200 MHz grade's flow settings, read after flow/settings.tcl (FLOW_SETTINGS); every setting
# not named here keeps its 1.0 GHz value. Each value names the run that decided it in
# runs/grade_first_pass.rst.

# Layout repairs take RVT and LVT; SLVT is left to the failing cones alone.
lappend dont_use_cells *_ASAP7_75t_SL

# The grade is not the base of an ECO, so its core is sized for the 52% target itself.
set layout_utilization 0.52

# The grade's own outline, fixed from its first route, which read 51.8% by the specification's
# measure: a core of 287.712 x 192.240 um inside a die of 292.032 x 196.560 um.
set fixed_core {287.712 192.240}

# clock tree
set sram_clock_sizing 1
set sram_clock_within_skew 1
set scan_leaf_order 1

# Hold is repaired on placement estimates to the error that they were measured to have against
# extraction on the grade's first route with leaf-ordered chains (make hold-error-1200): at FF,
# over the 24,126 endpoints under 50 ps, 99% of the estimates lay within 9.3 ps above the
# extracted slack (mean +0.1 ps). The routed repair on extraction takes the rest.
set hold_margin 10
