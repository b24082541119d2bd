if { [info exists ::env(ECO_TCL_PATH)] } {
  lappend auto_path {*}$::env(ECO_TCL_PATH)
}
package require json

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set changes [json::json2dict [read [set file [open $::env(ECO_CHANGES)]]]]
close $file

# The change list names cells and nets as the netlist does, while the database
# keeps bus brackets escaped, so both spellings are tried.
proc spellings { name } {
  set escaped [string map {\[ \\\[ \] \\\]} [string map {\\\[ \[ \\\] \]} $name]]
  set plain [string trimleft $name \\]
  return [lsort -unique [list $name $escaped $plain [string map {\[ \\\[ \] \\\]} $plain]]]
}

proc find_inst { name } {
  foreach spelling [spellings $name] {
    set inst [$::block findInst $spelling]
    if { $inst ne "NULL" } {
      return $inst
    }
  }
  error "no instance $name in the database"
}

proc find_net { name } {
  foreach spelling [spellings $name] {
    set net [$::block findNet $spelling]
    if { $net ne "NULL" } {
      return $net
    }
  }
  error "no net $name in the database"
}

proc find_pin { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc signal_net { net } {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    error "change list touches supply or special net [$net getName]"
  }
  return $net
}

set touched [dict create]

# new nets
foreach name [dict get $changes new_nets] {
  foreach spelling [spellings $name] {
    if { [$block findNet $spelling] ne "NULL" } {
      error "new net $name is already in the database"
    }
  }
  odb::dbNet_create $block $name
  dict set touched $name 1
}

# removed cells
foreach name [dict get $changes remove] {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] 1
    }
  }
  puts "eco: remove [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
}

# added cells
foreach cell [dict get $changes add] {
  set name [dict get $cell name]
  set master [$db findMaster [dict get $cell master]]
  if { $master eq "NULL" } {
    error "no master [dict get $cell master] for $name"
  }
  if { [$block findInst $name] ne "NULL" } {
    error "added cell $name is already in the database"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setSourceType TIMING
  dict for {pin net_name} [dict get $cell pins] {
    set net [signal_net [find_net $net_name]]
    [find_pin $inst $pin] connect $net
    dict set touched [$net getName] 1
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] eq "NULL" } {
      error "input [[$iterm getMTerm] getName] of $name is left open"
    }
  }
  puts "eco: add $name ([$master getName])"
}

# moved pins
foreach change [dict get $changes connect] {
  set inst [find_inst [dict get $change inst]]
  set iterm [find_pin $inst [dict get $change pin]]
  set net [signal_net [find_net [dict get $change net]]]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set touched [[signal_net $old] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  puts "eco: [$inst getName]/[dict get $change pin] from [expr {$old eq "NULL" ? "open" : [$old getName]}] to [$net getName]"
}

foreach name [dict get $changes changed_nets] {
  dict set touched [[signal_net [find_net $name]] getName] 1
}

# Wires of every touched net are taken off, to be routed again; a net left
# without pins goes.
set routed_nets {}
set removed_nets {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if { [$net getSigType] eq "CLOCK" } {
    puts "eco: warning: clock net $name is touched"
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    lappend removed_nets $name
  } else {
    lappend routed_nets $name
  }
}

# nets without pins against the change list's own count
if { [dict exists $changes removed_nets] } {
  set listed [dict create]
  foreach name [dict get $changes removed_nets] {
    foreach spelling [spellings $name] {
      dict set listed $spelling $name
    }
  }
  foreach name $removed_nets {
    if { ![dict exists $listed $name] } {
      error "net $name is left without pins but not removed in the change list"
    }
  }
  if { [llength $removed_nets] != [llength [dict get $changes removed_nets]] } {
    error "[llength [dict get $changes removed_nets]] nets removed in the change list, [llength $removed_nets] left\
      without pins"
  }
}

set file [open $::env(ECO_NEW_CELLS) w]
foreach cell [dict get $changes add] {
  puts $file [dict get $cell name]
}
close $file

set file [open $::env(ECO_NETS) w]
foreach name $routed_nets {
  puts $file "route $name"
}
foreach name $removed_nets {
  puts $file "removed $name"
}
close $file
puts "eco: [llength [dict get $changes add]] cells added, [llength [dict get $changes remove]] removed,\
  [llength $routed_nets] nets to route, [llength $removed_nets] nets removed"

write_db $::env(ECO_OUTPUT)
