# Orris-IC top scan insertion: scan flops, global placement, chains stitched by location

set previous_stage 3_pdn
source [file join [file dirname [info script]] load.tcl]

# clock root of a pin: the port reached back through buffers, inverters and clock gates
proc clock_root {iterm} {
  global block
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# driver of a net seen through buffers and inverters: a port name or a register
proc data_source {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list register $inst]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# registers to scan
# Every clk register of a kit flop with a scan twin is rebuilt as that twin
# under its own name, because swapMaster refuses masters with more pins. The
# registers on tck (the TAP and its synchronizers) stay out. So do the
# synchronizer first stages, whose D comes from an asynchronous port or another
# clock, since a chain must not end on one.
set scan_map [dict create {*}$scan_flops]
set scan_en_net [[$block findBTerm scan_en] getNet]
set scanned {}
set left_out {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_map $master]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ne "clk"} {
    dict lappend left_out "clock $root" [$inst getName]
    continue
  }
  set source [data_source [[$inst findITerm D] getNet]]
  if {([lindex $source 0] eq "port" && [lindex $source 1] in $asynchronous_inputs) ||
      ([lindex $source 0] eq "register" && [clock_root [[lindex $source 1] findITerm CLK]] ne "clk")} {
    dict lappend left_out "synchronizer first stage" [$inst getName]
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_map $master]] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en_net
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  lappend scanned $flop
}
global_connect
puts "scan: [llength $scanned] registers swapped"
dict for {reason names} $left_out {
  puts "scan: [llength $names] left out ($reason): [lrange $names 0 3]"
}

