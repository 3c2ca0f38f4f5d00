# Orris-IC bank: sizing edits of the routed database ahead of the second ECO's repairs
#
# Sourced by eco_route.tcl (FLOW_ECO_EDITS), with the extracted wires of the
# routed bank loaded. Both passes only resize cells within their function and
# flavour; eco_route.tcl then legalises the resized cells with every other
# cell locked and routes their nets again.
#
# 1. Setup margin. The threshold swaps (eco.tcl) stop where a failing path has
#    no slower flavour left. Bank walk trial with the leaf split (run record
#    "Closure", section "Split of the slow clock leaf"): the ECO read +2.3 ps
#    and sign-off -1.6 ps on the input fill_parity[29], a path of SLVT cells.
#    Here every endpoint below the margin gets the cells of its path one size
#    up, one cell at a time, each kept only if the endpoint gains and no other
#    path loses.
# 2. Area. The bank's outline is sized for 52% utilization (+- 3 in the layout
#    check); the walk's lockup latches and the split leaf driver took the
#    routed bank to 55.0%. The scan enable tree's buffers, which only slew
#    and capacitance bind, go down to the smallest size that keeps them.

# settings
# Sign-off read setup up to 4 ps worse than this flow's extraction (the trial
# above), so endpoints are sized up to twice that.
set eco_setup_margin 8.0
set eco_setup_rounds 6
# the sign-off modes that time at speed (shift runs at 10 ns)
set eco_setup_modes {func bist capture}

# Each sign-off mode that times at speed is read in turn: the port budgets
# count from the mean clock arrival of the mode's registers, which the flow's
# own constraints (scan_en and test_mode free) put 12 ps earlier than the
# functional mode does (bank run 20: fill_parity[29] read +11.5 ps with the
# flow's constraints and -0.6 ps with func.sdc, on the same parasitics).
set eco_case_ports {scan_en test_mode}
set eco_case_cells {u_bist.busy$*}
source $::env(FLOW_COMMON_DIR)/eco_upsize.tcl
eco_upsize_setup $eco_setup_modes [file dirname $::env(FLOW_SDC)] $eco_setup_margin $eco_setup_rounds

# 2. area: the scan enable tree
# repair_design built the scan_en distribution as a tree 28 buffers deep of
# BUFx16f and BUFx12f (bank run 20, global-route database), about 250 of
# them. scan_en is timed over ten cycles in the flow (flow.sdc) and shift runs
# the clock at 10 ns, so slew, capacitance and the shift mode's setup bind
# these buffers. Each goes, deepest first, to the smallest buffer of its
# flavour that leaves no more slew or capacitance misses than before and the
# shift mode's setup above its floor (below), with slew judged against the
# library's 320 ps less the flow's slew margin (finish.tcl), as repair_design
# judges it.
proc eco_utilization {block} {
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      set area [expr {$area + [[$inst getMaster] getArea]}]
    }
  }
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}
set utilization_before [eco_utilization $block]
set levels {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set level {}
  set next {}
  foreach net $queue {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      lappend level $inst
      lappend next [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $level]} {
    set levels [linsert $levels 0 $level]
  }
  set queue $next
}
# Each size is also judged in sign-off's shift mode, where scan_en has 5 ns of
# the 10 ns period after its input budget. The flow's constraints give its
# paths ten clk cycles after a 0.47 ns budget, about 9 ns, so on them alone
# bank run 22's edits took 262 buffers to BUFx2 and left a chain of 40 of them
# that sign-off read at -178.7 ps in shift mode (scan_en into
# u_pipeline.raw5[13]'s SE). A size is kept only if the shift mode's worst
# setup stays above the margin below, an allowance for the route that follows
# (not measured), or above its value before the edits if that is lower.
set eco_shift_margin 200.0
eco_read_sdc [file dirname $::env(FLOW_SDC)]/shift.sdc
# shift.sdc has no multicycle path, and the flow's stays until a single-cycle
# one from the same port replaces it (this OpenSTA has no reset_path)
set_multicycle_path -setup 1 -from [get_ports scan_en]
set_multicycle_path -hold 0 -from [get_ports scan_en]
set shift_before [sta::worst_slack -max]
set shift_floor [expr {min($shift_before, $eco_shift_margin)}]
set slew_limit 320.0
set_max_transition [expr {$slew_limit * (100.0 - $slew_margin) / 100.0}] [current_design]
set violations [eco_violations]
set tree 0
set chosen {}
set downsized 0
set recovered 0
foreach level $levels {
  foreach inst $level {
    incr tree
    set master [[$inst getMaster] getName]
    if {![dict exists $eco_family $master]} continue
    set name [$inst getName]
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      error "eco edits: no timing cell for $name"
    }
    foreach size [dict get $eco_sizes [dict get $eco_family $master]] {
      lassign $size area smaller
      if {$smaller eq $master} break
      replace_cell $cell $smaller
      if {![eco_violations_worse $violations [eco_violations]] && [sta::worst_slack -max] >= $shift_floor} {
        set recovered [expr {$recovered + [[$db findMaster $master] getArea] - $area}]
        incr downsized
        dict incr chosen $smaller
        break
      }
      replace_cell $cell $master
    }
  }
}
set_max_transition $slew_limit [current_design]
set shift_after [sta::worst_slack -max]
eco_read_sdc $::env(FLOW_SDC)
puts [format "eco edits: shift mode setup %.1f ps before the scan enable sizes, %.1f ps after" $shift_before $shift_after]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "eco edits: %d of the %d scan enable buffers down in size, %.1f um2, utilization %.2f%% to %.2f%%, setup %.1f ps, hold %.1f ps" \
  $downsized $tree [expr {$recovered / $dbu2}] $utilization_before [eco_utilization $block] \
  [sta::worst_slack -max] [sta::worst_slack -min]]
puts "eco edits: scan enable buffers now $chosen"
