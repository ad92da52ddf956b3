# QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl, with DEF, IMAGE and LEFS (a list) in the environment
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set width 1600
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
file delete $::env(IMAGE)
save_image -width $width [file normalize $::env(IMAGE)]
if {![file exists $::env(IMAGE)]} {
  puts "layout image: $::env(IMAGE) was not written"
  exit 1
}
