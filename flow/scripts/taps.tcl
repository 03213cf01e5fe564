# Taps and endcaps

# Cells must lie within 30 um of a tap along both wells. A tap every 25 um
# and an endcap at each row end keep them within 12.5 um.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
