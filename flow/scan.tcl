# Walks back from a clock pin through buffers, inverters and clock gates to the clock port.
proc clock_root {iterm} {
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set next ""
    foreach input {CLK A} {
      set pin [$inst findITerm $input]
      if {$pin ne "NULL"} {
        set next [$pin getNet]
        break
      }
    }
    if {$next eq ""} break
    set net $next
  }
  return ""
}

proc scan_flops {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc driver_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      return ""
    }
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

if {$scan_step eq "swap"} {
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {[string match ICG* $name]} continue
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $name -> base vt] || ![dict exists $scan_pairs $base]} {
      lappend kept "[$inst getName] $name"
      continue
    }
    set twin [[ord::get_db] findMaster [dict get $scan_pairs $base]_ASAP7_75t_$vt]
    # The scan twin has two more pins, which swapMaster refuses, so the flop is made anew
    # under its own name.
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] kept out of the chains"
  set handle [open $build_dir/scan_kept.txt w]
  puts $handle [join $kept \n]
  close $handle
}

if {$scan_step eq "stitch"} {
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set band [expr {round($scan_band * $dbu)}]

  # serpentine order, upward in even bands and downward in odd ones, falling-edge flops first
  set domain(dec_clk) {}
  set domain(fab_clk) {}
  foreach inst [scan_flops $block] {
    set root [clock_root [$inst findITerm CLK]]
    if {![info exists domain($root)]} {
      error "scan: [$inst getName] is clocked from '$root'"
    }
    lassign [$inst getLocation] x y
    set column [expr {($x - [$core xMin]) / $band}]
    set key [expr {$column % 2 ? -$y : $y}]
    set falling [string match SDFL* [[$inst getMaster] getName]]
    lappend domain($root) [list [expr {1 - $falling}] $column $key $inst]
  }

  set chains {}
  foreach {clock count first_port} [list dec_clk $decoder_chains 0 fab_clk 1 $decoder_chains] {
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $domain($clock)]]] { lindex $entry 3 }]
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
      set start [expr {$chain * $total / $count}]
      set end [expr {($chain + 1) * $total / $count - 1}]
      lappend chains [expr {$first_port + $chain}] $clock [lrange $ordered $start $end]
    }
  }

  set handle [open $build_dir/scan_chains.txt w]
  set tied_nets {}
  foreach {port clock flops} $chains {
    # A chain must not end on the first stage of a synchronizer, so such a flop trades places
    # with the one before it.
    set last [lindex $flops end]
    set source [driver_flop [$last findITerm D]]
    set crossing [expr {$source ne "" && [clock_root [$source findITerm CLK]] ne $clock}]
    if {$crossing || [string match $first_stage_pattern [$last getName]]} {
      set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }

    set input [$block findBTerm "scan_in\[$port\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$port"]
      $input connect $previous
    }
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The RTL ties the scan outputs low, so the port moves to the last flop and the tie goes.
    set output [$block findBTerm "scan_out\[$port\]"]
    set tied [$output getNet]
    $output connect $previous
    lappend tied_nets [$tied getName]
    puts $handle "chain $port $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  }
  close $handle

  # ties and buffers that drove only the scan outputs
  while {[llength $tied_nets]} {
    set net [$block findNet [lindex $tied_nets 0]]
    set tied_nets [lrange $tied_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [lsearch -all -inline -not -regexp [lmap inst $drivers { [$inst getMaster] getName }] {^(TIE|BUF|HB)}]]} continue
    foreach inst $drivers {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend tied_nets [[$input getNet] getName]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# After the clock tree: each chain keeps its flops, and the flops that share a clock leaf follow
# each other, so that a stitch from Q to SI crosses no leaf where placement allows.
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# the flop whose SI the net reaches, through buffers and inverters that repair put in
proc next_in_chain {net output_net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    set current [lindex $nets $index]
    if {$current eq $output_net} {
      return ""
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  error "scan: the chain is lost after [$net getName]"
}

if {$scan_step eq "leaves"} {
  set handle [open $build_dir/scan_chains.txt]
  set listed [split [string trim [read $handle]] \n]
  close $handle

  set written {}
  set old_nets [dict create]
  set stitches 0
  set shared_before 0
  set shared_after 0
  foreach line $listed {
    lassign $line - port clock
    set input_net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set output [$block findBTerm "scan_out\[$port\]"]
    set output_net [$output getNet]
    set flops {}
    set net $input_net
    while {[set inst [next_in_chain $net $output_net]] ne ""} {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }

    # groups of flops by leaf, in the order of their first flop on the chain
    set order {}
    set group [dict create]
    set previous ""
    foreach inst $flops {
      set leaf [clock_leaf $inst]
      if {![dict exists $group $leaf]} {
        lappend order $leaf
      }
      dict lappend group $leaf $inst
      if {$previous ne ""} {
        incr stitches
        if {$leaf eq $previous} { incr shared_before }
      }
      set previous $leaf
    }
    set ordered {}
    foreach leaf $order {
      lappend ordered {*}[dict get $group $leaf]
    }

    # The chain must still not end on a synchronizer's first stage or a crossing. Leaf order puts
    # the first stages of one synchronizer side by side, so the last flop that is neither moves
    # to the end.
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $ordered $index]
      set source [driver_flop [$candidate findITerm D]]
      set crossing [expr {$source ne "" && [clock_root [$source findITerm CLK]] ne $clock}]
      if {!$crossing && ![string match $first_stage_pattern [$candidate getName]]} break
    }
    if {$index < 0} {
      error "scan: every flop of chain $port is a first stage or a crossing"
    }
    set ordered [concat [lreplace $ordered $index $index] [list $candidate]]

    # Stitch again from the port, behind the port buffer that placement gave it. Buffers left
    # without loads go.
    set previous $input_net
    set port_loads [$input_net getITerms]
    if {[llength $port_loads] == 1} {
      set port_buffer [[lindex $port_loads 0] getInst]
      if {[regexp {^(BUF|HB)} [[$port_buffer getMaster] getName]]} {
        set previous [[$port_buffer findITerm Y] getNet]
      }
    }
    set leaf_before ""
    foreach inst $ordered {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne "NULL"} {
        dict set old_nets [$old getName] 1
      }
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      set leaf [clock_leaf $inst]
      if {$leaf eq $leaf_before} { incr shared_after }
      set leaf_before $leaf
    }
    # The scan output keeps the port buffer that placement gave it, now fed by the new last flop.
    set old [$output getNet]
    set port_buffer ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
      }
    }
    if {$port_buffer ne ""} {
      set buffer_input [$port_buffer findITerm A]
      set fed [$buffer_input getNet]
      if {$fed ne $previous} {
        $buffer_input disconnect
        $buffer_input connect $previous
        dict set old_nets [$fed getName] 1
      }
    } elseif {$old ne $previous} {
      $output disconnect
      dict set old_nets [$old getName] 1
      $output connect $previous
    }
    lappend written "chain $port $clock [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
  }

  # buffers of the old stitches that now drive nothing
  set removed 0
  set old_nets [dict keys $old_nets]
  for {set index 0} {$index < [llength $old_nets]} {incr index} {
    set net [$block findNet [lindex $old_nets $index]]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend old_nets [$input getName]
    }
  }

  set handle [open $build_dir/scan_chains.txt w]
  puts $handle [join $written \n]
  close $handle
  puts [format "scan: %d of %d stitches under one clock leaf before, %d after; %d stitch buffers removed" \
    $shared_before $stitches $shared_after $removed]
}
