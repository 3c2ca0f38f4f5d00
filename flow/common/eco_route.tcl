# ECO stage: the design's edits, slew and hold repair on the routed database,
# with the changed nets routed again
#
# Threshold swaps (eco.tcl) leave every wire as it is, but a slew miss on a
# cell that is already of the fastest flavour, or a hold miss that no slower
# flavour mends, needs a buffer or a bigger cell. Here the misses are repaired
# against the extracted wires, the routed cells stay where they are, and only
# the nets whose pins changed are routed again. A design may first edit the
# routed database in a script of its own (FLOW_ECO_EDITS), for example with
# repeaters of its own on setup paths; nets whose pins it leaves as they are
# but whose wires must go, it adds to eco_rerouted.

set ::clock_tree_built 1
set previous_stage $::env(FLOW_PREVIOUS)
set stage $::env(FLOW_STAGE)
source $::env(FLOW_LOAD)
source $::env(FLOW_DESIGN_DIR)/finish.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
proc eco_report {when} {
  puts [format "eco route: %s, setup %.1f ps, hold %.1f ps, %d slew, %d capacitance misses" $when \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
eco_report before

# repair
# Each cell's master and each net's pins are noted first, so that every net
# whose pins the repairs changed, cut or resized is found afterwards.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}
global_route -start_incremental
# the design's own edits
# The resizer's setup repair is not run here: on the top (trial of top run 17)
# it times a net that it has cut without parasitics, took setup only from
# -60.8 to -54.5 ps with endpoint TNS worse, and repair_design after it stopped
# with RSZ-0074 on a net whose global route no longer reached its pins.
set eco_rerouted {}
if {[info exists ::env(FLOW_ECO_EDITS)] && $::env(FLOW_ECO_EDITS) ne ""} {
  source $::env(FLOW_ECO_EDITS)
}
repair_design
# Hold is repaired to zero only, and never at the cost of setup: on the bank a
# 10 ps margin with setup allowed to fail took 97 buffers and made setup
# -22.1 ps from +10.0 ps.
repair_timing -hold -hold_margin 0
set routed {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend routed $inst
  }
}
detailed_placement
foreach inst $routed {
  $inst setPlacementStatus PLACED
}

# Nets of new or resized cells, and nets whose pins changed, lose their old
# wires and are routed again.
set added 0
set cut $eco_rerouted
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && ![dict exists $changed $name]} continue
  if {![dict exists $masters $name]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set cut [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set cut $name $net
  }
}
dict for {name net} $cut {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco route: $added cells added, [dict size $changed] resized, [dict size $cut] nets routed again"
global_route -end_incremental

# The router can stop with DRT-1231 on a pin of a cell that the ECO did not
# touch, when the wires around it leave the pin no access point (on the top,
# the SE pin of a response flop beside new buffers). The wires of every net of
# that cell and of the cells beside it are then taken up as well and the route
# runs again, a few times at most.
proc free_pin_access {block pin_name} {
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco route: no cell $inst_name for pin $pin_name"
  }
  set box [$inst getBBox]
  set reach [$block getDbUnitsPerMicron]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set freed {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      dict set freed [$net getName] 1
    }
  }
  puts "eco route: no access point on $pin_name, [dict size $freed] nets of the cells within 1 um routed again"
}
# The error that the router raises names only its code, so the pin comes from
# the stage's log.
set attempt 0
while {[catch {detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt -verbose 1 -droute_end_iter 12} message]} {
  incr attempt
  set log [open $build_dir/logs/$stage.log]
  set text [read $log]
  close $log
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempt > 4 || $message ne "DRT-1231" || ![llength $pins]} {
    error $message
  }
  free_pin_access $block [lindex $pins end]
}

global_connect
write_db $build_dir/$stage.odb
