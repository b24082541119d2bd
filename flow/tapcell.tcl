set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_distance 25

cut_rows -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# rows in keep-outs
# A hard placement blockage marks a channel that holds no cells at all, taps
# included, so the row pieces within its width are removed before the taps
# go in.
set keepouts {}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if { ![$blockage isSoft] && ($density == 0.0 || $density >= 100.0) && [$blockage getInstance] == "NULL" } {
    lappend keepouts [$blockage getBBox]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    if { [$box xMin] >= [$keepout xMin] && [$box xMax] <= [$keepout xMax]
         && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax] } {
      odb::dbRow_destroy $row
      break
    }
  }
}

tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# short rows
# Rows narrower than about 14 um beside a macro get no taps from tapcell.
# Each row left without one gets a tap at both ends and every tap distance.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $tap_master } {
    set tap_box [$inst getBBox]
    dict lappend taps_by_row [$tap_box yMin] [list [$tap_box xMin] [$tap_box xMax]]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tap_width [$tap_master getWidth]
set step [ord::microns_to_dbu $tap_distance]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if { [dict exists $taps_by_row [$box yMin]] } {
    foreach span [dict get $taps_by_row [$box yMin]] {
      lassign $span x_min x_max
      if { $x_min >= [$box xMin] && $x_max <= [$box xMax] } {
        set covered 1
        break
      }
    }
  }
  if { $covered } {
    continue
  }
  set positions [list [$box xMin] [expr { [$box xMax] - $tap_width }]]
  for { set x [expr { [$box xMin] + $step }] } { $x < [$box xMax] - $tap_width } { incr x $step } {
    lappend positions [expr { [$box xMin] + ($x - [$box xMin]) / $site_width * $site_width }]
  }
  foreach x [lsort -integer -unique $positions] {
    set inst [odb::dbInst_create $block $tap_master "SHORT_ROW_TAP_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
  }
}
utl::info FLW 904 "placed $added taps in short rows"
