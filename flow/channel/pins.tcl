set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]

proc ports_matching { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# north edge
# Feedback pins sit next to the command table, whose pins face east at the
# west column; the load, table and status pins follow towards the east.
set feedback [ports_matching $block {fb_*}]
set load [ports_matching $block {ld_* start}]
set other_north [ports_matching $block {fpt_* sts_* scan_in* scan_out*}]
set_io_pin_constraint -pin_names $feedback -region "top:18-36"
set_io_pin_constraint -pin_names $load -region "top:36-62"
set_io_pin_constraint -pin_names $other_north -region "top:62-[expr { $width - 2 }]"

# south edge
# The clock loop pins and rst_sync sit at the middle, the low half of the DAC
# word to the west of them and the high half to the east.
set middle [expr { $width / 2 }]
set dac_low {}
set dac_high {}
foreach name [ports_matching $block {dac_word*}] {
  regexp {\[([0-9]+)\]} $name -> bit
  if { $bit < 64 } {
    lappend dac_low $name
  } else {
    lappend dac_high $name
  }
}
set dac [concat $dac_low $dac_high]
set clocks [ports_matching $block {clk_* rst_sync}]
set_io_pin_constraint -pin_names $dac_low -region "bottom:4-[expr { $middle - 4 }]"
set_io_pin_constraint -pin_names $dac_high -region "bottom:[expr { $middle + 4 }]-[expr { $width - 4 }]"
set_io_pin_constraint -pin_names $clocks \
  -region "bottom:[expr { $middle - 3 }]-[expr { $middle + 3 }]"

# west edge, below the bank column
set scan_control [ports_matching $block {scan_clk scan_mode scan_en}]
set_io_pin_constraint -pin_names $scan_control -region "left:4-30"

set placed [concat $feedback $load $other_north $dac $clocks $scan_control]
set unassigned {}
foreach name [ports_matching $block {*}] {
  if { $name ni $placed } {
    lappend unassigned $name
  }
}
if { $unassigned != {} } {
  utl::error FLW 903 "ports without an edge: $unassigned"
}
