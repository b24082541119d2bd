set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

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

# south edge
# Each DAC word and its forwarded clock lie under their own partition.
set placed {}
set step [expr { $::env(CHANNEL_WIDTH) + $::env(CHANNEL_GAP) }]
for { set index 0 } { $index < 4 } { incr index } {
  set x1 [expr { $::env(WEST_COLUMN) + $index * $step + 2 }]
  set x2 [expr { $x1 + $::env(CHANNEL_WIDTH) - 4 }]
  set names [ports_matching $block [list "dac${index}_word*" "dac${index}_clk"]]
  set_io_pin_constraint -pin_names $names -region "bottom:$x1-$x2"
  lappend placed {*}$names
}
set middle [expr { $width / 2 }]
set names [ports_matching $block {clk_smp}]
set_io_pin_constraint -pin_names $names -region "bottom:[expr { $middle - 2 }]-[expr { $middle + 2 }]"
lappend placed {*}$names

# north edge, at the middle beside fb_router and timebase
set names [ports_matching $block {fb_state* fb_valid start_strobe fb_clk tile_ready}]
set_io_pin_constraint -pin_names $names -region "top:[expr { $middle - 20 }]-[expr { $middle + 20 }]"
lappend placed {*}$names

# west edge
# The table banks stand at the middle of the west edge. AHB takes the span
# above them, reset and scan the span below.
set bank_half 44
set names [ports_matching $block {h*}]
set_io_pin_constraint -pin_names $names \
  -region "left:[expr { $height / 2 + $bank_half }]-[expr { $height - 4 }]"
lappend placed {*}$names
set names [ports_matching $block {rst_n scan_*}]
set_io_pin_constraint -pin_names $names -region "left:8-[expr { $height / 2 - $bank_half }]"
lappend placed {*}$names

set unassigned {}
foreach name [ports_matching $block {*}] {
  if { $name ni $placed } {
    lappend unassigned $name
  }
}
if { $unassigned != {} } {
  utl::error FLW 952 "ports without an edge: $unassigned"
}
