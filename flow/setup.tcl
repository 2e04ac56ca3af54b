source [file dirname [info script]]/settings.tcl

set build_dir $::env(FLOW_BUILD)
set kit_dir [expr {[info exists ::env(FLOW_KIT)] ? $::env(FLOW_KIT) : ""}]
# extraction rules: the updated kit's raised capacitance where the level takes that kit
set rcx_rules [expr {$kit_dir ne "" ? "$kit_dir/rcx_patterns.rules" : "$platform_dir/rcx_patterns.rules"}]

# libraries
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
# A stage that sets timing_corners before this file times both corners. The SRAMs have one
# view only, so it serves at both.
if {![info exists timing_corners]} {
  set timing_corners [list $corner]
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach timing_corner $timing_corners {
  set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $timing_corner] : {}}]
  foreach vt $thresholds {
    set tag [expr {$vt eq "R" ? "RVT" : ($vt eq "L" ? "LVT" : "SLVT")}]
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$corner_option [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}_${timing_corner}_nldm_2*.lib.gz] 0]
    }
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${tag}_${timing_corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
}

proc load_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# The layout steps leave scan_en free, so that hold repair also covers the shift paths.
proc read_constraints {{scan_free 0}} {
  set ::scan_enable_free $scan_free
  read_sdc $::env(FLOW_SDC)
}

# wire and via values
proc set_wire_values {} {
  global platform_dir kit_dir
  if {$kit_dir ne ""} {
    source $kit_dir/setRC.tcl
  } else {
    source $platform_dir/setRC.tcl
  }
  # The kit gives the top two layers no resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.0e-10
  # the kit's clock estimate (51 ohm/um) is far above the M5 that the tree is routed on
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc set_cell_limits {} {
  global dont_use_cells kit_dir
  set barred $dont_use_cells
  if {$kit_dir ne ""} {
    set handle [open $kit_dir/dont_use.txt]
    lappend barred {*}[read $handle]
    close $handle
  }
  set_dont_use $barred
}

# extra steps of the layout program, which stand with the tools
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  set file $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}
