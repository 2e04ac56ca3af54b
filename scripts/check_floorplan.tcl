# usage: CHECK_DEF=PLACED.def CHECK_KEPT=KEPT_FLOPS [CHECK_CHANGES=EDITS.tcl] [CHECK_ROUTED=1] openroad -exit check_floorplan.tcl
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
set def_file $::env(CHECK_DEF)
set kept_file $::env(CHECK_KEPT)
set changes [expr {[info exists ::env(CHECK_CHANGES)] ? $::env(CHECK_CHANGES) : ""}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file
if {$changes ne ""} {
  source $changes
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
proc fail {text} {
  global failures
  if {$failures < 40} {
    puts "FAIL $text"
  }
  incr failures
}
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set scan_step none
source $flow_dir/scan.tcl

# settings
if {abs($target_utilization - 0.52) > 1e-6} {
  fail "target utilization is $target_utilization, not 0.52"
}
regexp {^M(\d+)-M(\d+)$} $signal_layers -> lowest highest
if {$highest > 7} {
  fail "signals may route up to M$highest"
}
regexp {^M(\d+)-M(\d+)$} $clock_layers -> lowest clock_highest
if {$clock_highest > 7} {
  fail "clocks may route up to M$clock_highest"
}

# outline
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
if {abs($die_width / $die_height - 1.5) > 0.03} {
  fail [format "outline %.2f x %.2f um is not 3:2" $die_width $die_height]
}

# keep-out at the north-east corner of the core
set keep_x1 [$core xMax]
set keep_y1 [$core yMax]
set keep_x0 [expr {$keep_x1 - round($keepout_size * $dbu)}]
set keep_y0 [expr {$keep_y1 - round($keepout_size * $dbu)}]
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
    set blocked 1
  }
}
if {!$blocked} {
  fail "no placement blockage covers the keep-out"
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked_layers} {
    fail "no routing blockage on $layer covers the keep-out"
  }
}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
    fail "[$inst getName] lies in the keep-out"
  }
}
set low_layers {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $low_layers} {
          fail "[$net getName] has a $layer shape in the keep-out"
        }
      }
    }
  }
}

# utilization by the plan's measure, and the sign-off measure over the whole core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
set plan_utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout_size * $keepout_size)}]
set signoff_utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f %% by the plan's measure, %.1f %% over the whole core; cells %.1f um2, macros %.1f um2, core %.1f um2" \
  [expr {100 * $plan_utilization}] [expr {100 * $signoff_utilization}] $cell_area $macro_area $core_area]
# the routed design must reach the target itself, within half a point
if {[info exists ::env(CHECK_ROUTED)] && abs($plan_utilization - $target_utilization) > 0.005} {
  fail [format "routed utilization %.1f %% misses the %.0f %% target" [expr {100 * $plan_utilization}] [expr {100 * $target_utilization}]]
}
if {![info exists ::env(CHECK_ROUTED)] && $plan_utilization > $target_utilization} {
  fail [format "utilization %.1f %% is over the %.0f %% that the routed design may reach" [expr {100 * $plan_utilization}] [expr {100 * $target_utilization}]]
}
if {$plan_utilization < $target_utilization / $cell_growth - 0.04} {
  fail [format "utilization %.1f %% leaves the core oversized for the routed target" [expr {100 * $plan_utilization}]]
}

# share of SLVT cells
set counted 0
set fastest 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr counted
  if {[string match *_SL $name]} {
    incr fastest
  }
}
set slvt_share [expr {100.0 * $fastest / max($counted, 1)}]
puts [format "SLVT %.1f %% of %d cells" $slvt_share $counted]
if {$slvt_share > 28.0} {
  fail [format "SLVT cells are %.1f %% of the cells, over 28 %%" $slvt_share]
}

