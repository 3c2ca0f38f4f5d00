# Taps and end caps
# The halo cuts the rows around every macro, which is the macros' keep-out.

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
