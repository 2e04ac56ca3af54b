set timing_corners [expr {[info exists timing_corners] ? $timing_corners : [list SS]}]
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/settings.tcl
file mkdir $eco_dir

set block ""
proc eco_load {name} {
  global eco_dir
  read_db $eco_dir/$name.odb
  set ::block [ord::get_db_block]
}

proc eco_save {name} {
  global eco_dir tap_master fill_masters
  write_db $eco_dir/$name.odb
  write_def $eco_dir/$name.def
  write_verilog -remove_cells [list $tap_master {*}$fill_masters] $eco_dir/$name.v
}

proc eco_timing_setup {} {
  set ::clock_tree_built 1
  read_constraints 1
  set_propagated_clock [all_clocks]
  set_wire_values
  set_cell_limits
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc banned_masters {} {
  set handle [open $::kit_dir/dont_use.txt]
  set names [read $handle]
  close $handle
  return $names
}

# Utilization by the plan's measure: cells with taps plus macros over the core less the keep-out.
proc report_utilization {} {
  global block keepout_size utilization_limit
  set dbu [$block getDefUnits]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $keepout_size * $keepout_size}]
  set utilization [expr {($cells + $macros) / $core_area}]
  puts [format "utilization %.2f %% (cells and taps %.1f um2, macros %.1f um2, core less keep-out %.1f um2), %.1f um2 %s the %.1f %% limit" \
    [expr {100 * $utilization}] $cells $macros $core_area \
    [expr {abs($utilization_limit * $core_area - $cells - $macros)}] \
    [expr {$utilization <= $utilization_limit ? "below" : "above"}] [expr {100 * $utilization_limit}]]
  return $utilization
}

# Changes against the frozen cells, replacements of banned cells apart. The base leaves out
# taps, endcaps and fill.
proc report_changes {} {
  global block eco_dir tap_master change_limit
  set frozen [dict create]
  set handle [open $eco_dir/frozen_cells.txt]
  while {[gets $handle line] >= 0} {
    dict set frozen [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  set replaced [dict create]
  set handle [open $eco_dir/replaced.txt]
  while {[gets $handle line] >= 0} {
    dict set replaced [lindex $line 0] 1
    foreach {name master} [lrange $line 2 end] {
      dict set replaced $name 1
    }
  }
  close $handle

  set counts [dict create added 0 removed 0 resized 0 moved 0 replacement_resized 0]
  set seen [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$master getName] eq $tap_master} continue
    set name [$inst getName]
    dict set seen $name 1
    if {[dict exists $replaced $name]} continue
    if {![dict exists $frozen $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $frozen $name] old_master x y orient
    lassign [$inst getLocation] new_x new_y
    if {[$master getName] ne $old_master} {
      dict incr counts resized
    } elseif {$x != $new_x || $y != $new_y || $orient ne [$inst getOrient]} {
      dict incr counts moved
    }
  }
  foreach name [dict keys $frozen] {
    if {![dict exists $seen $name] && ![dict exists $replaced $name]} {
      dict incr counts removed
    }
  }
  set base [dict size $frozen]
  set total [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] + [dict get $counts moved]}]
  puts [format "changes beyond replacements: %d of %d (%.2f %%, limit %.0f %%): added %d, removed %d, resized %d, moved %d" \
    $total $base [expr {100.0 * $total / $base}] [expr {100 * $change_limit}] \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved]]
  return $counts
}

proc report_banned {} {
  set banned [dict create]
  foreach name [banned_masters] {
    dict set banned $name 1
  }
  set count 0
  foreach inst [$::block getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      incr count
    }
  }
  puts "banned instances $count"
  return $count
}

