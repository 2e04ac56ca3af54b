# hold buffer on each scan link into and out of a new register
set norm_scan_hold_buffer HB1xp67_ASAP7_75t_L

# hold margin of the routed repair, as the grade's own repair after global routing took
# (flow/levels/nitre_ldpc_1200.tcl)
set norm_hold_margin 10

# setup margin of the repairs, for what the route adds to the new wires, and the most rounds of
# setup repair and route on extracted wires
set norm_setup_margin 10
set norm_setup_rounds 4

# Every signal net is routed anew. With the grade's wires kept, the router took the touched nets
# (about 4,800) through 25 iterations of 3 to 4 minutes and still left 374 violations; a route of
# all nets from fresh guides ends clean in about 3 minutes (runs/grade_eco.rst).
set norm_route_all 1

# The cells of the grade's final database, by name; repairs hold them (dont_touch) so that they
# work on the new cells and add buffers
proc norm_grade_cells {} {
  set cells [dict create]
  set handle [open $::eco_start/$::design.def]
  set in_components 0
  while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*- (\S+) } $line -> name]} {
      dict set cells $name 1
    }
  }
  close $handle
  return $cells
}

proc norm_hold_grade {cells held} {
  foreach inst [$::block getInsts] {
    if {[dict exists $cells [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch $held
    }
  }
}

# new cells and buffers into free sites, every cell of the grade where it is and with its own
# placement status afterwards
proc norm_place_new {cells} {
  set status [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $cells [$inst getName]]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst [$::block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }
}

# extracted parasitics for the timer: written and read back, as sign-off reads them
proc norm_extract {} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $::eco_dir/extracted.spef
  read_spef $::eco_dir/extracted.spef
}
