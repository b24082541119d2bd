# scan enable tree
# scan_en reaches every scan flop and clock gate. It is buffered here by
# location, at most 24 loads a buffer, so that repair starts from a balanced
# tree and not from one net of some ten thousand loads. Nets of up to twice
# that fanout are left to repair.
set db [ord::get_db]
set scan_enable_block [ord::get_db_block]
set fanout 24
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

proc load_center { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc split_by_location { loads fanout } {
  if { [llength $loads] <= $fanout } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  if { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] } {
    set loads [lsort -integer -index 1 $loads]
  } else {
    set loads [lsort -integer -index 2 $loads]
  }
  set half [expr { [llength $loads] / 2 }]
  return [concat [split_by_location [lrange $loads 0 [expr { $half - 1 }]] $fanout] \
    [split_by_location [lrange $loads $half end] $fanout]]
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc build_tree { block root_net fanout buffer_master prefix } {
  set level 0
  set buffers 0
  while { 1 } {
    set loads [lmap iterm [loads_of $root_net] { list $iterm {*}[load_center $iterm] }]
    if { [llength $loads] <= $fanout } {
      break
    }
    foreach group [split_by_location $loads $fanout] {
      set name "${prefix}_${level}_$buffers"
      set net [odb::dbNet_create $block ${name}_net]
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      incr buffers
    }
    incr level
  }
  return $buffers
}

# The placer's repair may have buffered the net already. Every net of the
# tree, from the port through buffers and inverters, that still drives more
# than twice the fanout gets a subtree by location.
set tree_nets [list [[$scan_enable_block findBTerm scan_en] getNet]]
set tree_cells 0
for { set index 0 } { $index < [llength $tree_nets] } { incr index } {
  foreach load [loads_of [lindex $tree_nets $index]] {
    set inst [$load getInst]
    if { [regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          lappend tree_nets [$iterm getNet]
        }
      }
      incr tree_cells
    }
  }
}
set added 0
set widest 0
foreach net $tree_nets {
  set count [llength [loads_of $net]]
  if { $count > $widest } {
    set widest $count
  }
  if { $count > 2 * $fanout } {
    incr added [build_tree $scan_enable_block $net $fanout $buffer_master scan_enable_$added]
  }
}
utl::info FLW 930 "scan_en tree: $tree_cells cells from the placer, $added added, widest net $widest loads"
