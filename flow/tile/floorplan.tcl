set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die_bottom [ord::dbu_to_microns [[$block getDieArea] yMin]]

proc instances_of_master { block master_name } {
  set found [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

# partitions
# In channel order from west to east on the south strip, unmirrored, so that
# every copy has its DAC pins on the south edge above its own tile pins.
set partitions [instances_of_master $block awg_channel]
if { [llength $partitions] != 4 } {
  utl::error FLW 950 "expected 4 channel partitions, found [llength $partitions]"
}
set partition_width [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getHeight]]
set partition_bottom [expr { $die_bottom + $::env(SOUTH_STRIP) }]
set partition_top [expr { $partition_bottom + $partition_height }]
set step [expr { $partition_width + $::env(CHANNEL_GAP) }]
foreach inst $partitions index {0 1 2 3} {
  set x [expr { $core_left + $::env(WEST_COLUMN) + $index * $step }]
  place_macro -macro_name [$inst getName] -location [list $x $partition_bottom] -orientation R0 -exact
}

# channels
# No cell at all in the channels between partitions, so the rows there are
# removed at the tap step. The blockage reaches over the row halo.
set halo $::env(MACRO_ROWS_HALO_Y)
for { set index 0 } { $index < 3 } { incr index } {
  set x1 [expr { $core_left + $::env(WEST_COLUMN) + $index * $step + $partition_width }]
  set x2 [expr { $x1 + $::env(CHANNEL_GAP) }]
  create_blockage -region [list $x1 [expr { $partition_bottom - $halo }] $x2 [expr { $partition_top + $halo }]]
}

# table banks
# Stacked at the middle of the west column, flush with the west edge and
# mirrored so that their pins face east into the AHB and table logic.
set banks [instances_of_master $block fakeram_256x64]
if { [llength $banks] != 2 } {
  utl::error FLW 951 "expected 2 table banks, found [llength $banks]"
}
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set middle [expr { ($core_bottom + $core_top) / 2 }]
set bank_row [expr { round(($middle - $bank_height) / 2.16) * 2.16 }]
# The banks' supply pins on M4 run along their top and bottom edges, so abutting banks would break M4 spacing.
set bank_gap 1.08
foreach inst $banks index {1 0} {
  place_macro -macro_name [$inst getName] \
    -location [list $core_left [expr { $bank_row + $index * ($bank_height + $bank_gap) }]] -orientation MY
}

# M7 kept free
# A third of the M7 tracks over the whole tile are left to the chip's buses:
# in every 5.184 um (81 tracks) the middle 27 tracks are blocked.
set layer [$tech findLayer M7]
set period [ord::microns_to_dbu 5.184]
set third [ord::microns_to_dbu 1.728]
set die [$block getDieArea]
for { set x [$die xMin] } { $x + $period <= [$die xMax] } { incr x $period } {
  odb::dbObstruction_create $block $layer [expr { $x + $third }] [$die yMin] \
    [expr { $x + 2 * $third }] [$die yMax]
}
