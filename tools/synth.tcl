proc setting {name args} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {![llength $args]} {
    error "$name is not set"
  }
  return [lindex $args 0]
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 4]

# slow corner, three thresholds; the first file sets ps and fF, the macros come last
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
lappend libraries {*}[setting SYNTH_MACRO_LIBS {}]
read_liberty {*}$libraries

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# The stock rule against sub-x1 cells stays for routability. DFFHQx4 has no scan twin, so flops map to DFFHQN
# and the scan step can swap them. Scan flops and other clock gates are left to later steps.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# Registers keep their names, places and polarity, so that the final netlist pairs with the RTL register by
# register; constant and equal registers stay as well.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
# Registers behind the RTL's own clock gates get no second gate: nested gates set the depth of the whole
# sequencer tree, which is balanced against its deepest branch, and saved no area there.
set_clock_gating -cells ICGx1_ASAP7_75t_R -not_behind_gates

set options [list -top $top]
foreach module [setting SYNTH_BLACKBOXES {}] {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}[setting SYNTH_FILES]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# The kit cells of the clock wrappers stay as written, since the constraints and the tree builder find the
# clocks on them.
set_dont_touch [get_cells -quiet {*.u_buffer *.u_mux *.u_select_inv *.u_icg}]

synthesize -stages $out/stages
write_netlist $out/1_2_yosys.v
write_hints $out/hints
write_register_record $out/registers.tsv

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_checks.txt
report_self_check > $out/synth_self_check.txt
