# Run by check_floorplan.py, which sets CHECK_LEVEL, CHECK_DEF, CHECK_LEFS and
# CHECK_SETTINGS.
set failures 0
set checks 0

proc result { name ok detail } {
  global failures checks
  incr checks
  if { $ok } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures checks
  if { $checks == 0 } {
    puts "FAIL no check ran"
    exit 1
  }
  puts "[expr { $checks - $failures }] of $checks checks passed"
  exit [expr { $failures > 0 }]
}

foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_SETTINGS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    result inputs 0 "$name is not set"
    finish
  }
}
set level $::env(CHECK_LEVEL)
if { $level ni {channel tile} } {
  result inputs 0 "unknown level $level"
  finish
}

# settings
# Plain assignments of the flow's make files; a later file overrides.
set settings [dict create]
foreach file $::env(CHECK_SETTINGS) {
  if { ![file readable $file] } {
    result settings 0 "cannot read $file"
    finish
  }
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value] } {
      dict set settings $key $value
    }
  }
  close $handle
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
if { [catch { read_def $::env(CHECK_DEF) } message] } {
  result inputs 0 "cannot read $::env(CHECK_DEF): $message"
  finish
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um { value } {
  return [ord::dbu_to_microns $value]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
# Standard cells with taps and buffers, and macros, over the core area.
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * $cell_area / $core_area }]
result placed [expr { $unplaced == 0 }] "$unplaced instances unplaced"
if { $level == "channel" } {
  result utilization [expr { $utilization <= 62.5 }] [format "%.1f%% of %.0f um2, target 62%%" $utilization $core_area]
} else {
  result utilization 1 [format "%.1f%% of %.0f um2" $utilization $core_area]
}

# macros
# No rotation. A memory's pins sit on the west side of its master, and after
# mirroring they must face the logic, not the die edge.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set orient [$inst getOrient]
  set master_name [[$inst getMaster] getName]
  if { $master_name == "awg_channel" } {
    result "orientation [$inst getName]" [expr { $orient == "R0" }] "$orient, partitions stand unmirrored"
    continue
  }
  result "orientation [$inst getName]" [expr { $orient in {R0 MX MY} }] "$orient"
  set box [$inst getBBox]
  if { $orient in {MY R180} } {
    set pin_side [$box xMax]
  } else {
    set pin_side [$box xMin]
  }
  set facing [expr { abs($pin_side - [$die xMin]) > 1000 && abs($pin_side - [$die xMax]) > 1000 }]
  result "pins of [$inst getName]" $facing "pin edge at x [um $pin_side] um"
}

# keep-outs
# The partitions stand in a row along the south edge, channel 0 westmost,
# with channels of at most 12 um that hold no cell at all.
if { $level == "tile" } {
  set partitions {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] == "awg_channel" } {
      lappend partitions [list $inst [[$inst getBBox] xMin]]
    }
  }
  set partitions [lmap entry [lsort -integer -index 1 $partitions] { lindex $entry 0 }]
  set names [lmap inst $partitions { $inst getName }]
  result partitions [expr { [llength $partitions] == 4 && $names == [lsort -dictionary $names] }] \
    "west to east: $names"
  set south [tcl::mathfunc::max {*}[lmap inst $partitions { [$inst getBBox] yMin }]]
  result "south row" [expr { [um [expr { $south - [$core yMin] }]] < 6.0 }] \
    "partitions at most [um [expr { $south - [$core yMin] }]] um above the core edge"
  set channels {}
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set width [um [expr { [$east_box xMin] - [$west_box xMax] }]]
    result "channel [$west getName]" [expr { $width > 0 && $width <= 12.0 }] "$width um wide"
    lappend channels [list [$west_box xMax] [expr { max([$west_box yMin], [$east_box yMin]) }] \
      [$east_box xMin] [expr { min([$west_box yMax], [$east_box yMax]) }]]
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel x1 y1 x2 y2
      if { [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2 } {
        lappend intruders [$inst getName]
      }
    }
  }
  result keep-outs [expr { [llength $intruders] == 0 }] \
    "[llength $intruders] cells in the channels [lrange $intruders 0 4]"
}

