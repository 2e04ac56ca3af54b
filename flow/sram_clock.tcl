# SRAM clock buffer sizing against the mean register arrival, used by the clock tree step on
# placement estimates and again after global routing on its estimates

proc late_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    error "sram clock: no rising arrival at [get_full_name $pin] at $corner"
  }
  return $late
}

# the mean and range over every register clock pin of each clock (SRAMs and clock gates left out)
proc measure_register_means {} {
  global register_mean register_range timing_corners
  foreach clock {dec_clk fab_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match fakeram* $ref] || [string match ICG* $ref]} continue
      lappend pins $pin
    }
    foreach corner $timing_corners {
      set total 0.0
      set earliest ""
      set latest ""
      foreach pin $pins {
        set arrival [late_arrival $pin $corner]
        set total [expr {$total + $arrival}]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
      set register_mean($clock,$corner) [expr {$total / [llength $pins]}]
      set register_range($clock,$corner) [list $earliest $latest]
      puts [format "sram clock: mean register arrival of %s at %s %.1f ps over %d clock pins" \
        $clock $corner $register_mean($clock,$corner) [llength $pins]]
    }
  }
}

proc sram_offset {clock_pin clock} {
  global register_mean timing_corners
  set worst 0.0
  foreach corner $timing_corners {
    set offset [expr {[late_arrival $clock_pin $corner] - $register_mean($clock,$corner)}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# The copy takes the feed and size whose arrival at the SRAM clock pin comes nearest the mean
# register arrival of its clock, at the worse of the corners.
proc size_sram_clock_buffer {copy inst feeds estimate} {
  global sram_clock_pin sram_clock_buffers
  set clock_pin [get_pins [$inst getName]/$sram_clock_pin]
  set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
  regexp {_ASAP7_75t_\w+$} [[$copy getMaster] getName] suffix
  set best ""
  foreach feed $feeds {
    if {[[$copy findITerm A] getNet] ne $feed} {
      [$copy findITerm A] disconnect
      [$copy findITerm A] connect $feed
    }
    estimate_parasitics -$estimate
    foreach size $sram_clock_buffers {
      set master [[ord::get_db] findMaster $size$suffix]
      if {$master eq "NULL"} continue
      $copy swapMaster $master
      set offset [sram_offset $clock_pin $clock]
      if {$best eq "" || abs($offset) < abs($best_offset)} {
        set best $master
        set best_feed $feed
        set best_offset $offset
      }
    }
  }
  if {[[$copy findITerm A] getNet] ne $best_feed} {
    [$copy findITerm A] disconnect
    [$copy findITerm A] connect $best_feed
  }
  $copy swapMaster $best
  estimate_parasitics -$estimate
  set best_offset [sram_offset $clock_pin $clock]
  puts [format "sram clock: %s clock buffer %s on %s, %+.1f ps from the mean register arrival of %s at the worse corner (%s estimate)" \
    [$inst getName] [$best getName] [$best_feed getName] $best_offset $clock $estimate]
}

# whether an SRAM clock pin arrives inside the register arrivals of its clock at every corner
proc sram_clock_inside {clock_pin clock} {
  global register_range timing_corners
  foreach corner $timing_corners {
    lassign $register_range($clock,$corner) earliest latest
    set arrival [late_arrival $clock_pin $corner]
    if {$arrival < $earliest || $arrival > $latest} {
      return 0
    }
  }
  return 1
}

# On the extracted route, each SRAM whose clock pin arrives outside the register arrivals gets
# the buffer size nearest the mean, placed legally, and every net of a changed or moved cell
# loses its wires for the router to draw again. Returns the number of buffers changed.
proc resize_outlying_sram_clock_buffers {} {
  global sram_clock_pin sram_clock_buffers
  set block [ord::get_db_block]
  measure_register_means
  set outlying {}
  foreach copy [$block getInsts] {
    if {![string match sram_clkbuf_* [$copy getName]]} continue
    foreach iterm [[[$copy findITerm Y] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set clock_pin [get_pins [$inst getName]/$sram_clock_pin]
        set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
        if {![sram_clock_inside $clock_pin $clock]} {
          lappend outlying $copy $inst $clock_pin $clock
        }
      }
    }
  }
  if {![llength $outlying]} {
    puts "sram clock: every SRAM clock pin inside the register arrivals on the extracted route"
    return 0
  }

  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  set changed {}
  foreach {copy inst clock_pin clock} $outlying {
    set before [$copy getMaster]
    regexp {_ASAP7_75t_\w+$} [$before getName] suffix
    set best ""
    foreach size $sram_clock_buffers {
      set master [[ord::get_db] findMaster $size$suffix]
      if {$master eq "NULL"} continue
      $copy swapMaster $master
      set offset [sram_offset $clock_pin $clock]
      if {$best eq "" || abs($offset) < abs($best_offset)} {
        set best $master
        set best_offset $offset
      }
    }
    $copy swapMaster $best
    puts [format "sram clock: %s outside the register arrivals, buffer %s -> %s, %+.1f ps from the mean at the worse corner" \
      [$inst getName] [$before getName] [$best getName] $best_offset]
    if {$best ne $before} {
      lappend changed $copy
    }
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] >= 0 || [dict get $places [$inst getName]] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
          lappend touched $net
        }
      }
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "sram clock: [llength $changed] buffers changed, wires of [llength $touched] nets removed"
  return [llength $changed]
}
