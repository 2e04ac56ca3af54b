# The 1,200 MHz grade's flow settings, read after flow/settings.tcl (FLOW_SETTINGS); every setting
# not named here keeps its 1.0 GHz value. Each value names the run that decided it in
# runs/grade_first_pass.rst.

# Layout repairs take RVT and LVT; SLVT is left to the failing cones alone.
lappend dont_use_cells *_ASAP7_75t_SL

# The grade is not the base of an ECO, so its core is sized for the 52% target itself.
set layout_utilization 0.52

# The grade's own outline: a core of 285.120 x 190.080 um in a die of 289.440 x 194.400 um
# (1.489:1). The height keeps the 2.16 um step. Exactly 3:2 at this height (core 287.280 um
# wide) read 51.4% on the route, below the 52% band, and the next step down (core 187.920 um
# high) gives about 52.7%.
set fixed_core {285.120 190.080}

# clock tree
set sram_clock_sizing 1
set sram_clock_within_skew 1
set scan_leaf_order 1

# Hold is repaired on placement estimates to the error that they were measured to have against
# extraction on the grade's first route with leaf-ordered chains (make hold-error-1200): at FF,
# over the 24,126 endpoints under 50 ps, 99% of the estimates lay within 9.3 ps above the
# extracted slack (mean +0.1 ps). The routed repair on extraction takes the rest.
set hold_margin 10

# Timing repair removed the buffer behind sr_ready, which sign-off's port buffer rule failed, so
# the nets of the data ports are held once the ports are buffered.
set keep_port_buffers 1

# The repair after global routing works on the global-route estimate, and takes one margin for
# every endpoint, so the class with the largest error sets it: the SRAM inputs, whose clock pins
# the estimate misses by up to 10 ps (their buffers are sized again on the extracted route). On
# the current RTL 99% of their estimates lay within +16.5 ps at FF (make hold-error-1200, which
# then fails). A margin of 20 ps covered them (+16.7 ps), but its 24 um2 of further hold buffers
# took the normalization ECO to 52.53% utilization, past its 52.5% bound, so the margin stays at
# 10 ps and those endpoints rest on the repair on extracted wires.
set route_hold_margin 10
