# Orris-IC top global route: routes, then setup and hold repair on placement estimates
#
# Repair on global-route parasitics reroutes the changed nets after every move,
# and on this die each reroute took long enough that repair_design had not
# finished after 17 minutes. Repair therefore runs on placement estimates,
# inside an incremental route.

set ::clock_tree_built 1
set previous_stage 6_cts
set stage 7_grt
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] finish.tcl]
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
pin_access
# Resistance-aware layer assignment moves the critical nets up. Without it the
# response chain's 131 um row steps ran mostly on M2 to M4.
global_route -congestion_iterations 20 -congestion_report_file $build_dir/reports/${stage}_congestion.rpt \
  -resistance_aware -verbose

estimate_parasitics -global_routing
puts "global route: setup [sta::worst_slack -max] tns [sta::total_negative_slack -max] hold [sta::worst_slack -min]"

# setup and hold
# On a trial top the global route estimate read up to 53 ps of setup misses on
# 237 endpoints after placement had met them with 50 ps to spare, so setup
# repair aims 20 ps above zero.
set setup_margin 20
estimate_parasitics -placement
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
# Slew on placement estimates reads low on the long spine nets that bank
# outputs drive unbuffered: top run 17's 60 worst slew pins read 0.24 to 0.31 ns
# here against the 0.32 ns limit, and 0.36 to 0.49 ns at sign-off (1.45 to
# 1.75 times), so repair_design aims 40% below the limit (a trial on that
# run's global-route database: 581 buffers in 14 s, setup unchanged).
repair_design -slew_margin $repair_slew_margin
repair_timing -hold -hold_margin $hold_margin
source [file join [file dirname [info script]] spine_cells.tcl]
cells_to_spine
detailed_placement -max_displacement {250 250}
global_route -end_incremental -resistance_aware -congestion_report_file $build_dir/reports/${stage}_congestion_hold.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -digits 1 \
  > $build_dir/reports/${stage}_endpoints.rpt

global_connect
write_db $build_dir/$stage.odb
