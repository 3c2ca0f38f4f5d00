# Orris-IC top: edits of the routed database ahead of the second ECO's repairs
#
# Sourced by eco_route.tcl (FLOW_ECO_EDITS) with the extracted wires of the
# routed top loaded. The clock trunk rule's M6 returned to the minimum width in
# the tree stage (cts.tcl), so the trunk is no longer routed again here.

# Pins beside the strap ends
# The bank grid's M7 straps end 0.1 um below the north edge, under the north
# pins that stand over their columns. Where the router reached such a pin with
# a wire in its own layer, that wire came too close to the strap's end: top
# run 16 left one M7 spacing violation between core_req_addr[306] and a VDD
# strap. The south edge's pins keep off the strap columns since top run 16
# (floorplan.tcl). Here each pin that the detailed route's report names in a
# spacing violation with a supply net moves to the nearest track that clears
# every strap of its layer by the south edge's clearance, and its net is routed
# again.
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($strap_pin_clearance * $dbu)}]
set route_report $build_dir/reports/$::env(FLOW_ROUTE_REPORT)
if {![file exists $route_report]} {
  error "eco edits: no detailed route report $route_report"
}
set pin_violations {}
set report [open $route_report]
set sources {}
while {[gets $report line] >= 0} {
  if {[regexp {srcs: (.*)} $line -> sources]} continue
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> bx0 by0 bx1 by1 layer_name]} {
    set nets [regexp -all -inline {net:(\S+)} $sources]
    set names [lmap {whole name} $nets {set name}]
    if {[llength [lsearch -all -inline -regexp $names {^(VDD|VSS)$}]] && [llength $names] == 2} {
      foreach name $names {
        if {$name ni {VDD VSS}} {
          lappend pin_violations [list $name $layer_name]
        }
      }
    }
  }
}
close $report
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc strap_near {straps layer x0 y0 x1 y1 clearance reach} {
  if {![dict exists $straps $layer]} {
    return 0
  }
  foreach strap [dict get $straps $layer] {
    lassign $strap sx0 sy0 sx1 sy1
    if {$x1 + $clearance > $sx0 && $x0 - $clearance < $sx1 && $y1 + $reach > $sy0 && $y0 - $reach < $sy1} {
      return 1
    }
  }
  return 0
}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box xMax] [$bterm getName]]
    }
  }
}
set moved 0
foreach violation $pin_violations {
  lassign $violation net_name layer_name
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "eco edits: spacing violation of $net_name with a supply net, which has no pin"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set name [$layer getName]
      if {$name ne $layer_name} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set width [expr {$x1 - $x0}]
      set pitch [$layer getPitch]
      set centre [expr {($x0 + $x1) / 2}]
      set lines [lsort -integer -command [list apply {{c a b} {
        expr {abs($a - $c) - abs($b - $c)}}} $centre] [[$block findTrackGrid $layer] getGridX]]
      set new_x0 ""
      foreach line [lrange $lines 1 80] {
        set candidate [expr {$line - $width / 2}]
        if {[strap_near $straps $name $candidate $y0 [expr {$candidate + $width}] $y1 $clearance $dbu]} continue
        set taken 0
        foreach other [dict get $pin_boxes $name] {
          lassign $other ox0 ox1 other_name
          if {$other_name ne $net_name && $candidate + $width + 2 * $pitch > $ox0 && $candidate - 2 * $pitch < $ox1} {
            set taken 1
          }
        }
        if {!$taken} {
          set new_x0 $candidate
          break
        }
      }
      if {$new_x0 eq ""} {
        error "eco edits: no free track for pin $net_name"
      }
      puts [format "eco edits: pin %s moves from x %.3f to %.3f um on %s" $net_name \
        [expr {$x0 / double($dbu)}] [expr {$new_x0 / double($dbu)}] $name]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $new_x0 $y0 [expr {$new_x0 + $width}] $y1
      set net [$bterm getNet]
      dict set eco_rerouted [$net getName] $net
      incr moved
    }
  }
}
puts "eco edits: $moved pins moved off the straps"

