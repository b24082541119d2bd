set failures {}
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

proc readable { path } {
  if { ![file readable $path] } {
    puts "FAIL $path does not exist"
    exit 1
  }
  return $path
}

set side [setting HANDOFF_SIDE]
set corner [setting HANDOFF_CORNER]
set design [setting HANDOFF_DESIGN]
set table_file [setting HANDOFF_TABLE]
set corner_libraries [dict create slow SS typical TT fast FF]
if { $side ni {project handoff} || ![dict exists $corner_libraries $corner] } {
  puts "FAIL HANDOFF_SIDE must be project or handoff and HANDOFF_CORNER slow, typical or fast"
  exit 1
}

# kit, macros and the partition view of the corner
foreach lef [setting HANDOFF_LEFS] {
  read_lef [readable $lef]
}
set library_dir [setting HANDOFF_LIB_DIR]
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
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty [readable $library_dir/$macro.lib]
}
if { [info exists ::env(HANDOFF_PARTITION_LIBERTY)] && $::env(HANDOFF_PARTITION_LIBERTY) != "" } {
  read_liberty [readable $::env(HANDOFF_PARTITION_LIBERTY)]
}

read_verilog [readable [setting HANDOFF_NETLIST]]
link_design $design
with_output_to_variable messages { read_spef [readable [setting HANDOFF_SPEF]] }
if { [regexp -all -line {^(Warning|Error)} $messages] > 0 } {
  failure "parasitics not applied: [lindex [split [string trim $messages] \n] 0]"
}

# The project SDC is read as sign-off reads it, after the tree. Every reference that the helper resolves is kept,
# and the hand-off SDC is the project SDC with the helper replaced by those references.
if { $side == "project" } {
  set sdc [readable [setting HANDOFF_PROJECT_SDC]]
  set helper [setting HANDOFF_HELPER]
  set out [setting HANDOFF_SDC]
  set references [dict create]

  proc record_references {} {
    rename ::at_mean_arrival ::handoff_helper_arrival
    proc ::at_mean_arrival { clock } {
      set words [::handoff_helper_arrival $clock]
      set index [lsearch -exact $words -reference_pin]
      set pin [expr { $index < 0 ? "" : [get_full_name [lindex $words $index+1]] }]
      if { [dict exists $::references $clock] && [dict get $::references $clock] != $pin } {
        failure "$clock resolves to two reference pins"
      }
      dict set ::references $clock $pin
      return $words
    }
    proc ::mean_clock_arrival { args } {
      failure "mean_clock_arrival gives a number that the hand-off SDC does not resolve"
      return 0.0
    }
  }

  rename ::source ::handoff_source
  proc ::source { args } {
    set path [lindex $args end]
    set result [uplevel 1 [list ::handoff_source {*}$args]]
    if { [file normalize $path] == [file normalize $::helper] } {
      record_references
    }
    return $result
  }
  set clock_tree_built 1
  source $sdc
  rename ::source {}
  rename ::handoff_source ::source

  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set lines {}
  set helper_lines 0
  foreach line [split [string trimright $text \n] \n] {
    if { [regexp {^\s*source\s+(\S+)\s*$} $line -> path] && [file normalize $path] == [file normalize $helper] } {
      incr helper_lines
      lappend lines "# port budget references at the $corner corner, the register nearest each clock's mean arrival"
      lappend lines "set mean_arrival \[dict create\]"
      foreach clock [lsort [dict keys $references]] {
        set pin [dict get $references $clock]
        if { $pin == "" } {
          lappend lines "dict set mean_arrival $clock \[list -clock $clock\]"
        } else {
          lappend lines "dict set mean_arrival $clock \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        }
      }
      continue
    }
    if { [regexp {^\s*source\s} $line] } {
      failure "$sdc sources another file: $line"
    }
    lappend lines [string map {{[at_mean_arrival } {[dict get $mean_arrival }} $line]
  }
  if { $helper_lines != 1 } {
    failure "$sdc sources the helper $helper_lines times, once expected"
  }
  if { [dict size $references] == 0 } {
    failure "$sdc resolves no port budget reference"
  }

  # The helper propagates the clocks that it measures, so the hand-off SDC names them.
  set header [list "# routed layout" "set clock_tree_built 1" ""]
  set propagated [lsort [lmap clock [all_clocks] {
    if { ![get_property $clock is_propagated] } { continue }
    get_name $clock
  }]]
  set footer [list "" "# clocks of the routed tree" "set_propagated_clock \[get_clocks {$propagated}\]"]

  # A partition view that carries its own variation must not be derated again.
  foreach cell [split [expr { [info exists ::env(HANDOFF_UNDERATED)] ? $::env(HANDOFF_UNDERATED) : "" }]] {
    if { $cell == "" } {
      continue
    }
    lappend footer "" "# The partition's view carries the on-chip variation in every arc, so it takes no derate here."
    lappend footer "set_timing_derate -early 1.0 -cell_delay \[get_lib_cells */$cell\]"
    lappend footer "set_timing_derate -late 1.0 -cell_delay \[get_lib_cells */$cell\]"
  }
  set handle [open $out.part w]
  puts $handle [join [concat $header $lines $footer] \n]
  close $handle
} else {
  # The hand-off SDC is read with no way to load another file.
  set sdc [readable [setting HANDOFF_SDC]]
  rename ::source ::handoff_source
  proc ::source { args } {
    error "the hand-off SDC sources $args"
  }
  if { [catch { ::handoff_source $sdc } message] } {
    failure "$sdc does not load alone: $message"
  }
}

# port budgets: every input and output delay as the timer holds it, and the worst slack of each port
set written [file join [file dirname $table_file] [file rootname [file tail $table_file]]_written.sdc]
write_sdc -no_timestamp $written
set handle [open $written]
set budgets [lsort -unique [lmap line [split [read $handle] \n] {
  if { ![regexp {^set_(input|output)_delay } $line] } { continue }
  set line
}]]
close $handle
file delete $written

set table [open $table_file.part w]
puts $table "kind\tport\tvalue"
foreach line $budgets {
  if { ![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port] } {
    failure "unparsed budget line: $line"
    continue
  }
  puts $table "budget\t$port\t$line"
}
# A port that reaches no pin has no path, but the timer may still report a slack for it.
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
  set net [get_nets -quiet $port]
  set connected [expr { $net != "" && [llength [get_pins -quiet -of_objects $net]] > 0 }]
  foreach property {slack_max slack_min} {
    set value [expr { $connected ? [get_property [get_ports $port] $property] : "none" }]
    puts $table "$property\t$port\t[expr { [string is double -strict $value] && abs($value) < 1e20 ? [format %.3f $value] : "none" }]"
  }
}
close $table
if { ![llength $failures] } {
  file rename -force $table_file.part $table_file
  if { $side == "project" } {
    file rename -force $out.part $out
  }
}
puts "handoff sdc $side $design $corner: [llength $budgets] budget lines in $table_file[expr { [llength $failures] ? ": FAIL" : ": PASS" }]"
exit [expr { [llength $failures] > 0 }]
