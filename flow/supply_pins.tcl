# The followpin rails end on the die edge, and the grid makes block pins of
# those ends. Only the shapes on the supply pin layer stay pins.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer $::env(SUPPLY_PIN_LAYER)]
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] ni {POWER GROUND} } {
    continue
  }
  set kept {}
  set dropped 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] == $layer } {
        lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr dropped
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if { $kept == {} } {
    utl::error FLW 941 "[$bterm getName] has no pin on $::env(SUPPLY_PIN_LAYER)"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $kept {
    odb::dbBox_create $bpin $layer {*}$shape
  }
  $bpin setPlacementStatus FIRM
  utl::info FLW 940 "[$bterm getName]: [llength $kept] pin shapes on $::env(SUPPLY_PIN_LAYER), $dropped dropped"
}
