# Well taps and end caps, kept clear of the macro halos
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell \
  -distance $::env(IPRED_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y
