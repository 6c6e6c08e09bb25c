set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
if { [info exists ::env(LAYOUT_LEFS)] } {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
}
read_def $::env(LAYOUT_DEF)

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
