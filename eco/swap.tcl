source [file dirname [info script]]/setup.tcl
read_db $eco_start/$design.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# frozen cells, for the change count of every later stage
set handle [open $eco_dir/frozen_cells.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$master getName] eq $tap_master} continue
  puts $handle [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $handle
remove_fillers

# pin slack on the frozen wires with the raised capacitance
eco_timing_setup
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_dir/frozen_kit.spef
read_spef $eco_dir/frozen_kit.spef
report_worst_slack -max
report_worst_slack -min

set banned [dict create]
foreach name [banned_masters] {
  dict set banned $name 1
}
set handle [open $eco_dir/banned_slack.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $banned $master]} continue
  set slacks {}
  set used {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
      lappend slacks "$pin=[expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.1f $slack] : "INF"}]"
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        lappend used $pin
      }
    }
  }
  puts $handle [join [list [$inst getName] $master [join $slacks] [join $used]] "\t"]
}
close $handle
exec python3 [file dirname [info script]]/plan_swap.py $eco_dir/banned_slack.txt $eco_dir/swap_plan.txt \
  $eco_dir/replaced.txt $critical_slack >@ stdout

# Replacements: a cell with the same pins takes the new master in place, others are rebuilt at
# the banned cell's origin and the legalizer spreads them into the free sites beside it.
set original_nets [dict create]
set created [dict create]
set origins [dict create]
set rebuilt [dict create]
proc apply_plan {line} {
  global block original_nets created origins rebuilt
  lassign $line name old_master cells
  if {![dict exists $original_nets $name]} {
    set inst [$block findInst $name]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    dict set original_nets $name $nets
    dict set origins $name [list {*}[$inst getLocation] [$inst getOrient]]
    set old_cells [list $name]
  } else {
    set old_cells [dict get $created $name]
  }
  set nets [dict get $original_nets $name]
  lassign [dict get $origins $name] x y orient

  if {[llength $cells] == 1 && [llength $old_cells] == 1} {
    lassign [lindex $cells 0] cell_name master pins
    set inst [$block findInst $name]
    set same [expr {[[$inst getMaster] getName] eq $old_master}]
    foreach {pin net} $pins {
      if {$net ne "orig:$pin"} {
        set same 0
      }
    }
    if {$same} {
      set width [[$inst getMaster] getWidth]
      $inst swapMaster [[ord::get_db] findMaster $master]
      dict set created $name [list $name]
      if {[[$inst getMaster] getWidth] != $width} {
        dict set rebuilt $name 1
      }
      return 0
    }
  }

  foreach old $old_cells {
    set inst [$block findInst $old]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match "*_eco_*_net" [$net getName]]} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  set names {}
  foreach cell $cells {
    lassign $cell cell_name master pins
    set new [odb::dbInst_create $block [[ord::get_db] findMaster $master] $cell_name]
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    set x [expr {$x + [[$new getMaster] getWidth]}]
    foreach {pin net} $pins {
      lassign [split $net :] kind net_name
      if {$kind eq "orig"} {
        if {![dict exists $nets $net_name]} continue
        set target [dict get $nets $net_name]
      } else {
        set target [$block findNet $net_name]
        if {$target eq "NULL"} {
          set target [odb::dbNet_create $block $net_name]
        }
      }
      [$new findITerm $pin] connect $target
    }
    lappend names $cell_name
  }
  dict set created $name $names
  dict set rebuilt $name 1
  return [llength $names]
}

proc read_plan {file} {
  set plan [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    dict set plan [lindex $line 0] $line
  }
  close $handle
  return $plan
}

set plan [read_plan $eco_dir/swap_plan.txt]
set placed 0
dict for {name line} $plan {
  incr placed [apply_plan $line]
}
global_connect
puts "swap: [dict size $plan] banned instances replaced, $placed cells placed for splits and wider forms"

# A chain of splits can fail where each link had slack alone. Replacements whose output misses
# the critical slack on placement estimates take their fastest form, and the check repeats.
set forced [dict create]
for {set round 1} {$round <= $swap_rounds} {incr round} {
  estimate_parasitics -placement
  set failing 0
  dict for {name line} $plan {
    if {[dict exists $forced $name]} continue
    foreach cell [dict get $created $name] {
      foreach iterm [[$block findInst $cell] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [string match "*_eco_*_net" [[$iterm getNet] getName]]} continue
        set slack [get_property [get_pins $cell/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $slack] && $slack < $critical_slack} {
          dict set forced $name 1
        }
      }
    }
    if {[dict exists $forced $name]} {
      incr failing
    }
  }
  puts "swap: round $round, [worst_slack -max] ps worst, $failing replacements below $critical_slack ps"
  if {!$failing} break
  set handle [open $eco_dir/swap_forced.txt w]
  puts $handle [join [dict keys $forced] \n]
  close $handle
  exec python3 [file dirname [info script]]/plan_swap.py $eco_dir/banned_slack.txt $eco_dir/swap_plan.txt \
    $eco_dir/replaced.txt $critical_slack $eco_dir/swap_forced.txt >@ stdout
  set new_plan [read_plan $eco_dir/swap_plan.txt]
  set changed_forms 0
  dict for {name line} $new_plan {
    if {$line ne [dict get $plan $name]} {
      apply_plan $line
      incr changed_forms
    }
  }
  set plan $new_plan
  global_connect
  puts "swap: round $round, $changed_forms replacements take another form"
}
set changed {}
dict for {name cells} $created {
  if {[dict exists $rebuilt $name]} {
    foreach cell $cells {
      lappend changed [$block findInst $cell]
    }
  }
}

# Only the new cells move: every other cell is locked through the legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $changed {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

report_banned
report_utilization
report_changes
eco_save swap
