# Layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Draw the cells and pins, leaving out the supply wiring and rows
set hidden {{Nets/Power false} {Nets/Ground false}}
set options {}
foreach option $hidden {
  lappend options -display_option $option
}
set width 1600
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
  set width $::env(FLOW_IMAGE_WIDTH)
}
save_image -width $width {*}$options $::env(FLOW_IMAGE)
