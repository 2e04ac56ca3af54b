source [file dirname [info script]]/setup.tcl
load_stage $::env(FLOW_STAGE)
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# Object queries as they stand in the constraints, each taken whole, braces and all.
proc queries_in {text} {
  set found {}
  set start 0
  while {[set start [string first {[get_} $text $start]] >= 0} {
    set depth 0
    set braces 0
    for {set index $start} {$index < [string length $text]} {incr index} {
      set char [string index $text $index]
      if {$char eq "\{"} { incr braces }
      if {$char eq "\}"} { incr braces -1 }
      if {$braces == 0 && $char eq "\["} { incr depth }
      if {$braces == 0 && $char eq "\]"} {
        incr depth -1
        if {$depth == 0} break
      }
    }
    lappend found [string range $text [expr {$start + 1}] [expr {$index - 1}]]
    set start [expr {$index + 1}]
  }
  return $found
}

set handle [open $::env(FLOW_SDC)]
set constraints [read $handle]
close $handle

# every query of the constraints finds something
foreach query [queries_in $constraints] {
  set patterns [list $query]
  if {[regexp {^(get_\w+)\s+([^-].*)$} $query -> command rest]} {
    set patterns [lmap pattern [lindex [uplevel #0 [list subst $rest]] 0] { list $command $pattern }]
  }
  foreach single $patterns {
    if {[catch {uplevel #0 $single} objects]} {
      fail "constraint query '$single' fails: $objects"
    } elseif {![llength $objects]} {
      fail "constraint query '$single' matches nothing"
    }
  }
}

# every exception covers paths
foreach line [split $constraints \n] {
  if {![regexp {^\s*(set_false_path|set_max_delay|set_multicycle_path)\s+(.*)$} $line -> command arguments]} continue
  set words [uplevel #0 [list subst $arguments]]
  # A hold exception covers the same launch and capture pairs as setup, which the timer lists.
  set query {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-from -to -through}} {
      lappend query $word [lindex $words [incr index]]
    }
  }
  set paths [find_timing_paths -path_delay max -unconstrained {*}$query -group_path_count 1]
  if {![llength $paths]} {
    fail "exception matches no path: $line"
  }
}

# no unconstrained endpoint
# An endpoint whose hold is false by a written exception still counts when its setup is bounded.
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [split $setup_report \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  set bounded [find_timing_paths -path_delay max -to $pins -group_path_count 1]
  if {![llength $bounded] || [get_property [lindex $bounded 0] slack] > 1e20} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

# macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro [$inst getName] is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid} {
      fail "macro [$inst getName] is off the manufacturing grid"
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {$::env(FLOW_STAGE) ne "gplace" && [catch {check_placement} result]} {
  fail "check_placement: $result"
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}[expr {$::env(FLOW_STAGE) eq "gplace" ? "-floorplanning" : ""}]} result]} {
    fail "supply net $net: $result"
  }
}

puts "flow checks of $::env(FLOW_STAGE) in mode $::env(FLOW_MODE): $failures failed"
if {$failures} {
  exit 1
}
