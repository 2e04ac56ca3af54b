# usage: CHECK_DEF=FINAL.def [CHECK_SPEF=FINAL.spef] CHECK_CORNER=SS|FF openroad -exit clock_report.tcl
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

puts "clock report at $corner: $failures failed"
if {$failures} {
  exit 1
}
