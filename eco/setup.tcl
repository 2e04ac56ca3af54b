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
