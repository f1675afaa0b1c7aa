# ------------------------------------------------------------------
# tapcell.tcl  Well taps and end caps
# ------------------------------------------------------------------

# Row pieces under 14 um beside a macro or the keep-out would get no tap,
# so they are removed and take no cells.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