# pin sides
if { $level == "channel" } {
  set sides {
    north {ld_* fb_* fpt_* start sts_* scan_in* scan_out*}
    south {dac_word* clk_* rst_sync}
    west {scan_clk scan_mode scan_en}
  }
} else {
  set sides {
    south {dac*_word* dac*_clk clk_smp}
    north {fb_state* fb_valid start_strobe fb_clk tile_ready}
    west {h* rst_n scan_*}
  }
}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if { $wanted == "" && [string match $pattern $name] } {
        set wanted $side
      }
    }
  }
  set box [$bterm getBBox]
  set distances [dict create \
    west [expr { [$box xMin] - [$die xMin] }] east [expr { [$die xMax] - [$box xMax] }] \
    south [expr { [$box yMin] - [$die yMin] }] north [expr { [$die yMax] - [$box yMax] }]]
  set side ""
  dict for {edge distance} $distances {
    if { $distance < 1000 } {
      set side $edge
    }
  }
  incr pin_count
  if { [llength [$bterm getBPins]] == 0 || $wanted == "" || $side != $wanted } {
    lappend misplaced "$name ($side, wanted $wanted)"
  }
}
result "pin sides" [expr { [llength $misplaced] == 0 }] \
  "[llength $misplaced] of $pin_count signal pins off their edge [lrange $misplaced 0 4]"

# routing layers
set top_layer [expr { $level == "channel" ? "M6" : "M7" }]
set setting [expr { [dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset" }]
result "routing layers" [expr { $setting == $top_layer }] "MAX_ROUTING_LAYER $setting, target $top_layer"
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        continue
      }
      if { [[$shape getTechLayer] getRoutingLevel] > $top_number } {
        lappend high [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if { [[$shape getTechLayer] getRoutingLevel] > $top_number } {
        lappend high [$bterm getName]
      }
    }
  }
}
result "top layer" [expr { [llength $high] == 0 }] "[llength [lsort -unique $high]] nets or pins above $top_layer"

set supply_layers {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend supply_layers [[$shape getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set supply_top [expr { $level == "channel" ? "M6" : "M7" }]
result "supply pins" [expr { $supply_layers == $supply_top }] "on $supply_layers, target $supply_top"

# M7 kept free
# A third of the M7 tracks over the whole tile lie under evenly spaced
# routing blockages.
if { $level == "tile" } {
  set layer [$tech findLayer M7]
  set grid [$block findTrackGrid $layer]
  set tracks [$grid getGridX]
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] == $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] } {
      lappend stripes [list [$box xMin] [$box xMax]]
    }
  }
  set stripes [lsort -integer -index 0 $stripes]
  set blocked 0
  foreach x $tracks {
    foreach stripe $stripes {
      if { $x >= [lindex $stripe 0] && $x <= [lindex $stripe 1] } {
        incr blocked
        break
      }
    }
  }
  set share [expr { [llength $tracks] ? double($blocked) / [llength $tracks] : 0 }]
  result "M7 kept free" [expr { $share >= 1.0 / 3 - 1e-9 }] \
    [format "%d of %d tracks (%.3f) under %d full-height blockages" $blocked [llength $tracks] $share [llength $stripes]]
  set pitches [lsort -unique [lmap a [lrange $stripes 0 end-1] b [lrange $stripes 1 end] { expr { [lindex $b 0] - [lindex $a 0] } }]]
  set widths [lsort -unique [lmap stripe [lrange $stripes 0 end-1] { expr { [lindex $stripe 1] - [lindex $stripe 0] } }]]
  result "M7 spacing" [expr { [llength $pitches] == 1 && [llength $widths] == 1 }] \
    "pitches [lmap p $pitches { um $p }] um, widths [lmap w $widths { um $w }] um"
}

