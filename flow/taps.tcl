# Rows are cut around the macros at the halo. Taps every 25 um in a
# checkerboard keep every cell within the 30 um rule, and a tap closes each
# row segment, which also covers the short rows in the channels between
# macros.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
