# Orris-IC bank: settings of our own flow stages

# libraries
set sram_masters {fakeram_32x46 fakeram7_64x256 fakeram7_64x21}

# floorplan
# The core keeps the outline that the first full synthesis gave at 52% and
# 1.5:1, since the die area goal is that outline. Sized from the netlist, the
# per-set victim pointers took the core two rows taller (182.30 x 121.50 um,
# bank run 21).
set core_size {181.44 120.96}
set core_margin 1.08
# two rows
set macro_halo 0.54
# 480 sites
set data_channel 25.92

# pins
# Every port sits on the east edge, which faces the spine in the left column (R0).
set pin_edge east
set pin_layers {M4 M6}
set pin_length 0.4

# power grid
set grid_pin_layer M6
set grid_rails {M1 M2}
set grid_rail_width 0.018
set grid_straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
set grid_macro_straps {M5 {width 0.12 spacing 0.072 pitch 1.08 offset 0.12}}

# scan
set scan_chains 16
set scan_flop SDFHx1_ASAP7_75t_$flavour
set lockup_latch DLLx1_ASAP7_75t_$flavour

# placement
set place_density 0.62
set tap_cell TAPCELL_ASAP7_75t_$flavour
set tap_distance 25

# routing
set min_routing_layer M2
set max_routing_layer M6
