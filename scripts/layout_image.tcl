source flow/scripts/read_layout.tcl

set width 1200
if { [info exists ::env(LAYOUT_WIDTH)] } {
  set width $::env(LAYOUT_WIDTH)
}

# Supply straps and rows would hide the cells at this scale
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Rows/asap7sc7p5t false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(LAYOUT_IMAGE)
