# Orris-IC top: settings of the clock tree, routing and final stages

# clk trunk
set trunk_buffer BUFx24_ASAP7_75t_L
set tap_buffer BUFx16f_ASAP7_75t_L
set pad_buffer BUFx4_ASAP7_75t_L
# a BUFx4 pad driving the next pad at the slow corner
set pad_delay 36.0
set pad_rounds 5
set root_depth 4.0
set trunk_offset 2.0
set bank_clock_report build/orris_ic_bank/reports/10_final_clock.txt

# register and tck trees
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers [lmap size {4 8 12 16f} {string cat BUFx $size _ASAP7_75t_L}]
set clock_cluster_size 40
set clock_cluster_diameter 60
# worst sink slew of a register leaf at SS on placement estimates, above which
# the leaf gets a second driver (cts_split.tcl)
set clock_leaf_slew 45
# band feeds longer than this get repeaters (cts.tcl)
set band_feed_span 50.0
set band_feed_buffer BUFx12_ASAP7_75t_L
set hold_margin 10

# clock reports
set clock_sink_kinds {register {[A-Z]*} bank {orris_ic_bank}}

# routing
set route_adjustment 0.25
# repair_design's slew margin in percent at global route (global_route.tcl)
set repair_slew_margin 40

# fill
# Each threshold flavour's rows take fillers of their own flavour.
set fill_cells {}
foreach vt $::env(FLOW_VT) {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_[dict get {RVT R LVT L SLVT SL} $vt]
  }
}
