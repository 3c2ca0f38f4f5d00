# Orris-IC top: a second driver for each slow register leaf of the built tree
#
# Leaves with a slow edge at their far sinks get a second driver
# (eco_clock_split.tcl). Sign-off's clock slew limit is 60 ps at TT, and top
# run 17's one failing leaf (clknet_leaf_6_clk_core_2_out, 40 sinks over 125 um
# of the spine) read 81.6 ps at SS on placement estimates in a session that
# read the tree stage's database, and 99.5 ps at TT once routed, so a leaf is
# split above clock_leaf_slew at SS. The tree stage's own session read every
# leaf of top run 18 under 30 ps, where a session that read its database found
# one at 52.0 ps, so the leaves are judged here, in a session of their own.

set ::clock_tree_built 1
set previous_stage 6_cts_tree
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] finish.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]

set eco_clock_slew $clock_leaf_slew
source $::env(FLOW_COMMON_DIR)/eco_clock_split.tcl
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  if {![eco_split_clock_leaves]} break
  detailed_placement
}
check_placement -verbose
global_connect
write_db $build_dir/6_cts.odb
