set tap_master TAPCELL_ASAP7_75t_$::env(PRIMARY_VT_TAG)

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
