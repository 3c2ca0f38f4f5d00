# Clock tree stage: register tree and the SRAM clock pins on it

set previous_stage 6_place
source $::env(FLOW_COMMON_DIR)/load.tcl
source $::env(FLOW_DESIGN_DIR)/finish.tcl
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own that arrives far ahead of the
# flops, so the SRAMs' clock pins are taken off and hung on the register tree after.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set pin [$inst findITerm clk]
  lappend sram_pins $pin
  $pin disconnect
}

# clock gates
set gate_master [[ord::get_db] findMaster $clock_gate]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# lockup latches beside the flops that launch into them
# Scan stitching put each chain's last lockup latch beside its scan_out pin. Its
# clock is the last flop's branch, whose tree the builder draws around that
# branch's other sinks, so one such latch got a 70 um leaf wire and a 72.9 ps
# clock slew at TT (limit 60), and the long scan wire into its D was the worst
# slew of the bank (342 ps). Each latch goes next to the register that drives it,
# and the repeaters that placement left on that wire go, so the long wire is
# the latch's output, timed from the falling edge. The latch that ends a chain
# stays at its scan_out pin, since it is clocked from the ungated tree there.
proc scan_source {iterm} {
  set removable {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
      return {}
    }
    if {[[$driver getMaster] isSequential]} {
      return [list $driver $net $removable]
    }
    if {![string match BUF* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
      return {}
    }
    lappend removable $driver $net
    set net [[$driver findITerm A] getNet]
  }
  return {}
}
set moved 0
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]] || [string match *_end [$latch getName]]} continue
  set found [scan_source [$latch findITerm D]]
  if {![llength $found]} continue
  lassign $found flop net removable
  set d [$latch findITerm D]
  $d disconnect
  foreach {buffer buffer_net} $removable {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
  }
  $d connect $net
  set box [$flop getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  incr moved
}
puts "cts: $moved lockup latches moved beside the registers that drive them"
detailed_placement

# register tree
set_cts_config -wire_unit 20 -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins on the tree
# The SRAMs get a branch of their own: a root buffer at their centre and a buffer
# beside each clock pin. The branch is fed from a net of the ungated tree, one
# load on it, starting one level above the leaf buffer nearest the centre. The
# feed moves up or down the tree until the SRAMs lead the mean flop by 0 to 40 ps,
# which helps the read path through ECC correction.
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# the nets from a tree buffer's input up to the clock port, through buffers only
proc feed_chain {inst} {
  global clock_port_net
  set chain {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
    lappend chain $net
    if {$net eq $clock_port_net} {
      return $chain
    }
    set inst [driver_of $net]
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return {}
    }
  }
  return {}
}

proc centre_distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs(([$box_a xMin] + [$box_a xMax]) / 2 - ([$box_b xMin] + [$box_b xMax]) / 2) +
                abs(([$box_a yMin] + [$box_a yMax]) / 2 - ([$box_b yMin] + [$box_b yMax]) / 2)}]
}

set clock_port_net [[$block findBTerm clk] getNet]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set chain [feed_chain $inst]
  if {[llength $chain] == 0} continue
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
      dict set leaves $inst $chain
      break
    }
  }
}
if {[dict size $leaves] == 0} {
  error "no ungated leaf clock buffers found"
}

set dbu [$block getDbUnitsPerMicron]
proc add_clock_buffer {master name x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

set sum_x 0
set sum_y 0
foreach pin $sram_pins {
  set box [$pin getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set sram_root [add_clock_buffer $sram_root_buffer clkbuf_sram_root \
  [expr {$sum_x / [llength $sram_pins]}] [expr {$sum_y / [llength $sram_pins]}]]
set sram_net [[$sram_root findITerm Y] getNet]
foreach pin $sram_pins {
  set sram [$pin getInst]
  set box [$pin getBBox]
  set sram_box [$sram getBBox]
  if {[$box xMin] - [$sram_box xMin] < [$sram_box xMax] - [$box xMax]} {
    set x [expr {[$sram_box xMin] - round(3 * $dbu)}]
  } else {
    set x [expr {[$sram_box xMax] + round(1 * $dbu)}]
  }
  set buffer [add_clock_buffer $sram_clock_buffer clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _] \
    $x [expr {([$box yMin] + [$box yMax]) / 2}]]
  [$buffer findITerm A] connect $sram_net
  $pin connect [[$buffer findITerm Y] getNet]
}

set best ""
set best_distance 1e12
dict for {leaf chain} $leaves {
  set distance [centre_distance $leaf $sram_root]
  if {$distance < $best_distance} {
    set best $leaf
    set best_distance $distance
  }
}
set chain [dict get $leaves $best]
set level 1
[$sram_root findITerm A] connect [lindex $chain $level]
detailed_placement

source $::env(FLOW_COMMON_DIR)/clock_arrival.tcl
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set arrivals [clock_sink_arrivals]
  set flop_mean [lindex [clock_arrival_summary $arrivals {[A-Z]*}] 2]
  set sram_mean [lindex [clock_arrival_summary $arrivals {fakeram*}] 2]
  set lead [expr {$flop_mean - $sram_mean}]
  puts [format "cts: round %d, SRAMs fed from %s lead the mean flop (%.1f ps) by %.1f ps" \
    $round [[lindex $chain $level] getName] $flop_mean $lead]
  if {$lead < 0 && $level < [llength $chain] - 1} {
    incr level
  } elseif {$lead > 40 && $level > 0} {
    incr level -1
  } else {
    break
  }
  [$sram_root findITerm A] disconnect
  [$sram_root findITerm A] connect [lindex $chain $level]
}
check_placement -verbose

# The leaves' slew is judged in a session of its own (cts_split.tcl).
write_db $build_dir/7_cts_tree.odb
