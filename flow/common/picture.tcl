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
save_image -width 1600 {*}$options $::env(FLOW_IMAGE)
