# wrapper cells
# Clock muxes, clock gates and forwarded-clock buffers are kit cells placed
# by hand in the RTL. Repair and the placer's buffer removal would otherwise
# resize or remove them, so they are kept as instantiated.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  foreach pattern $::env(WRAPPER_CELLS) {
    if { [string match $pattern [$inst getName]] } {
      $inst setDoNotTouch 1
      incr kept
      break
    }
  }
}
if { $kept == 0 } {
  utl::error FLW 960 "no wrapper cells match $::env(WRAPPER_CELLS)"
}
utl::info FLW 961 "$kept wrapper cells kept as instantiated"
