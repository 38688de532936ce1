# Taps every 25 um in each row, alternating between rows, leave every cell within 30 um of a
# tap along both of its wells. The short rows of the channels between register files keep
# their end caps, which are tap cells too.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
