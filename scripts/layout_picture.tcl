# Usage: LAYOUT_LEFS="tech.lef cells.lef ..." LAYOUT_DEF=x.def LAYOUT_PNG=x.png \
#   QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set width 800
if { [info exists ::env(LAYOUT_WIDTH)] } {
  set width $::env(LAYOUT_WIDTH)
}

# cells and macros over the supply straps
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(LAYOUT_PNG)
