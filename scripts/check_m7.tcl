# Run by check_m7.py, which sets MEASURE_DEF, MEASURE_LEFS and MEASURE_LAYER
# and reads the MEASURE lines. Coordinates are in database units.
foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
if { [catch { read_def $::env(MEASURE_DEF) } message] } {
  puts "MEASURE error cannot read $::env(MEASURE_DEF): $message"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer $::env(MEASURE_LAYER)]
if { $layer == "NULL" } {
  puts "MEASURE error no layer $::env(MEASURE_LAYER) in the technology"
  exit 1
}

set die [$block getDieArea]
puts "MEASURE dbu [$block getDbUnitsPerMicron]"
puts "MEASURE die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts "MEASURE layer [$layer getName] [$layer getDirection] [$layer getWidth] [$layer getSpacing]"

set grid [$block findTrackGrid $layer]
if { $grid == "NULL" } {
  puts "MEASURE error no track grid on [$layer getName]"
  exit 1
}
# The tracks go out as patterns, because a line with every track came out of
# OpenROAD garbled.
for { set index 0 } { $index < [$grid getNumGridPatternsX] } { incr index } {
  puts "MEASURE pattern_x [$grid getGridPatternX $index]"
}
for { set index 0 } { $index < [$grid getNumGridPatternsY] } { incr index } {
  puts "MEASURE pattern_y [$grid getGridPatternY $index]"
}

set widest 0
set shapes 0
proc shape { kind owner x1 y1 x2 y2 } {
  global widest shapes
  incr shapes
  set widest [expr { max($widest, min($x2 - $x1, $y2 - $y1)) }]
  puts "MEASURE shape $kind $owner $x1 $y1 $x2 $y2"
}

# boxes of a via on the layer, relative to its origin
set via_boxes [dict create]
proc via_boxes { via } {
  global via_boxes layer
  set name [$via getName]
  if { ![dict exists $via_boxes $name] } {
    set boxes {}
    foreach box [$via getBoxes] {
      if { [$box getTechLayer] == $layer } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set via_boxes $name $boxes
  }
  return [dict get $via_boxes $name]
}

proc via_shapes { kind owner via x y } {
  foreach box [via_boxes $via] {
    lassign $box x1 y1 x2 y2
    shape $kind $owner [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]
  }
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $layer } {
    puts "MEASURE blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# signal wiring
# The path iterator gives segments and vias with their real widths and
# extensions. It skips RECT patches, which check_m7.py takes from the DEF.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  if { [$net getSigType] ni {POWER GROUND} } {
    incr routed
  }
  set name [$net getName]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set item [$path_shape cget -shape]
      if { [$item isVia] } {
        set via [$item getTechVia]
        if { $via == "NULL" } {
          set via [$item getVia]
        }
        set point [$path_shape cget -point]
        via_shapes via $name $via [$point getX] [$point getY]
      } elseif { [$item getTechLayer] == $layer } {
        shape wire $name [$item xMin] [$item yMin] [$item xMax] [$item yMax]
      }
    }
  }
}
puts "MEASURE routed $routed"

# supply wiring
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        via_shapes special [$net getName] $via $x $y
      } elseif { [$box getTechLayer] == $layer } {
        shape special [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# pins of the level
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] == $layer } {
        shape pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# instances whose master draws on the layer count with their whole outline
set drawn [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![dict exists $drawn $name] } {
    set found 0
    foreach box [$master getObstructions] {
      if { [$box getTechLayer] == $layer } {
        set found 1
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if { [$box getTechLayer] == $layer } {
            set found 1
          }
        }
      }
    }
    dict set drawn $name $found
  }
  if { [dict get $drawn $name] } {
    set box [$inst getBBox]
    shape cell [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# spacing against a shape by its width, as steps up to the widest shape
set widest [expr { max($widest, [ord::microns_to_dbu 2.0]) }]
set previous -1
for { set width 0 } { $width <= $widest } { incr width } {
  set spacing [$layer getSpacing $width]
  if { $spacing != $previous } {
    puts "MEASURE spacing $width $spacing"
    set previous $spacing
  }
}
puts "MEASURE spacing_to $widest"
puts "MEASURE shapes $shapes"
puts "MEASURE end"
