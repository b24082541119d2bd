read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_INPUT_DEF)
set block [ord::get_db_block]

# supply connections and dont_touch marks, which the DEF does not carry
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set file [open $::env(ECO_KEEP)]
foreach line [split [read $file] \n] {
  if { $line eq "" } {
    continue
  }
  set kind [lindex [split $line] 0]
  set name [string range $line [string length "$kind "] end]
  set object [expr { $kind eq "inst" ? [$block findInst $name] : [$block findNet $name] }]
  if { $object eq "NULL" } {
    error "dont_touch $kind $name is not in the design"
  }
  $object setDoNotTouch 1
}
close $file

# checks
check_placement
set faults 0
if { ![design_is_routed -verbose] } {
  puts "eco: nets left unrouted"
  incr faults
}
drt::check_drc -output_file $::env(ECO_DRC_REPORT)
if { [file size $::env(ECO_DRC_REPORT)] > 0 } {
  puts "eco: router DRC markers in $::env(ECO_DRC_REPORT)"
  incr faults
}
set antennas [check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]
if { $antennas > 0 } {
  puts "eco: $antennas antenna violations"
  incr faults
}
if { $faults } {
  error "the ECO'd layout fails $faults checks"
}

write_db $::env(ECO_OUTPUT)
