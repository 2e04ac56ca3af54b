source [file dirname [info script]]/settings.tcl

set build_dir $::env(FLOW_BUILD)
set kit_dir [expr {[info exists ::env(FLOW_KIT)] ? $::env(FLOW_KIT) : ""}]

# libraries
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach vt $thresholds {
  set tag [expr {$vt eq "R" ? "RVT" : ($vt eq "L" ? "LVT" : "SLVT")}]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_2*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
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

proc read_constraints {} {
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
