# The patch on the grade's final database: the plan of compose.py applied, new cells placed in
# free sites near their cones with every unchanged cell fixed, new registers on their clock's
# nearest leaf and in the nearest scan chain. Wires of the touched nets are taken out for the route.
source [file dirname [info script]]/../setup.tcl
source [file dirname [info script]]/settings.tcl
set plan_dir $::env(NORM_PLAN)
read_db $eco_start/$design.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set grade_cells [norm_grade_cells]

# fill goes, the rest stays where it is
set fill_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "patch: $fill_count fill cells removed"

# Names as the database keeps them, with the brackets of the RTL's names escaped, so that DEF,
# netlist and parasitics agree on new cells and nets
proc db_name {name} {
  return [regsub -all {([][])} $name {\\\1}]
}

proc inst_named {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc net_named {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [db_name $name]]
  }
  lappend ::touched $net
  return $net
}

set touched {}
set clocks {}
set counts [dict create inst 0 connect 0 reconnect 0 remove 0 place 0]
set handle [open $plan_dir/patch.txt]
while {[gets $handle line] >= 0} {
  set words [split $line " "]
  set kind [lindex $words 0]
  dict incr counts $kind
  switch $kind {
    inst {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "patch: no cell $master_name"
      }
      odb::dbInst_create $block $master [db_name $name]
    }
    connect - reconnect {
      lassign $words - name pin net_name
      set inst [inst_named $name]
      if {$inst eq "NULL"} {
        error "patch: no instance $name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "patch: $name has no pin $pin"
      }
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [$iterm getNet]
        $iterm disconnect
      }
      $iterm connect [net_named $net_name]
    }
    clock {
      lappend clocks [lrange $words 1 2]
    }
    remove {
      set inst [inst_named [lindex $words 1]]
      if {$inst eq "NULL"} {
        error "patch: no instance [lindex $words 1] to remove"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend touched [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    place {
      lassign $words - name x y
      set inst [inst_named $name]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
    }
    default {
      error "patch: unknown line '$line'"
    }
  }
}
close $handle
puts "patch: $counts"

# new cells into free sites, every other cell where it is
norm_place_new $grade_cells

# clock leaves: each new register joins the leaf net, under its clock's source, whose driver is
# nearest
proc leaf_nets {source_net} {
  set leaves {}
  set queue [list $source_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|CKINV|INV|HB)} $name] && ![$master isSequential]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[$master isSequential] && ![string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set leaf_report {}
foreach entry $clocks {
  lassign $entry name source
  set inst [inst_named $name]
  if {[$block findBTerm $source] ne "NULL"} {
    set root [[$block findBTerm $source] getNet]
  } else {
    set gate [inst_named $source]
    if {$gate eq "NULL"} {
      error "patch: clock source $source of $name is not in the database"
    }
    set root [[$gate findITerm GCLK] getNet]
  }
  if {![info exists leaves($source)]} {
    set leaves($source) [leaf_nets $root]
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach net $leaves($source) {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no clock leaf under $source for $name"
  }
  [$inst findITerm CLK] connect $best
  lappend touched $best
  lappend leaf_report "$name [$best getName] [[driver_of $best] getName] [format %.1f [expr {double($best_distance) / $dbu}]]"
}
set handle [open $plan_dir/clock_leaves.txt w]
puts $handle [join $leaf_report \n]
close $handle
puts "patch: [llength $clocks] new registers on their clock leaves"

# scan: each new register goes into the chain of the nearest scan flop, right behind it (the
# flow's scan procedures, no scan step)
set scan_step none
source [file dirname [info script]]/../../flow/scan.tcl
set chain_of [dict create]
set next_of [dict create]
set chain_lines {}
set handle [open $eco_start/../scan_chains.txt]
while {[gets $handle line] >= 0} {
  lappend chain_lines $line
}
close $handle

proc scan_load {net} {
  # the flop whose SI this net reaches, through buffers
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $iterm]
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

foreach line $chain_lines {
  set port [lindex $line 1]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  while 1 {
    set found [scan_load $net]
    if {$found eq ""} break
    lassign $found inst iterm
    dict set chain_of [$inst getName] $port
    set net [[$inst findITerm QN] getNet]
  }
}
# Each new scan link goes through a hold buffer beside the flop it enters: the new registers sit
# on other clock leaves than their chain neighbours, and the routed repair had left one such link
# 5 ps short of hold at FF as sign-off times it.
set hold_master [$db findMaster $norm_scan_hold_buffer]
set hold_count 0
proc scan_link {source_net sink_iterm sink_inst} {
  global block hold_master hold_count touched
  set buffer [odb::dbInst_create $block $hold_master "norm_scan_hold_$hold_count"]
  set net [odb::dbNet_create $block "norm_scan_hold_net_$hold_count"]
  incr hold_count
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  $sink_iterm connect $net
  lassign [$sink_inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend touched $net $source_net
}
set added_to [dict create]
foreach entry $clocks {
  set name [inst_named [lindex $entry 0]]
  set inst $name
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach flop [scan_flops $block] {
    set flop_name [$flop getName]
    if {$flop_name eq $name || ![dict exists $chain_of $flop_name]} continue
    if {[dict get $chain_of $flop_name] >= $decoder_chains} continue
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  # behind the chosen flop: its scan output net now feeds the new register, whose output takes
  # over the next link
  set out_net [[$best findITerm QN] getNet]
  set next [scan_load $out_net]
  # scan enable from the chosen flop's own branch of the scan_en tree, whose nets are held
  set enable_net [[$best findITerm SE] getNet]
  set held [$enable_net isDoNotTouch]
  $enable_net setDoNotTouch 0
  [$inst findITerm SE] connect $enable_net
  $enable_net setDoNotTouch $held
  lappend touched $enable_net
  scan_link $out_net [$inst findITerm SI] $inst
  set port [dict get $chain_of [$best getName]]
  dict set chain_of $name $port
  dict incr added_to $port
  if {$next ne ""} {
    lassign $next next_inst next_iterm
    set next_net [$next_iterm getNet]
    $next_iterm disconnect
    scan_link [[$inst findITerm QN] getNet] $next_iterm $next_inst
    lappend touched $next_net
  } else {
    # the chosen flop was the last: the scan output port moves to the new register
    set output [$block findBTerm "scan_out\[$port\]"]
    $output connect [[$inst findITerm QN] getNet]
  }
  lappend touched $out_net [[$inst findITerm QN] getNet]
}
set handle [open $eco_dir/scan_chains.txt w]
foreach line $chain_lines {
  set port [lindex $line 1]
  set count [lindex $line 3]
  if {[dict exists $added_to $port]} {
    set count [expr {$count + [dict get $added_to $port]}]
  }
  # the names keep the escapes of the chain list
  set words [split $line " "]
  lset words 3 $count
  puts $handle [join $words " "]
}
close $handle
puts "patch: new registers stitched into chains $added_to"

# the router takes the touched nets anew
set rerouted 0
foreach net [lsort -unique $touched] {
  if {[catch {$net getName}]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
set empty 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "patch: wires of $rerouted touched nets taken out, $empty empty nets removed"
eco_save patch
