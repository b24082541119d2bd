set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 910 "no scan_en port"
}
set scan_enable_net [$scan_enable getNet]

proc excluded_from_scan { name } {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# flop replacement
# DFFHQN and SDFH both give QN = !D, so a swapped flop drives its nets as
# before. A DFFHQ flop keeps its output polarity through an inverter on QN.
set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQ(N?)x([0-9])_ASAP7_75t_(\w+)$} $master_name -> negated drive flavor] } {
    continue
  }
  set name [$inst getName]
  if { [excluded_from_scan $name] } {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if { $scan_master == "NULL" } {
    utl::error FLW 911 "no scan flop for $master_name"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  if { $negated == "N" } {
    set output_net [[$inst findITerm QN] getNet]
  } else {
    set output_net [[$inst findITerm Q] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  [$flop findITerm SE] connect $scan_enable_net
  if { $negated == "N" } {
    if { $output_net != "NULL" } {
      [$flop findITerm QN] connect $output_net
    }
  } else {
    set inverter [odb::dbInst_create $block \
      [$db findMaster INVx2_ASAP7_75t_$flavor] "${name}_scan_inverter"]
    set flop_net [odb::dbNet_create $block "${name}_scan_qn"]
    [$flop findITerm QN] connect $flop_net
    [$inverter findITerm A] connect $flop_net
    if { $output_net != "NULL" } {
      [$inverter findITerm Y] connect $output_net
    }
    incr inverted
  }
  incr swapped
}
# clock-gate test enables
# Synthesis ties the test enable of the gates that it adds low. Each is opened by scan_en instead, so that the
# registers behind it shift. A tie cell left without loads is removed.
set opened 0
foreach inst [$block getInsts] {
  if { ![string match "ICG*" [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if { $net == $scan_enable_net } {
    continue
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if { $net != "NULL" } {
    $test_enable disconnect
  }
  $test_enable connect $scan_enable_net
  $inst setDoNotTouch $kept
  incr opened
  if { $net != "NULL" && [llength [$net getITerms]] == 1 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    if { [string match "TIE*" [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
}
utl::info FLW 914 "clock gates: $opened test enables moved to scan_en"

utl::info FLW 912 "scan flops: $swapped swapped, $inverted of them through an inverter, [llength $kept] left out"
foreach name $kept {
  utl::info FLW 913 "left out of scan: $name"
}
