# Orris-IC bank: settings of the clock tree, routing and final stages

# clock tree
# The clock gates go up to ICGx4 in the first flavour before the tree is built.
# From ICGx1 RVT, that took 35 ps off the gated branches, and with them the delay
# buffers that balance the ungated branch against them.
set clock_gate ICGx4_ASAP7_75t_$flavour
set clock_root_buffer BUFx16f_ASAP7_75t_$flavour
set clock_buffers [lmap size {4 8 12 16f} {string cat BUFx $size _ASAP7_75t_ $flavour}]
set clock_cluster_size 40
set clock_cluster_diameter 60
set clock_gate_cluster_size 16
set clock_gate_cluster_diameter 200
set sram_root_buffer BUFx12_ASAP7_75t_$flavour
set sram_clock_buffer BUFx4_ASAP7_75t_$flavour
# Flat timing reads hold inside a block a few ps worse than the block alone. A
# margin of 20 put 716 hold buffers in at global route, whose incremental
# reroute then ran for 30 minutes without an end, so it stays at 10.
set hold_margin 10
# worst sink slew of a register leaf at SS on placement estimates, above which
# the leaf gets a second driver (cts_split.tcl). The failing leaf of the trial
# bank read 49.9 ps here and 61.4 ps at TT once routed, so 48.8 ps would just
# meet 60 ps. The next leaf read 44.9 ps here and 40.4 ps routed.
set clock_leaf_slew 45

# repair margins at global route
# Once routed and extracted, the bank read setup up to 45 ps and slew up to 7%
# worse than global route's estimate on the same paths (outputs through the
# scan flop's QN, lane request inputs; WNS -27 ps repaired against -72.9 ps).
set setup_margin 40
set slew_margin 10
set cap_margin 10

# clock reports
# Kit cells are named in capitals and the SRAM models in lower case.
set clock_sink_kinds {register {[A-Z]*} sram {fakeram*}}

# routing
set route_adjustment 0.25
set min_clock_layer M4

# fill
# Each threshold flavour's rows take fillers of their own flavour.
set fill_cells {}
foreach vt $::env(FLOW_VT) {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_[dict get {RVT R LVT L SLVT SL} $vt]
  }
}
