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

# Response chain nets on the upper layers
# The response words' row steps run 131 um up the spine, and in top run 17
# each took 111 to 157 ps at SS with every cell SLVT, most of it in wire that
# ran on M3 (36 ohm/um, against 19 on M5 and 12.5 on M7). The router has no
# layer range of a net's own, but it routes every net of the clock type that
# drives no register clock pin on the clock layers. The long chain nets, from
# the repeater beside each row step's gate to the next row, take that type for
# global route, which then gives them guides on chain_min_layer and above,
# and their own type again before the database is written, so the detailed
# router follows those guides as signal nets. The short nets from each gate to
# its repeater stay signal nets: with them too (9,248 nets), top run 18's
# global route ended with 6,426 overflow, 5,051 of it on M5.
proc chain_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [regexp {^response_repeater_\d+_out$} [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}
set chain_names {}
if {$chain_min_layer ne ""} {
  foreach net [chain_nets] {
    $net setSigType CLOCK
    lappend chain_names [$net getName]
  }
  puts "global route: [llength $chain_names] response chain nets on $chain_min_layer-$max_routing_layer"
  set clock_layers $chain_min_layer-$max_routing_layer
} else {
  set clock_layers $min_clock_layer-$max_routing_layer
}

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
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
set restored 0
foreach name $chain_names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    $net setSigType SIGNAL
    incr restored
  }
}
puts "global route: $restored response chain nets back to the signal type"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -digits 1 \
  > $build_dir/reports/${stage}_endpoints.rpt

global_connect
write_db $build_dir/$stage.odb
