source [file dirname [info script]]/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design nitre_ldpc
read_constraints
set_wire_values
set_cell_limits

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# areas of the netlist
set cell_area 0.0
set macro_area 0.0
set swap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> base vt
  if {[info exists base] && [dict exists $scan_pairs $base]} {
    set twin [[ord::get_db] findMaster [dict get $scan_pairs $base]_ASAP7_75t_$vt]
    set swap_area [expr {$swap_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
  unset -nocomplain base vt
}
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
foreach lib [[ord::get_db] getLibs] {
  set found_site [$lib findSite $site]
  if {$found_site ne "NULL"} break
}
set row_height [expr {[$found_site getHeight] / double($dbu)}]

# The core is sized for the routed design, from the scan netlist grown by placement and routing,
# the taps and the macros. The keep-out comes on top, because the plan's measure leaves it out.
set grown_area [expr {($cell_area + $swap_area) * $cell_growth}]
set core_area [expr {($grown_area + $macro_area) / $layout_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set width [expr {sqrt($core_area * $aspect_ratio)}]
  set height [expr {$core_area / $width}]
  set taps [expr {ceil($height / $row_height) * (ceil($width / $tap_distance) + 2)}]
  set core_area [expr {($grown_area + $taps * $tap_area + $macro_area) / $layout_utilization + $keepout_size * $keepout_size}]
}
set height [expr {max($height, $least_core_height)}]
# the nearest step keeps the outline at 3:2, which rounding up can break by a row pair
set height [expr {max(round($height / $height_step), ceil($least_core_height / $height_step)) * $height_step}]
# the width comes from the area rather than the aspect ratio, so that the height step does not
# leave the routed design a point or two short of the target
set width [expr {ceil($core_area / $height / $macro_x_step) * $macro_x_step}]
# a level whose outline is fixed keeps it, whatever the netlist
if {[info exists fixed_core]} {
  lassign $fixed_core width height
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $width}]
set core_y1 [expr {$core_y0 + $height}]
puts [format "floorplan: cells %.1f um2, scan swap %.1f, macros %.1f, core %.3f x %.3f um" \
  $cell_area $swap_area $macro_area $width $height]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# macro columns
set macro_width [dict create]
foreach {ending master column place orient} $macro_plan {
  set size [[[ord::get_db] findMaster $master] getWidth]
  if {![dict exists $macro_width $column] || [dict get $macro_width $column] < $size} {
    dict set macro_width $column $size
  }
}
set macro_total 0.0
dict for {column size} $macro_width {
  set macro_total [expr {$macro_total + $size / double($dbu)}]
}
set channel_total [tcl::mathop::+ {*}[dict values $channel_widths]]
set channel_scale [expr {($width - $macro_total) / $channel_total}]
set x $core_x0
foreach column $column_order {
  set column_x($column) $x
  if {[dict exists $channel_widths $column]} {
    set x [expr {$x + [dict get $channel_widths $column] * $channel_scale}]
  } else {
    set x [expr {$x + [dict get $macro_width $column] / double($dbu)}]
  }
}

# macros, found by master and instance name ending
set stack_top [dict create]
foreach {ending master column place orient} $macro_plan {
  set pattern "(^|\[./\])[string map {/ {[./]}} $ending]\$"
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master end in $ending"
  }
  set inst [lindex $found 0]
  set macro_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set macro_x [expr {round($column_x($column) / $macro_x_step) * $macro_x_step}]
  switch -glob $place {
    north {
      set macro_y [expr {$core_y1 - $macro_height}]
    }
    south {
      set macro_y $core_y0
    }
    stack* {
      set macro_y [expr {[dict exists $stack_top $column] ? [dict get $stack_top $column] + $stack_gap : $core_y0}]
      dict set stack_top $column [expr {$macro_y + $macro_height}]
    }
  }
  place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# process-monitor keep-out at the north-east corner
set keepout [list [expr {$core_x1 - $keepout_size}] [expr {$core_y1 - $keepout_size}] $core_x1 $core_y1]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keep_x0 keep_y0 keep_x1 keep_y1
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

# Rows under the keep-out are shortened here, because the row cutting of the tap step only
# looks at macros, and rails there would break the M1 to M7 blockage.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box xMax] <= $keep_x0} continue
  set site_master [$row getSite]
  set sites [expr {($keep_x0 - [$box xMin]) / [$site_master getWidth]}]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master $origin_x $origin_y $orient HORIZONTAL $sites [$site_master getWidth]
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by edge, the east ones below the keep-out
set_io_pin_constraint -group -order -region left:* -pin_names \
  {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser s_axis_tdata[*]}
set east_top [expr {$core_y1 - $keepout_size - $pin_keepout_gap}]
set_io_pin_constraint -region right:0-$east_top -pin_names \
  {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tready sr_data[*] sr_valid sr_ready}
set_io_pin_constraint -region bottom:* -pin_names \
  {dec_rst_n fab_rst_n scan_en scan_in[*] scan_out[*]}
# dec_clk enters below the lane channel, fab_clk midway between the west strip and the east channel
set lane_center [expr {($column_x(lane) + $column_x(layer_buffers)) / 2}]
set fabric_center [expr {($core_x0 + $core_x1) / 2}]
place_pin -pin_name dec_clk -layer $pin_layer_vertical -location [list $lane_center 0] -force_to_die_boundary
place_pin -pin_name fab_clk -layer $pin_layer_vertical -location [list $fabric_center 0] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 5

save_stage floorplan