# scan chains
# Each chain is walked from its scan_in port through buffers, inverters and
# lockup latches to its scan_out port. A chain stays within one clock tree
# unless a lockup latch stands between the trees.
set ignored_ports {scan_clk scan_mode scan_en}
set source_memo [dict create]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_tree { net } {
  global source_memo ignored_ports
  set key [$net getName]
  if { [dict exists $source_memo $key] } {
    return [dict get $source_memo $key]
  }
  dict set source_memo $key {}
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" && [$bterm getName] ni $ignored_ports } {
      lappend found [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]] } {
      lappend found [$inst getName]
    } else {
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
          continue
        }
        if { [string match ICG* [$master getName]] && [[$iterm getMTerm] getName] != "CLK" } {
          continue
        }
        lappend found {*}[clock_tree [$iterm getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set source_memo $key $found
  return $found
}

# a buffer or inverter of any name: one signal input, one output, no state
proc is_repeater { master } {
  if { [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]] || [$master isBlock] } {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

proc repeater_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# scan successors of a net: SI pins, lockup latches, partition scan inputs
# and scan_out ports, reached through buffers and inverters
proc successors { net } {
  set found {}
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* $master_name] && $pin == "SI" } {
        lappend found [list flop $inst]
      } elseif { [string match DLL* $master_name] && $pin == "D" } {
        lappend found [list latch $inst]
      } elseif { [[$inst getMaster] isBlock] && [string match scan_in* $pin] } {
        lappend found [list partition $iterm]
      } elseif { [is_repeater [$inst getMaster]] && [repeater_output $inst] != "NULL" } {
        lappend nets [repeater_output $inst]
      }
    }
  }
  return $found
}

proc port_index { name } {
  regexp {\[([0-9]+)\]$} $name -> index
  return $index
}

set expected [expr { [dict exists $settings SCAN_CHAINS] ? [dict get $settings SCAN_CHAINS] : 0 }]
set chained [dict create]
set own_chains 0
set partition_chains 0
set chain_faults {}
set lengths {}
foreach bterm [$block getBTerms] {
  if { ![string match {scan_in\[*\]} [$bterm getName]] } {
    continue
  }
  set index [port_index [$bterm getName]]
  set net [$bterm getNet]
  set length 0
  set previous_tree ""
  set latched 0
  set end ""
  while { 1 } {
    set next [successors $net]
    if { [llength $next] != 1 } {
      lappend chain_faults "scan_in\[$index\] forks or stops after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if { $kind == "port" } {
      set end [$object getName]
      break
    }
    if { $kind == "partition" } {
      set end partition
      break
    }
    if { $kind == "latch" } {
      set latched 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    if { [dict exists $chained [$object getName]] } {
      lappend chain_faults "[$object getName] on two chains"
      break
    }
    dict set chained [$object getName] $index
    set tree [clock_tree [[$object findITerm CLK] getNet]]
    if { $previous_tree != "" && $tree != $previous_tree && !$latched } {
      lappend chain_faults "scan_in\[$index\] changes clock tree at [$object getName] without a lockup latch"
    }
    set previous_tree $tree
    set latched 0
    incr length
    set net [[$object findITerm QN] getNet]
    if { $net == "NULL" } {
      lappend chain_faults "[$object getName] has no scan output"
      break
    }
  }
  if { $end == "partition" } {
    if { $length == 0 } {
      incr partition_chains
    } else {
      lappend chain_faults "scan_in\[$index\] passes $length top flops before a partition"
    }
  } elseif { $end != "" } {
    if { [port_index $end] != $index } {
      lappend chain_faults "scan_in\[$index\] ends at $end"
    }
    if { $length > 0 } {
      incr own_chains
      lappend lengths $length
    }
  }
}
result "scan chains" [expr { $own_chains == $expected && $expected > 0 }] \
  "$own_chains own chains, expected $expected, lengths [lsort -integer $lengths], $partition_chains through partitions"
result "chain structure" [expr { [llength $chain_faults] == 0 }] \
  "[llength $chain_faults] faults [lrange $chain_faults 0 3]"

set missing 0
set plain 0
set excluded_on_chain {}
set exclude [expr { [dict exists $settings SCAN_EXCLUDE] ? [dict get $settings SCAN_EXCLUDE] : {} }]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] && ![dict exists $chained [$inst getName]] } {
    incr missing
  }
  if { [string match DFF* $master_name] } {
    set allowed 0
    foreach pattern $exclude {
      if { [string match $pattern [$inst getName]] } {
        set allowed 1
      }
    }
    if { !$allowed } {
      incr plain
    }
  }
}
result "scan coverage" [expr { $missing == 0 && $plain == 0 && [dict size $chained] > 0 }] \
  "[dict size $chained] flops on chains, $missing scan flops off every chain, $plain plain flops outside SCAN_EXCLUDE"

finish
