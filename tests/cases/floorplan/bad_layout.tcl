# A layout that breaks the floorplan rules in four ways, each of which the check must report.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {u_app_bank0[./]u_ram$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
  }
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$core xMax] - 5000}] [expr {[$core yMax] - 5000}]
    break
  }
}
set pin [lindex [[$block findBTerm m_axis_tvalid] getBPins] 0]
$pin setPlacementStatus PLACED
set box [$pin getBBox]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm m_axis_tvalid]]
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M5] 100000 0 100024 100
$pin setPlacementStatus PLACED
set net [[$block findBTerm scan_in\[3\]] getNet]
foreach iterm [$net getITerms] {
  $iterm disconnect
}
