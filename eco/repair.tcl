source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if { [llength $::env(CORNERS)] != 1 } {
  error "a repair session loads one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
read_db $::env(ECO_INPUT)
# the fill comes out so that new buffers find sites, and goes back when the edits are placed
remove_fillers
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
# The first session reads sign-off's parasitics of the ECO'd layout. A later one starts from a layout that the
# sessions before it changed, and extracts it as sign-off does.
if { $::env(ECO_SPEF) eq "extract" } {
  source [file dirname [info script]]/parasitics_corrected.tcl
} else {
  read_spef -corner $corner $::env(ECO_SPEF)
}
source $::env(HOOK_DIR)/report_timing.tcl

proc read_lines { path } {
  set file [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $file] \n] ""]
  close $file
  return $lines
}

# Repair may change only the ECO's own cells and the nets that it routed.
# Every other cell and net is held with dont_touch for the session, since
# repair would otherwise also rework the clock trees.
set open_nets [dict create]
foreach line [read_lines $::env(ECO_CHANGED)] {
  if { [string match "route *" $line] } {
    dict set open_nets [string range $line 6 end] 1
  }
}
set open_cells [dict create]
foreach name [read_lines $::env(ECO_CELLS)] {
  dict set open_cells $name 1
}
set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $open_cells [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if { ![dict exists $open_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "eco: [dict size $open_cells] cells and [dict size $open_nets] nets open to repair"

proc pins_of { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
  if { [dict exists $open_nets [$net getName]] } {
    dict set pins_before [$net getName] [pins_of $net]
  }
}

# repair
set stem $::env(RUN_LOG_NAME_STEM)
set checks [expr { $corner eq "slow" ? "max slow min slow" : "min fast" }]
puts "eco: $corner before"
report_clock_slacks ${stem}_before $checks
if { $::env(ECO_SETUP) } {
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose \
    {*}$::env(ECO_REPAIR_ARGS)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose {*}$::env(ECO_REPAIR_ARGS) \
  {*}$::env(ECO_HOLD_ARGS)
puts "eco: $corner after, parasitics of the new and changed nets not yet extracted"
report_clock_slacks ${stem}_after $checks

foreach object $held {
  $object setDoNotTouch 0
}

# With ECO_NAME_PREFIX set, the cells that this session adds take the prefix and the session's variant, since a
# name that repair reuses may be that of a start cell which the change list removed.
if { [info exists ::env(ECO_NAME_PREFIX)] && $::env(ECO_NAME_PREFIX) ne "" } {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters_before $name] } {
      set new_name "$::env(ECO_NAME_PREFIX)$::env(FLOW_VARIANT)_$name"
      if { ![$inst rename $new_name] } {
        error "cannot rename $name to $new_name"
      }
    }
  }
}

# New and resized cells are placed again, and every net whose pins changed is
# routed again.
set cells {}
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
    lappend cells $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] route
      }
    }
  }
  dict unset masters_before $name
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict exists $pins_before $name] } {
    if { [pins_of $net] ne [dict get $pins_before $name] } {
      dict set nets $name route
    }
    dict unset pins_before $name
  } elseif { ![dict exists $nets_before $name] } {
    dict set nets $name route
  }
  # repair also takes the wires off nets whose change it took back
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
       && ![dict exists $nets $name] } {
    if { ![dict exists $open_nets $name] } {
      error "repair took the wires off held net $name"
    }
    dict set nets $name route
  }
}
if { [dict size $masters_before] } {
  error "repair removed cells: [dict keys $masters_before]"
}
dict for {name pins} $pins_before {
  dict set nets $name removed
}
dict for {name kind} $nets {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $corner repair: [llength $cells] cells new or resized, [dict size $nets] nets to route"

set file [open $::env(ECO_NEW_CELLS) w]
puts $file [join $cells \n]
close $file
set file [open $::env(ECO_NETS) w]
dict for {name kind} $nets {
  puts $file "$kind $name"
}
close $file
write_db $::env(ECO_OUTPUT)
