# Sign-off extracts with OpenROAD's extractor, which keeps each straight wire as one resistor and puts the wire's
# whole coupling capacitance on its far node. The flow's own extraction spreads it along the wire and so reads
# the top's long clock trunks up to 18 ps earlier at FF (and hold into the sequencer tree up to 26 ps better).
# A session that sources this file times the layout it holds with OpenROAD's extraction instead: the layout
# goes out as DEF and the parasitics come back as SPEF. A later extract_parasitics or routed repair in the same
# session replaces them.
set extraction_dir $::env(ECO_EXTRACTION_DIR)
file mkdir $extraction_dir
write_def $extraction_dir/layout.def

set ::env(LAYOUT_DEF) $extraction_dir/layout.def
set ::env(SPEF_OUT) $extraction_dir/layout.spef
set ::env(CUT_RESISTANCE) 1
file delete $::env(SPEF_OUT)
exec openroad -no_splash -no_init -exit -threads 1 [file dirname [info script]]/extraction/openrcx_extract.tcl \
  > $extraction_dir/extraction.log 2>@1
if { ![file exists $::env(SPEF_OUT)] } {
  error "no parasitics from the extraction, see $extraction_dir/extraction.log"
}
read_spef $::env(SPEF_OUT)