# response row steps
# Each step of a pair's response merge takes its row's two banks' words. The
# placer left the steps of the lower rows 40 to 130 um above their banks, so
# every raw word ran up the spine and global routing overflowed there. Each
# step's cells are put in the spine level with the bank pins that they take,
# and held there through global placement: a gate at its pins' height, at a
# column set by its bit so that the chain between rows runs straight up, and
# the step's other cells (the valid fanout) at the mean of the cells they drive.
set response_row_margin 6.0
proc place_response_rows {} {
  global block dbu response_row_margin
  set west_edge [[[$block findInst u_bank0] getBBox] xMax]
  set east_edge [[[$block findInst u_bank4] getBBox] xMin]
  set margin [expr {round($response_row_margin * $dbu)}]
  set x0 [expr {$west_edge + $margin}]
  set span [expr {$east_edge - $margin - $x0}]
  set columns 97
  set steps {}
  foreach inst [$block getInsts] {
    if {[regexp {u_response_merge\.g_row\\\[\d+\\\]\.u_row/} [$inst getName]]} {
      lappend steps $inst
    }
  }
  set positions {}
  set rest {}
  foreach inst $steps {
    set ys {}
    set bit ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal] || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] ne "orris_ic_bank"} continue
        set pin [[$other getMTerm] getName]
        if {![regexp {^lane_rsp_(data|parity|error)\[?(\d*)} $pin -> kind index]} continue
        set box [$other getBBox]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        set bit [expr {$kind eq "data" ? $index % 256 : ($kind eq "parity" ? 256 + $index % 32 : 288)}]
      }
    }
    if {$bit eq ""} {
      lappend rest $inst
      continue
    }
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set column [expr {($bit * 37) % $columns}]
    set x [expr {round($x0 + $span * $column / double($columns - 1))}]
    dict set positions $inst [list $x [expr {round($y)}]]
  }
  # the valid fanout, from the leaves up
  for {set pass 0} {$pass < 4} {incr pass} {
    set left {}
    foreach inst $rest {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        foreach other [[$iterm getNet] getITerms] {
          if {[dict exists $positions [$other getInst]]} {
            lassign [dict get $positions [$other getInst]] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {![llength $xs]} {
        lappend left $inst
        continue
      }
      dict set positions $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                     [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
    set rest $left
  }
  dict for {inst position} $positions {
    $inst setLocation {*}$position
    $inst setPlacementStatus FIRM
  }
  puts "scan: [dict size $positions] response row cells held at their rows, [llength $rest] left to the placer"
  return [dict keys $positions]
}
set held [place_response_rows]

# global placement, whose result also orders the chains
# Timing-driven, with the resizer's repairs virtual only (kept at no
# overflow), so that the netlist stays the scan netlist. Without it top run 25
# missed setup from l2_miss_ready by 11.0 ps at sign-off: the placer had put
# the miss arbiter's select logic 40 to 100 um north of its registers, which
# the L2 group holds in the south end of the spine, and the path failed by
# 23.7 ps already at placement (top run 20's placement). A placement trial of
# this setting on top run 20's grid database (4_scan to 5_place at 3 threads)
# read +36.7 ps at the worst clk endpoint after placement repair, 2.5% less
# legalized wire, and no miss arbiter endpoint among the worst 400. The
# timing-driven mode had diverged here (GPL-0305) while the L2 group was 30 um
# tall; with the resizer's changes kept (the default), it buffered the bank
# scan joins that the chain check below reads, and grew the cell area by 40%.
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# chains
# Registers are split north to south into four bands of two chains each, one per
# bank row. Within a band the west half joins the west bank and the east half the
# east bank. The RTL already runs each chain from scan_in[k] through its bank's
# 16 chains to scan_out[k], so the top segment goes in after the bank: it starts
# at the register nearest the bank's scan_out[15] pin and goes on by nearest
# neighbour, and the port moves to its end.
proc centre_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set located {}
foreach inst $scanned {
  lassign [centre_of $inst] x y
  lappend located [list $inst $x $y]
}
set located [lsort -real -decreasing -index 2 $located]
set total [llength $located]
set segments {}
for {set row 0} {$row < $scan_chains / 2} {incr row} {
  set first [expr {round(2 * $row * $total / double($scan_chains))}]
  set middle [expr {round((2 * $row + 1) * $total / double($scan_chains))}]
  set last [expr {round((2 * $row + 2) * $total / double($scan_chains))}]
  set band [lsort -real -index 1 [lrange $located $first [expr {$last - 1}]]]
  dict set segments $row [lrange $band 0 [expr {$middle - $first - 1}]]
  dict set segments [expr {$row + $scan_chains / 2}] [lrange $band [expr {$middle - $first}] end]
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Buffers that synthesis put between a bank's last chain and its scan_out port
# drive nothing once the port moves, so they go, back to the bank's own net.
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} return
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set latch_master [[ord::get_db] findMaster $lockup_latch]
set description [open $build_dir/scan_chains.txt w]
puts $description "# Generated by flow/orris_ic/scan.tcl: top scan chains in shift order"
puts $description "# Every SDFH register inverts (SI to QN). Lockup latches ($lockup_latch) are transparent while clk is low."
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bank [$block findInst u_bank$chain]

  # bank chains, joined in the RTL
  set elements {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 0} {$index < 16} {incr index} {
    if {[[$bank findITerm "scan_in\[$index\]"] getNet] ne $net} {
      error "u_bank$chain scan_in\[$index\] is not joined as the RTL should join it"
    }
    set net [[$bank findITerm "scan_out\[$index\]"] getNet]
    if {$net eq "NULL"} {
      error "u_bank$chain scan_out\[$index\] is open"
    }
    lappend elements "u_bank$chain/scan_in\[$index\]:scan_out\[$index\]"
  }

  # scan_out off the bank's last chain
  # The bank net may still carry the port's name, which a netlist written later
  # would read as a second driver of the port, so it is renamed.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set joined [$port getNet]
  $port disconnect
  remove_dead_buffers $joined
  if {[$net getName] eq [$port getName]} {
    $net rename "u_bank${chain}_scan_out_15"
  }

  # top segment order
  lassign [centre_of [$bank findITerm "scan_out\[15\]"]] x y
  set pending [dict get $segments $chain]
  set order {}
  while {[llength $pending]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $pending {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    lappend order [lindex $item 0]
    lassign [lrange $item 1 2] x y
  }

  # top segment, with a lockup latch wherever the clock net changes and at its end
  # The first register takes no latch. The bank's last chain already ends in
  # one, whose output moves only while clk is low, so this register has half a
  # cycle of hold margin against the skew between the bank's tree and its own.
  set clock ""
  set latches 0
  foreach inst [concat $order END] {
    set next_clock [expr {$inst eq "END" ? "" : [[$inst findITerm CLK] getNet]}]
    if {$clock ne "" && $next_clock ne $clock} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      $latch setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $clock
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $net
      lappend elements [$latch getName]
      incr latches
    }
    if {$inst eq "END"} break
    connect_pin [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
    set clock $next_clock
    set previous $inst
    lappend elements [$inst getName]
  }
  $port connect $net

  puts $description "chain $chain scan_in\[$chain\] scan_out\[$chain\] registers [llength $order] latches $latches"
  puts $description [join $elements \n]
  puts "scan: chain $chain has [llength $order] top registers and $latches lockup latches after u_bank$chain"
}
close $description

global_connect
write_db $build_dir/4_scan.odb
