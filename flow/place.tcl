source [file dirname [info script]]/setup.tcl
set step $::env(FLOW_STEP)

if {$step eq "global"} {
  load_stage swap
  read_constraints 1
  set_wire_values
  set_cell_limits
  set_routing_layers -signal $signal_layers -clock $clock_layers

  global_placement -timing_driven -density $place_density -random_seed $place_seed

  set scan_step stitch
  source [file dirname [info script]]/scan.tcl
  global_connect

  save_stage gplace
  write_verilog -remove_cells [list $tap_master] $build_dir/gplace.v
}

if {$step eq "detail"} {
  load_stage gplace
  read_constraints 1
  set_wire_values
  set_cell_limits
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement

  buffer_ports
  # Timing repair may remove a buffer that stands between a port and its logic, which sign-off's
  # port buffer rule forbids, so a level can hold the data ports' nets as they are.
  if {$keep_port_buffers} {
    set port_nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set net [$bterm getNet]
      if {$net ne "NULL" && [$bterm getName] ni {dec_clk fab_clk} && [$net getSigType] ni {POWER GROUND}} {
        lappend port_nets [$net getName]
      }
    }
    set_dont_touch [get_nets $port_nets]
  }
  repair_design
  detailed_placement

  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  check_placement

  save_stage place
  write_verilog -remove_cells [list $tap_master] $build_dir/place.v
}
