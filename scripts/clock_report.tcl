# usage: CHECK_DEF=FINAL.def [CHECK_SPEF=FINAL.spef] CHECK_CORNER=SS|FF [CHECK_REPORT=SRAM.rpt] openroad -exit clock_report.tcl
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
set corner $::env(CHECK_CORNER)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach vt $thresholds {
  set tag [expr {$vt eq "R" ? "RVT" : ($vt eq "L" ? "LVT" : "SLVT")}]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_2*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
}

set failures 0
foreach clock {dec_clk fab_clk} {
  sta::redirect_string_begin
  report_clock_latency -clocks $clock
  set text [sta::redirect_string_end]
  set rising [lindex [split [string map [list "fall -> fall" \x01] $text] \x01] 0]
  if {![regexp {\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s*([-\d.]+) skew} $rising -> early late skew]} {
    puts "FAIL $clock: no latency in the report"
    incr failures
    continue
  }
  puts [format "clock %s at %s: insertion %.1f to %.1f ps, skew %.1f ps, SRAM clock pins included" \
    $clock $corner $early $late $skew]

  # with a tree the port drives buffers only
  set direct 0
  foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      incr direct
    }
  }
  if {$direct} {
    puts "FAIL $clock has no clock tree: its port drives $direct register or SRAM clock pins"
    incr failures
  }
}

# SRAM clock pins against the mean register arrival of their clock
set report_lines {}
proc note {text} {
  global report_lines
  lappend report_lines $text
}
proc worst_path {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set register_arrivals [dict create]
foreach clock {dec_clk fab_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $ref] || [string match ICG* $ref]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    puts "FAIL $clock clocks no registers"
    incr failures
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  dict set register_arrivals $clock $mean
  dict set register_range $clock [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  note [format "registers of %s at %s: %d, arrival %.1f to %.1f ps, mean %.1f ps" $clock $corner \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}

set srams [get_cells -filter "ref_name =~ fakeram*" *]
if {![llength $srams]} {
  puts "FAIL no SRAM in the design"
  incr failures
}
note ""
note [format "%-36s %-8s %8s %8s  %s" "SRAM at $corner" clock "arrival" "offset" "clock driver (input arrival)"]
set rows {}
foreach sram $srams {
  set name [get_full_name $sram]
  set clock_pin [get_pins -quiet $name/$sram_clock_pin]
  set clocks [expr {[llength $clock_pin] ? [get_property $clock_pin clocks] : {}}]
  if {[llength $clocks] != 1} {
    puts "FAIL $name: clock pin $sram_clock_pin not found or not on exactly one clock"
    incr failures
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  set arrival [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $arrival] || ![dict exists $register_arrivals $clock]} {
    puts "FAIL $name: no arrival at its clock pin"
    incr failures
    continue
  }
  set offset [expr {$arrival - [dict get $register_arrivals $clock]}]

  set driver "none"
  set clock_iterm [[[ord::get_db_block] findInst $name] findITerm $sram_clock_pin]
  foreach iterm [[$clock_iterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [[$iterm getInst] getName]
      set driver [format "%s (%.1f)" $buffer [get_property [get_pins $buffer/A] arrival_max_rise]]
    }
  }
  note [format "%-36s %-8s %8.1f %+8.1f  %s" $name $clock $arrival $offset $driver]
  lassign [dict get $register_range $clock] earliest latest
  if {$sram_clock_within_skew && ($arrival < $earliest || $arrival > $latest)} {
    puts [format "FAIL %s: clock pin at %.1f ps, outside the register arrivals of %s (%.1f to %.1f ps)" \
      $name $arrival $clock $earliest $latest]
    incr failures
  }
  lappend rows [list $name $clock $arrival $offset]
}

# worst paths on both sides of each SRAM
note ""
note [format "%-36s %-17s %9s  %s" "SRAM at $corner" check "slack ps" "path"]
set worst [dict create]
foreach row $rows {
  lassign $row name clock arrival offset
  set checks [list \
    "setup from rd_out" [list -through [get_pins $name/rd_out*] -path_delay max] \
    "setup to addr_in" [list -to [get_pins $name/addr_in*] -path_delay max] \
    "setup to wd_in" [list -to [get_pins $name/wd_in*] -path_delay max] \
    "setup to we_in" [list -to [get_pins $name/we_in] -path_delay max] \
    "setup to ce_in" [list -to [get_pins $name/ce_in] -path_delay max] \
    "hold to inputs" [list -to [get_pins [list $name/addr_in* $name/wd_in* $name/we_in $name/ce_in]] -path_delay min]]
  foreach {check options} $checks {
    set path [worst_path {*}$options]
    if {![llength $path]} {
      puts "FAIL $name: no constrained path for $check"
      incr failures
      continue
    }
    lassign $path slack from to
    note [format "%-36s %-17s %9.1f  %s -> %s" $name $check $slack $from $to]
    set side [lindex $check 0][expr {[string match *rd_out $check] ? " from SRAMs" : " into SRAMs"}]
    if {![dict exists $worst $side] || $slack < [lindex [dict get $worst $side] 0]} {
      dict set worst $side [list $slack $options $name $from $to]
    }
  }
}

foreach side [dict keys $worst] {
  lassign [dict get $worst $side] slack options name from to
  puts [format "SRAM %s at %s: worst slack %.1f ps, %s -> %s" $side $corner $slack $from $to]
  note ""
  note "worst $side at $corner"
  sta::redirect_string_begin
  report_checks {*}$options -format full_clock_expanded -digits 1
  note [sta::redirect_string_end]
}
foreach row $rows {
  lassign $row name clock arrival offset
  puts [format "SRAM clock %s at %s: %.1f ps, %+.1f ps from the mean register arrival of %s" $name $corner $arrival $offset $clock]
}
if {[info exists ::env(CHECK_REPORT)]} {
  set handle [open $::env(CHECK_REPORT) w]
  puts $handle [join $report_lines \n]
  close $handle
  puts "SRAM clock report at $corner written to $::env(CHECK_REPORT)"
} else {
  puts [join $report_lines \n]
}

puts "clock report at $corner: $failures failed"
if {$failures} {
  exit 1
}
