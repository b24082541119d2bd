set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set build $::env(BUILD_DIR)
set results $build/tile/flow/results/asap7/tile/base
set corner [expr { [info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "FF" }]
set view [dict get {FF fast TT typical SS slow} $corner]

foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $kit_lib/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $kit_lib/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
read_liberty $kit_lib/fakeram_256x64.lib
read_liberty $kit_lib/fakeram_256x128.lib
read_liberty $build/channel/views/awg_channel_${view}.lib

if { [info exists ::env(DATABASE)] } {
  read_db $::env(DATABASE)
} else {
  read_verilog $results/6_final.v
  link_design gittern_tile
}
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
