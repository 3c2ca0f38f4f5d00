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

set db [ord::get_db]

# the sizes of each function and flavour, by area
# A master name is FUNCTIONxSIZE_ASAP7_75t_FLAVOUR; masters that the flow bars
# are left out.
proc eco_barred {name} {
  foreach pattern $::env(FLOW_DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc eco_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  return [lsort $pins]
}
set eco_family {}
set eco_sizes {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Za-z0-9]+?)x[p0-9]+f?_ASAP7_75t_(R|L|SL)$} $name -> function code]} continue
    if {[regexp {^(DFF|SDF|DLL|DHL|ICG|TAP|DECAP|FILL|TIE)} $name]} continue
    if {[eco_barred $name] || [get_lib_cells -quiet */$name] eq ""} continue
    set key "$function [eco_pins $master] $code"
    dict set eco_family $name $key
    dict lappend eco_sizes $key [list [$master getArea] $name]
  }
}
dict for {key list} $eco_sizes {
  dict set eco_sizes $key [lsort -real -index 0 $list]
}
proc eco_step {name direction} {
  global eco_family eco_sizes
  if {![dict exists $eco_family $name]} {
    return ""
  }
  set list [dict get $eco_sizes [dict get $eco_family $name]]
  set index [lsearch -index 1 $list $name]
  incr index $direction
  if {$index < 0 || $index >= [llength $list]} {
    return ""
  }
  return [lindex $list $index 1]
}

# cells that the passes leave alone: the clock tree and every cell on a clock net
proc eco_sizable {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}
# Names from the timing side carry escapes that the database's names lack.
proc eco_odb_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  return $inst
}
proc eco_endpoint_slack {name is_port} {
  if {$is_port} {
    return [get_property [get_ports $name] slack_max]
  }
  return [get_property [get_pins $name] slack_max]
}
proc eco_violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
proc eco_violations_worse {before after} {
  return [expr {[lindex $after 0] > [lindex $before 0] || [lindex $after 1] > [lindex $before 1]}]
}

# 1. setup margin
# Each sign-off mode that times at speed is read in turn: the port budgets
# count from the mean clock arrival of the mode's registers, which the flow's
# own constraints (scan_en and test_mode free) put 12 ps earlier than the
# functional mode does (bank run 20: fill_parity[29] read +11.5 ps with the
# flow's constraints and -0.6 ps with func.sdc, on the same parasitics).
proc eco_read_sdc {file} {
  foreach name {scan_en test_mode} {
    catch {unset_case_analysis [get_ports $name]}
  }
  catch {unset_case_analysis [get_pins -of_objects [get_cells {u_bist.busy$*}] -filter "direction == output"]}
  read_sdc $file
  set_propagated_clock [all_clocks]
}
set upsized 0
set violations [eco_violations]
foreach mode $eco_setup_modes {
  eco_read_sdc [file dirname $::env(FLOW_SDC)]/$mode.sdc
  puts [format "eco edits: %s mode, setup %.1f ps, tns %.1f ps" $mode [sta::worst_slack -max] [sta::total_negative_slack -max]]
  for {set round 0} {$round < $eco_setup_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 200 -endpoint_path_count 1]
    if {![llength $ends]} break
    # names first: a netlist edit leaves the path objects behind
    set work {}
    foreach path_end $ends {
      set endpoint [get_property $path_end endpoint]
      set names {}
      foreach point [get_property $path_end points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst ne "" && [get_full_name $inst] ni $names} {
          lappend names [get_full_name $inst]
        }
      }
      lappend work [list [get_full_name $endpoint] [expr {[get_ports -quiet [get_full_name $endpoint]] ne ""}] $names]
    }
    set changed 0
    foreach item $work {
      lassign $item endpoint is_port names
      foreach name $names {
        set odb_inst [eco_odb_inst $block $name]
        if {$odb_inst eq "NULL" || ![eco_sizable $odb_inst]} continue
        set master [[$odb_inst getMaster] getName]
        set bigger [eco_step $master 1]
        if {$bigger eq ""} continue
        set end_before [eco_endpoint_slack $endpoint $is_port]
        if {$end_before >= $eco_setup_margin} break
        set setup_before [sta::worst_slack -max]
        set hold_before [sta::worst_slack -min]
        replace_cell $name $bigger
        set end_after [eco_endpoint_slack $endpoint $is_port]
        set others_lost [expr {[sta::worst_slack -max] < min($setup_before, $end_after) - 0.05}]
        if {$end_after <= $end_before + 0.1 || $others_lost ||
            [sta::worst_slack -min] < min($hold_before, 0.0) ||
            [eco_violations_worse $violations [eco_violations]]} {
          replace_cell $name $master
          continue
        }
        incr changed
        incr upsized
      }
    }
    puts [format "eco edits: %s round %d, %d cells up a size, setup %.1f ps, tns %.1f ps, hold %.1f ps" \
      $mode $round $changed [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
    if {!$changed} break
  }
}
eco_read_sdc $::env(FLOW_SDC)
puts "eco edits: $upsized cells up a size for the setup margin of $eco_setup_margin ps"

# 2. area: the scan enable tree
# repair_design built the scan_en distribution as a tree 28 buffers deep of
# BUFx16f and BUFx12f (bank run 20, global-route database), about 250 of
# them. scan_en is timed over ten cycles in the flow (flow.sdc) and shift runs
# the clock at 10 ns, so only slew and capacitance bind these buffers. Each
# goes, deepest first, to the smallest buffer of its flavour that leaves no
# more slew or capacitance misses than before, with slew judged against the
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
      if {![eco_violations_worse $violations [eco_violations]]} {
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
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "eco edits: %d of the %d scan enable buffers down in size, %.1f um2, utilization %.2f%% to %.2f%%, setup %.1f ps, hold %.1f ps" \
  $downsized $tree [expr {$recovered / $dbu2}] $utilization_before [eco_utilization $block] \
  [sta::worst_slack -max] [sta::worst_slack -min]]
puts "eco edits: scan enable buffers now $chosen"
