# ----------------------------------------------------------------------------
# misplaced.tcl
# Floorplan faults that check_floorplan.tcl must report
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# store turned on its side and pulled off the core edge
foreach inst [$block getInsts] {
  if {[string match u_fft_engine* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + 5 * $micron}]
    break
  }
}

# an AHB pin moved over the first burst buffer
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set buffer_x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    break
  }
}
set bterm  [$block findBTerm hsel]
set pin    [lindex [$bterm getBPins] 0]
set box    [lindex [$pin getBoxes] 0]
set layer  [$box getTechLayer]
set width  [$box getDX]
set height [$box getDY]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
set y [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer [expr {$buffer_x - $width / 2}] [expr {$y - $height}] \
  [expr {$buffer_x - $width / 2 + $width}] $y
$pin setPlacementStatus PLACED

# one scan link cut
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# pin channels no longer blocked
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}
