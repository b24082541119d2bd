set platform $::env(FLOW_HOME)/platforms/asap7

# the flow's own LEFs in a flow session, else the tile's
if { [info exists ::env(TECH_LEF)] } {
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
} else {
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavor {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  lappend lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef \
    $::env(BUILD_DIR)/channel/views/awg_channel.lef
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The technology LEF gives the cuts no resistance, so they take the platform's values (kilohm a cut in its RC
# settings).
if { $::env(CUT_RESISTANCE) } {
  set settings [open $platform/setRC.tcl]
  set cuts 0
  foreach line [split [read $settings] \n] {
    if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms] } {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr { $kilohms * 1000.0 }]
      incr cuts
    }
  }
  close $settings
  if { $cuts == 0 } {
    error "no cut resistance in $platform/setRC.tcl"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
