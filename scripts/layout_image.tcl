# usage: LAYOUT_ODB=... LAYOUT_PNG=... LAYOUT_WIDTH=... openroad -no_init scripts/layout_image.tcl
# needs QT_QPA_PLATFORM=offscreen without a display
read_db $::env(LAYOUT_ODB)
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 640}]
gui::show "gui::fit; save_image -width $width $::env(LAYOUT_PNG); exit" false