# macros: orientation and column of the plan, flush with the core or stacked on a neighbour
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach {ending master column place orient} $macro_plan {
  set pattern "(^|\[./\])[string map {/ {[./]}} $ending]\$"
  set found [lsearch -all -inline -regexp [lmap inst $macros { $inst getName }] $pattern]
  if {[llength $found] != 1} {
    fail "[llength $found] macros end in $ending"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  if {[[$inst getMaster] getName] ne $master} {
    fail "$ending is a [[$inst getMaster] getName], not a $master"
  }
  if {[$inst getOrient] ne $orient} {
    fail "$ending is turned [$inst getOrient], where the plan faces its pins with $orient"
  }
}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro [$inst getName] is turned [$inst getOrient]"
  }
  set box [$inst getBBox]
  set flush [expr {[$box yMax] == [$core yMax] || [$box yMin] == [$core yMin]}]
  foreach other $macros {
    set neighbour [$other getBBox]
    set gap [expr {round($stack_gap * $dbu)}]
    if {$other ne $inst && ([$neighbour yMax] + $gap == [$box yMin] || [$neighbour yMin] == [$box yMax] + $gap) \
        && [$neighbour xMin] < [$box xMax] && [$box xMin] < [$neighbour xMax]} {
      set flush 1
    }
  }
  if {!$flush} {
    fail "macro [$inst getName] is flush with no core edge and not stacked on another macro"
  }
}

# pin sides
set east_top [expr {$keep_y0 - round($pin_keepout_gap * $dbu) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M8 M9}} {
          fail "supply pin $name is on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set side ""
  switch -glob $name {
    s_axis_* { set side west }
    m_axis_* - sr_* { set side east }
    default { set side south }
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > 7} {
      fail "pin $name is on [$layer getName]"
    }
    set at [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : "north"}]
    if {$at ne $side} {
      fail "pin $name is on the $at edge, not the $side"
    } elseif {$side eq "east" && [$box yMax] > $east_top} {
      fail "pin $name lies beside the keep-out"
    }
  }
}

# scan chains, traced from the ports through the buffers and inverters that repair put in
proc chain_step {net output_net} {
  set nets [list $net]
  set found {}
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    set current [lindex $nets $index]
    if {$current eq $output_net} {
      return [list end ""]
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  if {[llength $found] == 1} {
    return [list flop [lindex $found 0]]
  }
  return [list lost [llength $found]]
}

set chained [dict create]
for {set chain 0} {$chain <= $decoder_chains} {incr chain} {
  set clock [expr {$chain < $decoder_chains ? "dec_clk" : "fab_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    lassign [chain_step $net $output_net] kind next
    if {$kind eq "end"} {
      set ended 1
      break
    }
    if {$kind ne "flop"} break
    if {[dict exists $chained [$next getName]]} {
      fail "chain $chain runs into a flop twice"
      break
    }
    dict set chained [$next getName] $chain
    set root [clock_root [$next findITerm CLK]]
    if {$root ne $clock} {
      fail "chain $chain on $clock holds [$next getName] on $root"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended || $last eq ""} {
    fail "chain $chain does not reach scan_out\[$chain\] ($length flops traced)"
    continue
  }
  set source [driver_flop [$last findITerm D]]
  if {($source ne "" && [clock_root [$source findITerm CLK]] ne $clock) || [string match $first_stage_pattern [$last getName]]} {
    fail "chain $chain ends on the first stage of a synchronizer, [$last getName]"
  }
  puts "chain $chain on $clock: $length flops, last [$last getName]"
}
set kept_names {}
set handle [open $kept_file]
foreach line [split [read $handle] \n] {
  if {[llength $line]} {
    lappend kept_names [lindex $line 0]
  }
}
close $handle
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[string match SDF* [$master getName]]} {
    if {![dict exists $chained [$inst getName]]} {
      fail "scan flop [$inst getName] is in no chain"
    }
  } elseif {[$inst getName] ni $kept_names || ![string match DFFASR* [$master getName]]} {
    fail "flop [$inst getName] ([$master getName]) has no scan and is not a listed reset synchronizer"
  }
}
puts "reset synchronizer flops out of the chains: [llength $kept_names]"

puts "floorplan check: $failures failed"
if {$failures} {
  exit 1
}
