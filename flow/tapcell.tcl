# The taps stand at most 20 um apart, inside the kit's 30 um, and every row
# piece beside a macro gets one at each end.
tapcell -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
