# The router moves other nets' wires to make way, whatever dont_touch or FIXED
# wires say, so every net that is not to be routed is made special here, with
# its wires as fixed special wires, which the router only avoids. Only the
# changed nets' wiring is taken from this session. It starts from the DEF,
# since the same edit on the database crashed.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_INPUT_DEF)
set block [ord::get_db_block]

set routed {}
set file [open $::env(ECO_NETS)]
foreach line [split [read $file] \n] {
  if { [string match "route *" $line] } {
    lappend routed [string range $line 6 end]
  }
}
close $file
if { ![llength $routed] } {
  puts "eco: no nets to route"
  write_def $::env(ECO_OUTPUT_DEF)
  exit
}
foreach name $routed {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "net $name to route is not in the design"
  }
  if { [$net getWire] ne "NULL" } {
    error "net $name to route still has wires"
  }
  set route($name) 1
}

# held nets
# A held net with a non-default rule gets a second, wider copy of each shape,
# by as much as the rule's spacing exceeds the layer's, since special wiring
# carries no rule and new wires would otherwise come at the layer's spacing.
proc rule_margin { net layer } {
  set rule [$net getNonDefaultRule]
  if { $rule eq "NULL" || [$layer getType] ne "ROUTING" } {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if { $layer_rule eq "NULL" } {
    return 0
  }
  expr { max(0, [$layer_rule getSpacing] - [$layer getSpacing]) }
}

proc add_margin { special_wire layer x_min y_min x_max y_max } {
  set margin [rule_margin [$special_wire getNet] $layer]
  if { $margin > 0 } {
    set die [[$special_wire getBlock] getDieArea]
    odb::dbSBox_create $special_wire $layer [expr { max($x_min - $margin, [$die xMin]) }] \
      [expr { max($y_min - $margin, [$die yMin]) }] [expr { min($x_max + $margin, [$die xMax]) }] \
      [expr { min($y_max + $margin, [$die yMax]) }] NONE
  }
}

set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [info exists route([$net getName])] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    $net setSpecial
    continue
  }
  set special_wire [odb::dbSWire_create $net FIXED]
  $shape_iterator begin $wire
  while { [$shape_iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special_wire $via $x $y NONE
      foreach box [$via getBoxes] {
        add_margin $special_wire [$box getTechLayer] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
          [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]
      }
    } else {
      set layer [$shape getTechLayer]
      odb::dbSBox_create $special_wire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      add_margin $special_wire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring ($held_shapes shapes), [llength $routed] nets to route"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC_REPORT) -or_seed $::env(OR_SEED) -verbose 1 \
  {*}$::env(ECO_ROUTE_ARGS)

write_def $::env(ECO_OUTPUT_DEF)