# Setup margin (eco_upsize.tcl)
# The threshold swaps (eco.tcl) stop where a failing path has no slower flavour
# left. Each sign-off mode that times clk at speed is read in turn; shift runs
# clk at 10 ns. The flow's constraints are read back at the end.
# Reading the constraints again after the extracted wires also moves the port
# budgets' reference: every stage reads its SDC before its parasitics
# (load.tcl), so at_mean_arrival picked the register nearest the mean arrival
# on wires without parasitics. On top run 21's extracted swap-ECO database that
# register was clocked 21 ps after the mean at SS, and setup read -26.0 ps and
# hold +0.2 ps; with the SDC read again after the SPEF, -4.5 ps and -12.9 ps,
# as sign-off read them (-5.0 ps, -13.6 ps). The repairs after this point
# (eco_route.tcl) therefore judge the ports as sign-off does.
set eco_case_ports {scan_en test_mode trst_n}
set eco_case_cells {}
source $::env(FLOW_COMMON_DIR)/eco_upsize.tcl
eco_upsize_setup {func capture bist jtag} [file dirname $::env(FLOW_SDC)] 5.0 4

# No useful skew
# Top runs 21 to 23 clocked the early miss-arbiter registers of
# clknet_leaf_0_clk_core_3_out later through a buffer of their own, which met
# setup from l2_miss_ready but broke the port skew limit at sign-off (61.6 ps at
# SS against 47.15 ps, top run 22) and the flat insertion and skew limits (638.6
# ps, 121.2 ps). Those paths now take repeaters like any other (below). On top
# run 21's extracted swap-ECO database the worst of them (-4.5 ps at SS into
# u_miss_arbiter.l2_miss_addr[20]) spent 70.4 ps in an OA33x2 driving 27.2 fF
# at a 159.6 ps slew and 30.5 ps in that wire, to a register far from the gate.

# Repeaters on the setup paths' long wires, and the slow clock leaf
# (eco_repeaters.tcl, eco_clock_split.tcl)
# Repeaters go only on paths near failing after the sizing: in top run 17,
# 369 repeaters on every path under +10 ps came with a net-by-net route that
# ended with 229 violations. The whole route since top run 22 routed every net
# clean; paths under +5 ps, four on top run 21's database, get repeaters, since
# the new route moved setup by up to 9 ps (top run 22).
set eco_repeater_span 60
set eco_repeater_slack 5
set eco_repeater_cell BUFx6f_ASAP7_75t_SL
# Long wires from logic gates (eco_repeaters.tcl): top run 24 read the miss
# arbiter's paths 10 to 18 ps under the slack that this stage had judged, so
# those wires are cut on paths under 20 ps, 2 um from the gate.
set eco_gate_buffer_slack 20
set eco_gate_buffer_cell BUFx12f_ASAP7_75t_SL
set eco_gate_buffer_reach 2
# Sign-off judges clock slew at TT (60 ps). On top run 21's extracted wires
# a register leaf's sink slew at TT was 0.92 times that at SS (74.6 against
# 80.9 ps on clknet_leaf_43_clk_core_0_centre_out), so leaves are split
# above 64 ps at SS.
set eco_clock_slew 64
source $::env(FLOW_DESIGN_DIR)/eco_repeaters.tcl
source $::env(FLOW_COMMON_DIR)/eco_clock_split.tcl
eco_insert_repeaters
eco_split_clock_leaves

# Delay cells that setup paths no longer need, and buffers at the hold misses
# that the resizer leaves (eco_hold.tcl). Top run
# 22 ran these as a fourth ECO on the third ECO's database, whose net-by-net
# route failed; here the whole route below takes them, and the third ECO's
# swaps follow.
source $::env(FLOW_DESIGN_DIR)/eco_hold.tcl
eco_report "after the edits"

# The whole top is routed again
# Routed again net by net, the second ECO of top run 21 (26 cells added, 59
# nets, and 189 nets around two pins that had lost their access points,
# DRT-1231) ended with 436 violations, 227 of them shorts on M2 to M4 in the
# spine beside the north edge and at y 190 um; the router left the nets beside
# the changed ones where they were, and each of its iterations took as long as
# one of the whole top's first route (11 to 16 minutes). So every signal and
# clock net now loses its wires here and the detailed router routes the whole
# top again on the global route's guides, which the database keeps for every
# net; the repairs' new nets get guides from the incremental global route.
set whole 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set eco_rerouted [$net getName] $net
  incr whole
}
puts "eco edits: all $whole signal and clock nets routed again"
