# Timing report of a placed database at the slow corner, in one sign-off mode
# Clocks are ideal here, so launch and capture see the same latency and no skew.
# A second worst slack is taken with the bank's 60 ps skew share added to the
# setup uncertainty, as a guess at what the clock tree will leave.

set previous_stage $::env(FLOW_REPORT_STAGE)
set corners {slow}
set ::env(FLOW_SDC) $::env(FLOW_REPORT_SDC)
source $::env(FLOW_COMMON_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports
set report $reports/${previous_stage}_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -format end -group_path_count 300 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# figures
set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open $reports/${previous_stage}_summary.txt w]
puts $summary [format "cells %d (SLVT %.1f%%)" $cells [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $summary [format "core %.3f x %.3f um, utilization %.1f%%" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "slow corner setup: WNS %.1f ps, TNS %.1f ps, %d violating endpoints" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max]]
set_clock_uncertainty -setup [expr {28 + 60}] [get_clocks clk]
puts $summary [format "slow corner setup with 60 ps of skew: WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
puts [exec cat $reports/${previous_stage}_summary.txt]
