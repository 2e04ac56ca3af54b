source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/$stage.def

# supplies would hide the cells at this size
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/$stage.png
