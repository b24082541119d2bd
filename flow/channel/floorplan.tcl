set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top_dbu [$core yMax]

proc instances_of_master { block master_name } {
  set found [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

# waveform banks
# Two columns flush with the west and east edges. The macro pins sit on its
# west side, so the west column is mirrored to face its pins into the centre.
set banks [instances_of_master $block fakeram_256x128]
if { [llength $banks] != 4 } {
  utl::error FLW 901 "expected 4 waveform banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# The south band of 30.24 um holds sum_gearbox and the output registers, the
# banks stack above it, and the control logic fills the band above the banks.
set bank_floor 30.24
set east_column [expr { $core_right - $bank_width }]

# Abutted banks put a pin wire at the top of the lower bank against the
# supply rail at the bottom of the upper one (M4 spacing), so they stand
# 0.96 um apart, which keeps the pins on the M4 tracks.
set bank_gap 0.96
foreach inst $banks slot {0 1 2 3} {
  set row [expr { 1 - $slot % 2 }]
  set y [expr { $bank_floor + $row * ($bank_height + $bank_gap) }]
  if { $slot < 2 } {
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_column $y] -orientation R0
  }
}
set bank_top [expr { $bank_floor + 2 * $bank_height + $bank_gap }]

# command table
# At the north-west corner, pins facing east, next to seq_core and the
# feedback pins: the branch path into its address pins is one clk_seq cycle.
set tables [instances_of_master $block fakeram_256x64]
if { [llength $tables] != 1 } {
  utl::error FLW 902 "expected 1 command table, found [llength $tables]"
}
set table [lindex $tables 0]
set table_height [ord::dbu_to_microns [[$table getMaster] getHeight]]
set table_width [ord::dbu_to_microns [[$table getMaster] getWidth]]

# The table's top lies on the last whole M4 pitch inside the core, so that its pins stay on the M4 tracks.
set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set table_top [ord::dbu_to_microns [expr { $core_top_dbu / $m4_pitch * $m4_pitch }]]
place_macro -macro_name [$table getName] \
  -location [list $core_left [expr { $table_top - $table_height }]] -orientation MY

# hold buffer room
# Every macro input needs about 50 ps of hold at each corner. Soft blockages
# along the pin edges keep the global placer out of a 4 um strip, which the
# hold buffers of the later repairs then fill next to the pins. They start
# past the halo and the end caps, which must not lie under them.
set gap [expr { $::env(MACRO_ROWS_HALO_X) + 0.5 }]
set strip 4.0
set west_pins [expr { $bank_width + $gap }]
set east_pins [expr { $east_column - $gap }]
set table_pins [expr { $table_width + $gap }]
create_blockage -soft -region [list $west_pins $bank_floor [expr { $west_pins + $strip }] $bank_top]
create_blockage -soft -region [list [expr { $east_pins - $strip }] $bank_floor $east_pins $bank_top]
create_blockage -soft -region [list $table_pins [expr { $table_top - $table_height }] \
  [expr { $table_pins + $strip }] $table_top]
