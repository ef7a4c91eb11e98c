# Taps and endcaps

# Drop rows narrower than 5 um, such as the margins and the gaps between macro backs. No
# strap of both rails is sure to cross them, and they would hold nothing but taps.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 5
