# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corner SS
set thresholds {R L SL}
set macro_masters {fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeram_256x64}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7*}
# M1 is left to the cells' pins, because router wires there broke the V0 to M1 rules of the deck
set signal_layers M2-M7
set clock_layers M4-M7

# floorplan
set target_utilization 0.52
# The core is sized for the lower half of the 52% target, so that the kit-update ECO, which
# adds cell area inside the same outline, can stay below 52.5%.
set layout_utilization 0.5175
# growth from the scan netlist to the routed design, taps aside, as measured on the first route
set cell_growth 1.13
set aspect_ratio 1.5
set core_margin 2.16
set height_step 2.16
set macro_x_step 0.432
set keepout_size 25.0
set macro_halo 1.08
# The SRAM LEFs block M4 over the whole macro, which counts as wide metal and needs 72 nm to the
# next shape, and the lowest pin lies 48 nm above the edge. Stacked macros therefore stand two
# M4 tracks apart.
set stack_gap 0.096
set tap_distance 25
# the APP and read-bin columns stack two 84 um macros with a channel of rows between them
set least_core_height [expr {2 * 84.0 + 13.0}]

# channels from west to east, as widths in um of the first-cut 273 um core; they scale with the core
set channel_widths {west 10.0 mapper 25.28 lane 66.75 sign 10.75 east 43.75}
set column_order {west read_bins mapper app lane layer_buffers sign signs east}

# macros by instance name ending and master, column and place in the column
set macro_plan {
  u_bins0/u_ram        fakeram_256x128  read_bins     north  MY
  u_bins1/u_ram        fakeram_256x128  read_bins     south  MY
  u_app_bank0/u_ram    fakeram7_256x256 app           north  MY
  u_app_bank1/u_ram    fakeram7_256x256 app           south  MY
  u_layer_buf0/u_ram   fakeram7_64x256  layer_buffers stack0 R0
  u_layer_buf1/u_ram   fakeram7_64x256  layer_buffers stack1 R0
  u_cns_ram/u_ram      fakeram7_64x256  layer_buffers stack2 R0
  u_sign_ram/u_ram     fakeram7_256x256 signs         stack0 R0
  u_dec_ram/u_ram      fakeram_256x64   signs         stack1 R0
}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_keepout_gap 2.0

# power grid
set rail_width 0.018
set core_strap_width 0.12
set core_strap_pitch 10.8
set core_strap_offset 5.4
set macro_strap_width 0.12
set macro_strap_pitch 2.16
set mesh_width 1.6
# The M8 and M9 mesh carried half the drop at 10.8 um. At 5.4 um it doubles the stacks down
# to M5 and the straps under each bump, and signals do not use M8 and M9.
set mesh_pitch 5.4
set mesh_offset 2.7
set stack_via_rows 7

# scan
set decoder_chains 8
set scan_pairs {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set scan_band 10.8
set first_stage_pattern {*sync*stage1*}

# placement
set place_density 0.60
set place_seed [expr {[info exists ::env(FLOW_SEED)] ? $::env(FLOW_SEED) : 1}]
set hold_margin 20
set keep_port_buffers 0
set setup_margin 0

# clock tree
set fast_corner FF
set clock_wire_layer M5
set clock_max_skew 25
set sram_clock_pin clk
set sram_clock_sizing 0
# the clock report fails an SRAM whose clock pin arrives outside the register arrivals
set sram_clock_within_skew 0
set sram_clock_buffers {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set scan_leaf_order 0

# routing
set route_adjustment 0.25
set limit_margin 15
set routed_hold_margin 5
# margin of the hold repair after global routing; empty takes hold_margin
set route_hold_margin ""
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set detail_route_end 64

# reports: worst paths by class, matched in order on "startpoint endpoint"
set timing_classes {
  rotate         {*u_lanes.app_read*lane_app* *u_write_path.sum*app_wdata* *u_app_bank* *u_layer_buf*}
  write-back     {*u_write_path*}
  free-entry     {*u_sequencer.entry_map*}
  layer-loop     {*u_sequencer* *u_check_state* *u_syndrome* *u_edge_sign*}
  min-tracker    {*u_lanes*}
  popcount       {*u_finish.u_counter*}
  east-outputs   {*m_axis_* *sr_*}
  fabric-ports   {*s_axis_* *u_fabric*}
  other          {*}
}

# a level's own settings (FLOW_SETTINGS), which override the ones above; none at 1.0 GHz
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
