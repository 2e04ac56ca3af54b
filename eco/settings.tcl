# paths
set eco_start $::env(ECO_START)
set eco_dir $::env(ECO_BUILD)
set design nitre_ldpc

# swap
# below this setup slack (ps, raised RC) a split takes a larger form that keeps the most
# critical input in the inverting stage
set critical_slack 15
# rounds of timing on placement estimates that move failing replacements to their fastest form
set swap_rounds 3

# repair
set eco_setup_margin 0
set eco_hold_margin 5
set eco_limit_margin 10
# cells with more setup slack than this (ps) at SS may be downsized to recover area
set recover_slack 150
# a hold buffer may be removed where the worst hold path through it keeps this much slack (ps) at
# SS and at FF without it, on the routed wires extracted with the raised rules, in this many rounds
set spare_hold_slack 8
# and this much more (ps) where the path ends at an SRAM pin
set spare_macro_hold_extra 6
set trim_rounds 2
# a setup repair buffer may be removed where every path through it has this much setup slack (ps)
# at SS, and its input and output nets have at most this many loads
set spare_setup_slack 60
set spare_buffer_fanout 4
set spare_buffer_span 30
# hold margin of the routed repair after the buffer removal: sign-off reads hold into the SRAMs
# about 4 ps below the layout program
set eco_routed_hold_margin 9

# limits
set utilization_limit 0.525
# the repair recovers area down to this, a little inside the limit, for the spread of routing
set utilization_goal 0.522
set change_limit 0.15

# failing paths by class, matched in order on "startpoint endpoint"
set path_classes {
  write-back       {*u_write_path*}
  min-tracker      {*u_lanes.g_lane*}
  layer-loop       {*u_sequencer* *u_check_state* *u_syndrome*}
  rotate           {*u_forward* *u_return* *u_app_bank* *u_layer_buf*}
  popcount         {*u_counter* *u_finish* *u_stat*}
  east-outputs     {*m_axis_* *sr_* *status*}
  other            {*}
}
