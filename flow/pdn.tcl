source [file dirname [info script]]/setup.tcl
load_stage floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M2 and M8 run the same way, so sparse M5 straps join the rails to the mesh.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $core_strap_width -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks through V6 need the wider cut pitch, and so do the vias between M8 and M9. A stack
# under the full width of an M8 strap leaves M6 pads of 1.5 um, beyond the 640 nm that M6 may be
# wide, and V7 rows past the M7 pad, so each stack keeps to seven rows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_via_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 over every macro reaches its M4 supply pins and climbs to the M8 mesh.
# The macro grid stops short of the row halo, so the core straps still reach the first rail.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name macros -macro -cells [join $macro_masters |] -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_via_rows

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/pdn_$net.rpt
}

save_stage pdn
