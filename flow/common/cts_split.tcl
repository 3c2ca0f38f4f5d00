# Clock tree stage, second session: slow leaves split, then timing repair
#
# The routed trial bank of the walk across clock branches read 61.4 ps of clock
# slew at TT against 60 ps on clknet_leaf_38_clk_regs, whose 31 sinks run from
# the chain-end lockup latches by the scan pins 19 um south to scan_lockup_15_5
# and 24 um west. A session that read the tree's database estimated the leaf's
# worst sink at 49.9 ps at SS, and no other leaf above 44.9 ps, so a leaf is
# split above clock_leaf_slew at SS (eco_clock_split.tcl). The top's tree
# stage read its leaves' slew low in the session that built them, so the
# leaves are judged here, in a session of their own.

set ::clock_tree_built 1
set previous_stage 7_cts_tree
source $::env(FLOW_COMMON_DIR)/load.tcl
source $::env(FLOW_DESIGN_DIR)/finish.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# slow leaves
# The failing leaf also drives one of the tree builder's dummy loads, which
# would keep the procedure off it, so dummy loads stay on the first driver.
set eco_clock_slew $clock_leaf_slew
source $::env(FLOW_COMMON_DIR)/eco_clock_split.tcl
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  if {![eco_split_clock_leaves keep]} break
  detailed_placement
}

# constraints against the built tree
# Port budgets count from the registers' mean arrival once the tree exists.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_COMMON_DIR)/clock_arrival.tcl
write_clock_summary [clock_sink_arrivals] $clock_sink_kinds $build_dir/reports/7_cts_clock.txt
puts [read [open $build_dir/reports/7_cts_clock.txt]]

# timing repair
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/7_cts.odb
