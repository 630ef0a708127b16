# mctf tap and end cells

# Cut the rows around the banks and place the taps
# The kit asks for a tap within 30 um along each well, so 25 um leaves room for
# the short rows beside the banks.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
