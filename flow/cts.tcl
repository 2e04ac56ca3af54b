set timing_corners [list SS FF]
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/sram_clock.tcl
load_stage place
read_constraints 1
set_wire_values
set_cell_limits
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set scan_step none
source [file dirname [info script]]/scan.tcl

# Walks up from a clock net through buffers and inverters to the clock port. Returns the port
# and the number of inversions, or nothing where a clock gate or other cell stands in between.
proc buffered_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      return {}
    }
    if {[string match *INV* [$master getName]]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# SRAM clock pins come off the root before the tree, so that the tree builder does not give the
# macros a tree of their own. They are hung on the nearest register leaf afterwards, which gives
# each SRAM the insertion delay of the flops around it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $sram_clock_pin]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  set root [buffered_root $net]
  if {![llength $root] || [lindex $root 1] % 2} {
    error "cts: clock pin of [$inst getName] is not on a plain branch of a clock port"
  }
  lappend sram_clocks $inst [lindex $root 0]
  $pin disconnect
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

clock_tree_synthesis -max_skew $clock_max_skew

# register leaves: nets of the tree that drive flop clock pins and descend from a port unbroken
set leaves {}
foreach net [$block getNets] {
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {!$flops} continue
  set root [buffered_root $net]
  if {![llength $root] || [lindex $root 1] % 2} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net [lindex $root 0] {*}[$iterm getAvgXY]]
    }
  }
}

set sram_copies 0
set sram_copies_made {}
foreach {inst port} $sram_clocks {
  set pin [$inst findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net root valid x y
    if {$root ne $port} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of $port for [$inst getName]"
  }

  # A leaf buffer slowed down its flops' clock edges with an SRAM pin on its net, so each SRAM gets
  # a copy of the leaf buffer at its pin, fed from the same branch, and keeps the leaf's delay.
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set branch [[$leaf_buffer findITerm A] getNet]
  set copy [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clkbuf_[incr sram_copies]"]
  $copy setLocation $pin_x $pin_y
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block "sram_clknet_$sram_copies"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $branch
  [$copy findITerm Y] connect $copy_net
  $pin connect $copy_net
  lappend sram_copies_made $copy $inst
  puts [format "cts: %s clocked by a copy of %s, which stands %.1f um away" [$inst getName] \
    [$leaf_buffer getName] [expr {$best_distance / double([$block getDefUnits])}]]
}
global_connect

if {$scan_leaf_order} {
  set scan_step leaves
  source [file dirname [info script]]/scan.tcl
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each SRAM's clock buffer takes the feed and size whose arrival at the pin comes nearest the
# mean register arrival of its clock at SS and FF together. The feed is the leaf's branch or the
# net one buffer above it, since a copy on the branch, placed at the macro, cannot arrive earlier
# than the leaf.
if {$sram_clock_sizing} {
  measure_register_means
  foreach {copy inst} $sram_copies_made {
    set branch [[$copy findITerm A] getNet]
    set feeds [list $branch]
    foreach iterm [$branch getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set above [[[$iterm getInst] findITerm A] getNet]
        if {$above ne "NULL" && ![llength [$above getBTerms]]} {
          lappend feeds $above
        }
      }
    }
    size_sram_clock_buffer $copy $inst $feeds placement
  }
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage cts
