set failures {}
set script_dir [file dirname [info script]]

proc failure { text } {
  lappend ::failures $text
  puts "FAIL $text"
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc readable { name path } {
  if { ![file readable $path] } {
    puts "FAIL $name: $path does not exist"
    exit 1
  }
  return $path
}

set corner [setting FLAT_CORNER]
set corner_libraries [dict create slow SS typical TT fast FF]
if { ![dict exists $corner_libraries $corner] } {
  puts "FAIL unknown corner $corner"
  exit 1
}
set development [expr { [info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) == 1 }]
set channel_netlist [readable FLAT_CHANNEL_NETLIST [setting FLAT_CHANNEL_NETLIST]]
set channel_spef [readable FLAT_CHANNEL_SPEF [setting FLAT_CHANNEL_SPEF]]
set tile_netlist [readable FLAT_TILE_NETLIST [setting FLAT_TILE_NETLIST]]

# The tile's own parasitics may be left out only in a development run on an unrouted tile.
if { [info exists ::env(FLAT_TILE_SPEF)] && $::env(FLAT_TILE_SPEF) != "" } {
  set tile_spef [readable FLAT_TILE_SPEF $::env(FLAT_TILE_SPEF)]
} elseif { $development } {
  set tile_spef ""
} else {
  puts "FAIL FLAT_TILE_SPEF is not set"
  exit 1
}

# kit libraries of the corner, three threshold flavours
set library_dir [setting FLAT_LIB_DIR]
set tag [dict get $corner_libraries $corner]
foreach flavour {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set matches [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${version}.lib*]
    if { [llength $matches] != 1 } {
      puts "FAIL no single $group $flavour $tag library in $library_dir"
      exit 1
    }
    read_liberty [lindex $matches 0]
  }
}

# The SRAM macros have a typical view only, which is read at every corner.
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty [readable $macro $library_dir/$macro.lib]
}

if { abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 } {
  puts "FAIL the libraries do not give times in ps"
  exit 1
}

# flat netlist
read_verilog $channel_netlist
read_verilog $tile_netlist
link_design gittern_tile

set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == awg_channel" *] { get_full_name $cell }]]
if { [llength $partitions] != 4 } {
  puts "FAIL [llength $partitions] awg_channel instances in $tile_netlist, 4 expected"
  exit 1
}
foreach partition $partitions {
  if { [llength [get_cells -quiet $partition/*]] == 0 } {
    puts "FAIL $partition is linked as a black box"
    exit 1
  }
}

# parasitics
# Every warning of the reader is a line of the file that was not applied, so it fails the run.
proc read_parasitics { path design args } {
  set handle [open $path]
  set header [read $handle 2000]
  close $handle
  if { ![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $header -> named] || $named != $design } {
    failure "$path is not a SPEF of $design"
    return
  }
  with_output_to_variable messages [list read_spef {*}$args $path]
  set lost [regexp -all -line {^(Warning|Error)} $messages]
  if { $lost > 0 } {
    set names [regexp -all -inline -line {(?:pin|instance|net) (\S+?)(?::\S+)? not found} $messages]
    set names [lsort -unique [lmap {match name} $names { set name }]]
    set first [lindex [regexp -inline -line {^(?:Warning|Error).*$} $messages] 0]
    failure "$lost lines of $path not applied[expr { $args != {} ? " under [lindex $args end]" : "" }], on [llength $names] nets such as [lrange $names 0 2] ($first)"
  }
}

set rc_note [expr { [info exists ::env(FLAT_RC_CORNER)] ? $::env(FLAT_RC_CORNER) : "not stated" }]
foreach partition $partitions {
  read_parasitics $channel_spef awg_channel -path $partition
}

# A net that crosses a partition pin is timed with the tile's piece alone, so the tile SPEF is read as a copy
# that carries each partition's port nets as well.
if { $tile_spef != "" } {
  set joined [file join [setting FLAT_WORK] tile_$corner.spef]
  file mkdir [file dirname $joined]
  if { [catch { exec python3 [file join $script_dir flat_spef.py] --tile $tile_spef --channel $channel_spef \
      --instances {*}$partitions --output $joined } message] } {
    puts "FAIL joining the port nets: $message"
    exit 1
  }
  puts $message
  read_parasitics $joined gittern_tile
}

puts "corner $corner: kit libraries *_${tag}_*, SRAM macros by their typical view"
puts "channel: $channel_netlist, parasitics $channel_spef under [join $partitions {, }]"
if { $tile_spef != "" } {
  puts "tile: $tile_netlist, parasitics $tile_spef, read as $joined with the partitions' port nets"
} else {
  puts "tile: $tile_netlist without parasitics"
  puts "DEVELOPMENT RUN: the top's nets carry no parasitics and the partitions' port nets are left out, so the figures are not results"
}
puts "RC corner of the parasitics: $rc_note"

# Every driver with a load must be annotated, and every load of an annotated driver, in a development run
# only inside the partitions. Outputs left open, such as unused carries, have no wire.
proc has_load { name } {
  set pin [sta::find_pin $name]
  if { $pin == "NULL" } {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net == "" } {
    return 0
  }
  return [expr { [llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0 }]
}

proc check_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  set counted 0
  set kind ""
  set driver_kept 0
  foreach line [split $text "\n"] {
    if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind] } {
      incr counted
      continue
    }
    if { [regexp {^ (\S+)$} $line -> name] } {
      set driver_kept [expr { !$::development || [string match "u_channel_*" $name] }]
      if { $kind == "unannotated" && $driver_kept && [has_load $name] } {
        lappend missing $name
      }
      continue
    }
    if { [regexp {^  (\S+)$} $line -> name] && $kind == "partially unannotated" } {
      if { $driver_kept && (!$::development || [string match "u_channel_*" $name]) } {
        lappend missing $name
      }
      continue
    }
    if { [string trim $line] != "" } {
      failure "unparsed annotation line: $line"
    }
  }
  if { $counted != 2 } {
    failure "parasitic annotation report not understood"
  }
  if { [llength $missing] > 0 } {
    failure "[llength $missing] driver and load pins without parasitics, such as [lrange $missing 0 2]"
  }
}
