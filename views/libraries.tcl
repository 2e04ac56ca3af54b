source flow/settings.tcl

# kit libraries of each corner, as the flow reads them; the SRAMs have a typical view only,
# which serves at every corner
proc read_kit_libraries {corners} {
  global lib_dir thresholds macro_masters
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach view_corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
    foreach vt $thresholds {
      set tag [expr {$vt eq "R" ? "RVT" : ($vt eq "L" ? "LVT" : "SLVT")}]
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}$corner_option [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}_${view_corner}_nldm_2*.lib.gz] 0]
      }
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${tag}_${view_corner}_nldm_220123.lib
    }
    foreach macro $macro_masters {
      read_liberty {*}$corner_option $lib_dir/$macro.lib
    }
  }
}
