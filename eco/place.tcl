read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set new_cells {}
set file [open $::env(ECO_NEW_CELLS)]
foreach name [split [read $file] \n] {
  if { $name eq "" } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "new cell $name is not in the design"
  }
  lappend new_cells $inst
}
close $file
set new_names [lmap inst $new_cells {$inst getName}]

# start cells, held in place
remove_fillers
set start_status [dict create]
set start_location [dict create]
set placed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { $name in $new_names } {
    continue
  }
  dict set start_status $name [$inst getPlacementStatus]
  dict set start_location $name [$inst getLocation]
  dict set placed $name 1
}

# rows and the sites taken in them
set rows [lsort -command {apply {{a b} {expr { [lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1] }}}} \
  [$block getRows]]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_base [lindex [[lindex $rows 0] getOrigin] 1]
set site_width [[[lindex $rows 0] getSite] getWidth]
foreach row $rows {
  if { [[$row getSite] getHeight] != $row_height || [[$row getSite] getWidth] != $site_width } {
    error "row [$row getName] has another site"
  }
}

proc row_index { y } {
  expr { int(floor(double($y - $::row_base) / $::row_height)) }
}

set tile_width 5000
proc add_box { store x_min y_min x_max y_max } {
  upvar #0 $store boxes
  for { set index [row_index $y_min] } { $index <= [row_index [expr { $y_max - 1 }]] } { incr index } {
    for { set tile [expr { $x_min / $::tile_width }] } { $tile <= $x_max / $::tile_width } { incr tile } {
      dict lappend boxes "$index $tile" [list $x_min $x_max $y_min $y_max]
    }
  }
}

set taken [dict create]
proc take { x_min y_min x_max y_max } {
  add_box taken $x_min $y_min $x_max $y_max
}
foreach inst [$block getInsts] {
  if { [$inst getName] ni $::new_names } {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Held wires on M1 and M2 and vias onto M2 over a new cell shut its pins in,
# so these are counted by row and 5 um tile, and sites under them cost extra.
set pin_layers [lmap name {M1 M2} {$tech findLayer $name}]
set held_metal [dict create]
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  $shape_iterator begin $wire
  while { [$shape_iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      if { [$via getBottomLayer] ni $pin_layers && [$via getTopLayer] ni $pin_layers } {
        continue
      }
    } elseif { [$shape getTechLayer] ni $pin_layers } {
      continue
    }
    add_box held_metal [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  }
}

# free site nearest a point, with held metal counted in
set blocked_site_cost 1000
proc free_site { master x y } {
  set width [$master getWidth]
  set best ""
  for { set reach 20000 } { $best eq "" && $reach <= 160000 } { set reach [expr { $reach * 2 }] } {
    foreach row $::rows {
      lassign [$row getOrigin] row_x row_y
      set dy [expr { abs($row_y - $y) }]
      if { $dy > $reach } {
        continue
      }
      set row_end [expr { $row_x + [$row getSiteCount] * $::site_width }]
      set low [expr { max($row_x, $x - $reach) }]
      set high [expr { min($row_end, $x + $reach + $width) }]
      if { $high - $low < $width } {
        continue
      }
      set index [row_index $row_y]
      set first [expr { ($low - $row_x + $::site_width - 1) / $::site_width }]
      set last [expr { ($high - $row_x) / $::site_width }]
      set sites [expr { $last - $first }]
      set free [lrepeat $sites 1]
      set metal [lrepeat $sites 0]
      # a box that spans several tiles is counted once
      set seen [dict create]
      for { set tile [expr { $low / $::tile_width }] } { $tile <= $high / $::tile_width } { incr tile } {
        foreach store {taken held_metal} {
          upvar #0 $store boxes
          if { ![dict exists $boxes "$index $tile"] } {
            continue
          }
          foreach interval [dict get $boxes "$index $tile"] {
            if { [dict exists $seen "$store $interval"] } {
              continue
            }
            dict set seen "$store $interval" 1
            lassign $interval x_min x_max
            set from [expr { max(0, ($x_min - $row_x) / $::site_width - $first) }]
            set to [expr { min($sites, ($x_max - $row_x + $::site_width - 1) / $::site_width - $first) }]
            for { set site $from } { $site < $to } { incr site } {
              if { $store eq "taken" } {
                lset free $site 0
              } else {
                lset metal $site [expr { [lindex $metal $site] + 1 }]
              }
            }
          }
        }
      }
      set span [expr { $width / $::site_width }]
      set run 0
      set cost 0
      for { set site 0 } { $site < $sites } { incr site } {
        set run [expr { [lindex $free $site] ? $run + 1 : 0 }]
        incr cost [lindex $metal $site]
        if { $site >= $span } {
          incr cost -[lindex $metal [expr { $site - $span }]]
        }
        if { $run < $span } {
          continue
        }
        set site_x [expr { $row_x + ($first + $site - $span + 1) * $::site_width }]
        set total [expr { abs($site_x - $x) + $dy + $::blocked_site_cost * $cost }]
        if { $best eq "" || $total < [lindex $best 0] } {
          set best [list $total $site_x $row_y [$row getOrient] $cost]
        }
      }
    }
  }
  if { $best eq "" } {
    error "no free site for [$master getName] near $x $y"
  }
  return [lrange $best 1 end]
}

# pins that pull a new cell: its placed loads and the placed drivers of its
# inputs, so that a gate between distant registers lands between them; "wait"
# while a load is a new cell not yet placed
proc box_center { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc pull_points { inst placed patient } {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst } {
        continue
      }
      if { $output ? ![$other isInputSignal] : ![$other isOutputSignal] } {
        continue
      }
      if { ![dict exists $placed [$other_inst getName]] } {
        if { $output && $patient } {
          return wait
        }
        continue
      }
      lappend points [box_center [$other getBBox]]
    }
    foreach bterm [$net getBTerms] {
      lappend points [box_center [$bterm getBBox]]
    }
  }
  return $points
}