# Area recovery on the routed ECO: hold buffers that the frozen route left with more hold slack
# than they need. The frozen flow padded hold to 20 ps on placement estimates, and the ECO's
# raised RC slows the padded paths further, so many buffers are spare. A buffer goes only where
# the worst hold path through it keeps at least spare_hold_slack at SS and at FF once its own
# delay is taken off, on wires extracted with the updated kit's rules. The timing is updated
# after each removal, so that buffers in one chain share the slack once; the merged net keeps
# the driver's side of its extracted wires until it is routed again, which makes the next
# estimate on that chain early, so the error lies on the safe side for hold.
proc hold_after_removal {name} {
  set worst ""
  foreach corner $::timing_corners {
    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner]
    if {[llength $paths] == 0} {
      return ""
    }
    set path [lindex $paths 0]
    set input ""
    set output ""
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {$pin_name eq "$name/A"} {
        set input [get_property $point arrival]
      } elseif {$pin_name eq "$name/Y"} {
        set output [get_property $point arrival]
      }
    }
    if {$input eq "" || $output eq ""} {
      return ""
    }
    set after [expr {[get_property $path slack] - ($output - $input)}]
    # sign-off read hold into the SRAMs about 4 ps below the layout program, against about
    # 1.5 ps elsewhere, so those paths keep more
    set endpoint [get_property $path endpoint]
    if {![$endpoint is_top_level_port] && [[[[sta::sta_to_db_pin $endpoint] getInst] getMaster] isBlock]} {
      set after [expr {$after - $::spare_macro_hold_extra}]
    }
    if {$worst eq "" || $after < $worst} {
      set worst $after
    }
  }
  return $worst
}

proc remove_spare_hold_buffers {needed} {
  global block spare_hold_slack
  set dbu [$block getDefUnits]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match HB* [$master getName]] || ![string match hold* [$inst getName]] || [$inst isDoNotTouch]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
    set after [hold_after_removal [$inst getName]]
    if {$after eq "" || $after < $spare_hold_slack} continue
    lappend candidates [list [$inst getName] $after [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]]
  }
  set removed 0
  set saved 0.0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if {$saved >= $needed} break
    lassign $candidate name estimate area
    set after [hold_after_removal $name]
    if {$after eq "" || $after < $spare_hold_slack} continue
    remove_buffers [list [get_cells $name]]
    incr removed
    set saved [expr {$saved + $area}]
  }
  puts [format "repair: %d of %d spare hold buffers removed for %.1f um2" $removed [llength $candidates] $saved]
}

# area above the goal, in um2
proc area_over_goal {} {
  global block keepout_size utilization_goal
  set dbu [$block getDefUnits]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $keepout_size * $keepout_size}]
  return [expr {$area - $utilization_goal * $core_area}]
}

# Buffers that the frozen flow's setup repair put in (rebuffer*) go the same way where every path
# through them has spare_setup_slack at SS and the hold that remains without them is as above.
# Only buffers whose input and output nets have at most spare_buffer_fanout loads, and whose
# output net spans at most spare_buffer_span um (half perimeter of its pins' cells), are taken,
# so that the driver does not take over a large load or a long wire; the routed repair that
# follows mends any slew, load or timing that a removal breaks.
proc net_span {net} {
  set dbu [$::block getDefUnits]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

proc remove_spare_setup_buffers {needed} {
  global block spare_hold_slack spare_setup_slack spare_buffer_fanout spare_buffer_span
  set dbu [$block getDefUnits]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]] || ![string match rebuffer* [$inst getName]] || [$inst isDoNotTouch]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] eq "CLOCK" || [[$input getNet] getSigType] eq "CLOCK"} continue
    if {[llength [[$output getNet] getITerms]] - 1 > $spare_buffer_fanout} continue
    if {[llength [[$input getNet] getITerms]] - 1 > $spare_buffer_fanout} continue
    if {[llength [[$output getNet] getBTerms]] || [llength [[$input getNet] getBTerms]]} continue
    if {[net_span [$output getNet]] > $spare_buffer_span} continue
    set setup [get_property [get_pins [$inst getName]/Y] slack_max]
    if {![string is double -strict $setup] || abs($setup) > 1e20 || $setup < $spare_setup_slack} continue
    lappend candidates [list [$inst getName] $setup [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]]
  }
  set removed 0
  set saved 0.0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if {$saved >= $needed} break
    lassign $candidate name estimate area
    set setup [get_property [get_pins $name/Y] slack_max]
    if {![string is double -strict $setup] || $setup < $spare_setup_slack} continue
    set after [hold_after_removal $name]
    if {$after eq "" || $after < $spare_hold_slack} continue
    remove_buffers [list [get_cells $name]]
    incr removed
    set saved [expr {$saved + $area}]
  }
  puts [format "repair: %d of %d spare setup buffers removed for %.1f um2" $removed [llength $candidates] $saved]
}
