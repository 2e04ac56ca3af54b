set timing_corners [list SS FF]
source [file dirname [info script]]/setup.tcl
file mkdir $eco_dir/reports
eco_load swap
eco_timing_setup
set eco_setup_options {}
set eco_hold_options {}
run_hook eco_repair_options

proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc report_timing_summary {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

set before [cell_state]
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $eco_dir/reports/repair_congestion.rpt
estimate_parasitics -global_routing
report_timing_summary

# repairs act on violators only, with the kit's dont-use list and raised RC
global_route -start_incremental
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options

# Area: cells far from any failing path go one size down where the kit has a smaller cell of the
# same function. Clock cells, flops and hold buffers keep their size.
report_utilization
if {[area_over_goal] > 0} {
  set banned [dict create]
  foreach name [banned_masters] {
    dict set banned $name 1
  }
  set downsized 0
  set saved 0.0
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
    if {[regexp {^(HB|TAP|FILL|DECAP|CKINV|ICG|TIE)} $name]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack < $recover_slack || abs($slack) > 1e20} continue
    set lib_cell [lindex [get_lib_cells */$name] 0]
    set smaller ""
    set width [$master getWidth]
    foreach candidate [sta::find_equiv_cells $lib_cell] {
      set candidate_name [get_name $candidate]
      if {[dict exists $banned $candidate_name] || [string match "*x1p*" $candidate_name] || [string match "HB*" $candidate_name]} continue
      if {[string range $candidate_name [string first _ASAP7 $candidate_name] end] ne [string range $name [string first _ASAP7 $name] end]} continue
      set candidate_master [[ord::get_db] findMaster $candidate_name]
      if {$candidate_master eq "NULL"} continue
      set candidate_width [$candidate_master getWidth]
      if {$candidate_width < $width && ($smaller eq "" || $candidate_width > [$smaller getWidth])} {
        set smaller $candidate_master
      }
    }
    if {$smaller eq ""} continue
    set saved [expr {$saved + ($width - [$smaller getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    $inst swapMaster $smaller
    incr downsized
  }
  puts [format "repair: %d cells downsized for %.1f um2" $downsized $saved]
  estimate_parasitics -global_routing
  repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
  repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
  repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
}

# Only new and changed cells move: every other cell is locked through the legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -congestion_report_file $eco_dir/reports/repair_congestion_after.rpt

estimate_parasitics -global_routing
report_timing_summary
report_banned
report_utilization
report_changes
eco_save repair
