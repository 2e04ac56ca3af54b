# usage: gatesyn tools/synth.tcl OUT_DIR SDC FILE...
lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
file mkdir $out_dir

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set threads [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 4}]
set_thread_count $threads

# slow corner, three thresholds, macros last
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}

# Flops without a scan twin are barred, and scan flops come in later by swap.
set barred {DFFHQx4_* DFFLQx4_* SDF*}
if {[info exists env(FLOW_KIT)] && $env(FLOW_KIT) ne ""} {
  set handle [open $env(FLOW_KIT)/dont_use.txt]
  lappend barred {*}[read $handle]
  close $handle
}
# and the thresholds that the level leaves out of synthesis (FLOW_SYNTH_DONT_USE, patterns)
if {[info exists env(FLOW_SYNTH_DONT_USE)]} {
  lappend barred {*}$env(FLOW_SYNTH_DONT_USE)
}
set_dont_use $barred

# registers as written, stored in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {dec_rst_n fab_rst_n}
# top parameters for a trial, such as LANES=16
set parameters {}
if {[info exists env(FLOW_PARAMETERS)]} {
  foreach setting $env(FLOW_PARAMETERS) {
    lappend parameters -parameter $setting
  }
}
read_rtl -top nitre_ldpc {*}$parameters $sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/nitre_ldpc.v
