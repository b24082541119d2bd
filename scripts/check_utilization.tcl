# Run by check_utilization.py, which sets MEASURE_DEF and MEASURE_LEFS and
# reads the MEASURE lines.
foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
if { [catch { read_def $::env(MEASURE_DEF) } message] } {
  puts "MEASURE error cannot read $::env(MEASURE_DEF): $message"
  exit 1
}
set block [ord::get_db_block]
proc um { value } {
  return [ord::dbu_to_microns $value]
}

report_design_area
puts "MEASURE design_area [expr { [rsz::design_area] * 1e12 }]"
puts "MEASURE utilization [rsz::utilization]"

foreach name {die core} box [list [$block getDieArea] [$block getCoreArea]] {
  puts "MEASURE $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts "MEASURE macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient]\
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}
puts "MEASURE unplaced $unplaced"
puts "MEASURE end"
