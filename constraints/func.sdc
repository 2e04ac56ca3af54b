# times in ps, capacitance in fF

# The level's settings, in ps: the functional period of each clock and the specification's limit
# on any crossing or reset bound. The sign-off configuration of each level gives them as variables
# of its modes, and make passes the same values to the flow from that configuration. Every bound
# below is derived from them.
foreach setting {DEC_PERIOD_PS FAB_PERIOD_PS CROSSING_LIMIT_PS} {
  if {[info exists ::$setting]} {
    set nitre_setting($setting) [set ::$setting]
  } elseif {[info exists ::env($setting)]} {
    set nitre_setting($setting) $::env($setting)
  } else {
    error "constraints: $setting is not set; the level's sign-off configuration gives it"
  }
}
set dec_period $nitre_setting(DEC_PERIOD_PS)
set fab_period $nitre_setting(FAB_PERIOD_PS)
set crossing_limit $nitre_setting(CROSSING_LIMIT_PS)

# clocks
create_clock -name dec_clk -period $dec_period [get_ports dec_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks dec_clk]
set_clock_uncertainty -setup 38 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks {dec_clk fab_clk}]

# The layout steps set scan_enable_free and leave scan_en unset, so that hold repair covers
# the shift paths as well.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  # scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at one corner only, so their own delays get a wider derate.
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fab_clk]
set decoder [at_mean_arrival dec_clk]

# input stream
set input_stream [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$fabric -max 500 $input_stream
set_input_delay {*}$fabric -min 0 $input_stream
set_output_delay {*}$fabric -max 500 [get_ports s_axis_tready]
set_output_delay {*}$fabric -min 0 [get_ports s_axis_tready]

# output stream
set output_stream [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$fabric -max 625 $output_stream
set_output_delay {*}$fabric -min 0 $output_stream
set_input_delay {*}$fabric -max 625 [get_ports m_axis_tready]
set_input_delay {*}$fabric -min 0 [get_ports m_axis_tready]

# soft-read request
set request [get_ports {sr_data[*] sr_valid}]
set_output_delay {*}$fabric -max 560 $request
set_output_delay {*}$fabric -min 0 $request
set_input_delay {*}$fabric -max 560 [get_ports sr_ready]
set_input_delay {*}$fabric -min 0 [get_ports sr_ready]

# scan ports, chains 0 to 7 on dec_clk and chain 8 on fab_clk
set decoder_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set decoder_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$decoder -max 400 $decoder_scan_in
set_input_delay {*}$decoder -min 0 $decoder_scan_in
set_output_delay {*}$decoder -max 400 $decoder_scan_out
set_output_delay {*}$decoder -min 0 $decoder_scan_out
set_input_delay {*}$fabric -max 400 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 400 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# Crossing and reset bounds, from the functional periods in either mode: each Gray-pointer bound
# is 0.8 of its source period in whole ps, rounded down, the reset release bound is one decoder
# period, and none exceeds the level's limit. At 1.0 GHz: 800 ps from dec_clk, 1000 ps from
# fab_clk and 1000 ps for the resets; at 1,200 MHz: 666, 800 and 800 ps.
set dec_launched_bound [expr {min($dec_period * 4 / 5, $crossing_limit)}]
set fab_launched_bound [expr {min($fab_period * 4 / 5, $crossing_limit)}]
set reset_bound [expr {min($dec_period, $crossing_limit)}]

set resets [get_ports {dec_rst_n fab_rst_n}]
# Both resets are asserted asynchronously and enter reset synchronizers only, so their release
# is bounded to one decoder cycle instead of being timed to a clock.
set_max_delay $reset_bound -ignore_clock_latency -from $resets
# the synchronizers take the release two cycles later, so hold has no meaning here
set_false_path -hold -from $resets

# Gray pointers and synchronizer inputs launched by the decoder. The bound is shorter than either
# period, so launch skew cannot let one pointer increment overtake the one before it.
set_max_delay $dec_launched_bound -ignore_clock_latency -from [get_clocks dec_clk] -to [get_clocks fab_clk]
# the receiving synchronizer resolves any hold window
set_false_path -hold -from [get_clocks dec_clk] -to [get_clocks fab_clk]

# Gray pointers and synchronizer inputs launched by the fabric, bounded for the same reason.
set_max_delay $fab_launched_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks dec_clk]
# the receiving synchronizer resolves any hold window
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks dec_clk]
