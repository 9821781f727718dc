# Well taps and end caps
# The kit asks for a tap within 30 um along each well. Taps every 25 um, in a checkerboard, leave margin,
# and the end caps are tap cells too, so the short rows in the macro channels get taps at both ends.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 1