# A new cell goes to the free site nearest the mean of the pins that pull it,
# a cell that feeds other new cells after them.
set left $new_cells
set patient 1
while { [llength $left] } {
  set still {}
  foreach inst $left {
    # With ECO_PLACE_AT_OWN set, a cell that repair left placed (resized, or a buffer that it put on its net) is
    # aimed at where it stands, so that a chain of repeaters keeps its spacing.
    if { [info exists ::env(ECO_PLACE_AT_OWN)] && $::env(ECO_PLACE_AT_OWN)
         && [$inst getPlacementStatus] in {PLACED FIRM} } {
      set points [list [box_center [$inst getBBox]]]
    } else {
      set points [pull_points $inst $placed $patient]
    }
    if { $points eq "wait" || ![llength $points] } {
      lappend still $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr { $x + [lindex $point 0] }]
      set y [expr { $y + [lindex $point 1] }]
    }
    set master [$inst getMaster]
    set x [expr { $x / [llength $points] - [$master getWidth] / 2 }]
    set y [expr { $y / [llength $points] - [$master getHeight] / 2 }]
    lassign [free_site $master $x $y] site_x site_y orient metal
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    dict set placed [$inst getName] 1
    dict set site_metal [$inst getName] $metal
    dict set aim [$inst getName] [expr { (abs($site_x - $x) + abs($site_y - $y)) / 1000.0 }]
  }
  if { [llength $still] == [llength $left] } {
    if { !$patient } {
      error "no placed neighbour for [lmap inst $still {$inst getName}]"
    }
    # loops among new cells
    set patient 0
  }
  set left $still
}

# Long wires of the new nets get repeaters, placed as the new cells were. Routed nets are not cut for length, and
# a buffer that repair adds on a routed net goes beside its load, so this is done before the new nets are routed.
if { $::env(ECO_REPEATER_LENGTH) > 0 } {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_sdc $::env(ECO_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
  set open_nets [dict create]
  set file [open $::env(ECO_NETS)]
  foreach line [split [read $file] \n] {
    if { [string match "route *" $line] } {
      dict set open_nets [string range $line 6 end] 1
    }
  }
  close $file
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getName] ni $new_names && ![$inst isDoNotTouch] } {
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
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  estimate_parasitics -placement
  repair_design -max_wire_length $::env(ECO_REPEATER_LENGTH)
  foreach object $held {
    $object setDoNotTouch 0
  }

  set repeaters {}
  set repeater_nets [dict create]
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] } {
      continue
    }
    lappend repeaters $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set repeater_nets [$net getName] 1
      }
    }
  }
  foreach inst $repeaters {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    lassign [free_site $master $x $y] site_x site_y orient metal
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    dict set placed [$inst getName] 1
    dict set site_metal [$inst getName] $metal
    dict set aim [$inst getName] [expr { (abs($site_x - $x) + abs($site_y - $y)) / 1000.0 }]
    lappend new_cells $inst
    lappend new_names [$inst getName]
  }
  puts "eco: [llength $repeaters] repeaters on nets longer than $::env(ECO_REPEATER_LENGTH) um"

  set repeater_lines [lmap name [dict keys $repeater_nets] {string cat "route " $name}]
  set repeater_names [lmap inst $repeaters {$inst getName}]
} else {
  set repeater_lines {}
  set repeater_names {}
}

# the nets to route and the round's lists of changed nets and cells, with the repeaters
proc read_lines { path } {
  set file [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $file] \n] ""]
  close $file
  return $lines
}
proc write_lines { path lines } {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}
set route_lines [read_lines $::env(ECO_NETS)]
write_lines $::env(ECO_ROUTE_LIST) [concat $route_lines [lmap line $repeater_lines \
  {expr { $line in $route_lines ? [continue] : $line }}]]
set changed_lines [read_lines $::env(ECO_CHANGED_PRIOR)]
write_lines $::env(ECO_CHANGED_LIST) [concat $changed_lines [lmap line $repeater_lines \
  {expr { $line in $changed_lines ? [continue] : $line }}]]
write_lines $::env(ECO_CELL_LIST) [lsort -unique [concat [read_lines $::env(ECO_CELLS_PRIOR)] $repeater_names]]

# legalised with the start cells locked
foreach inst [$block getInsts] {
  if { [dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM} } {
    $inst setPlacementStatus LOCKED
  }
}
set chosen [lmap inst $new_cells {$inst getLocation}]
detailed_placement
dict for {name status} $start_status {
  set inst [$block findInst $name]
  $inst setPlacementStatus $status
  if { [$inst getLocation] ne [dict get $start_location $name] } {
    error "start cell $name moved from [dict get $start_location $name] to [$inst getLocation]"
  }
}
foreach inst $new_cells location $chosen {
  set box [$inst getBBox]
  puts [format "eco: %s (%s) at %.3f %.3f, %.3f um from its aim, %d site-shapes of held metal%s" \
    [$inst getName] [[$inst getMaster] getName] [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }] \
    [dict get $aim [$inst getName]] [dict get $site_metal [$inst getName]] \
    [expr { [$inst getLocation] eq $location ? "" : ", moved by the legaliser from $location" }]]
}

# fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# dont_touch marks, which the DEF does not carry
set file [open $::env(ECO_KEEP) w]
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    puts $file "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    puts $file "net [$net getName]"
  }
}
close $file

write_db $::env(ECO_OUTPUT)
write_def $::env(ECO_DEF)
