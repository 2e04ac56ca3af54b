source flow/settings.tcl
read_db $::env(VIEWS_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

write_abstract_lef $::env(VIEWS_OUT)

# outline, keep-out and ports as the database holds them, for the fix-up and the check
set handle [open $::env(VIEWS_FACTS) w]
puts $handle "die [microns [$block getDieArea]]"
puts $handle "core [microns [$block getCoreArea]]"
puts $handle "keepout_size $keepout_size"
foreach layer [[[ord::get_db] getTech] getLayers] {
  puts $handle "layer [$layer getName] [$layer getType]"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $handle "obstruction [[$box getTechLayer] getName] [microns $box]"
}
foreach bterm [$block getBTerms] {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts $handle "port [$bterm getName] [$bterm getSigType] [$bterm getIoType] [lsort -unique $layers]"
}
close $handle
