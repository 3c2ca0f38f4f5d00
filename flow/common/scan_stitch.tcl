# Scan chains, stitched by placement after global placement

set db [ord::get_db]
set latch_master [$db findMaster $lockup_latch]

# scan flops and their clock branches
# A clock branch is the flops on one clock net, the root or one gate's output.
set flops {}
set branch_ids {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  set clock [[[$inst findITerm CLK] getNet] getName]
  if {![dict exists $branch_ids $clock]} {
    dict set branch_ids $clock [dict size $branch_ids]
  }
  set box [$inst getBBox]
  set point [llength $flops]
  set scan_inst($point) $inst
  set scan_x($point) [expr {([$box xMin] + [$box xMax]) / 2}]
  set scan_y($point) [expr {([$box yMin] + [$box yMax]) / 2}]
  set scan_branch($point) [dict get $branch_ids $clock]
  lappend flops $point
}

# The walk may pass from one clock branch to another wherever that shortens it,
# and each such crossing takes a lockup latch. A crossing is charged as 2.5 um of
# wire: on the placed bank a crossing latch added 0.8 to 1.7 um of scan wire over
# a direct join of its two flops and 0.7 um of clock wire to the nearest sink of
# its branch, besides its cell.
set crossing_cost [expr {round(2.5 * $dbu)}]
proc cost {a b} {
  global scan_x scan_y scan_branch crossing_cost
  set length [expr {abs($scan_x($a) - $scan_x($b)) + abs($scan_y($a) - $scan_y($b))}]
  if {$scan_branch($a) != $scan_branch($b) && $scan_branch($a) >= 0 && $scan_branch($b) >= 0} {
    set length [expr {$length + $crossing_cost}]
  }
  return $length
}

proc neighbours {points count} {
  set lists {}
  foreach a $points {
    set near {}
    foreach b $points {
      if {$b != $a} {
        lappend near [list $b [cost $a $b]]
      }
    }
    dict set lists $a [lmap entry [lrange [lsort -integer -index 1 $near] 0 [expr {$count - 1}]] {lindex $entry 0}]
  }
  return $lists
}

proc nearest_walk {first points last} {
  set walk [list $first]
  set here $first
  while {[llength $points]} {
    set best ""
    set index 0
    foreach point $points {
      set step [cost $here $point]
      if {$best eq "" || $step < $best} {
        set best $step
        set best_index $index
      }
      incr index
    }
    set here [lindex $points $best_index]
    lappend walk $here
    set points [lreplace $points $best_index $best_index]
  }
  lappend walk $last
  return $walk
}

# Two-opt and Or-opt over each point's nearest neighbours. The walk's two ends,
# the chain's scan pins, stay.
proc improve {walk near} {
  set count [llength $walk]
  for {set round 0} {$round < 50} {incr round} {
    set improved 0
    set index 0
    foreach point $walk {
      set position($point) $index
      incr index
    }

    # two-opt: a stretch is reversed so that a point joins a neighbour
    foreach a $walk {
      foreach c [dict get $near $a] {
        set low [expr {min($position($a), $position($c))}]
        set high [expr {max($position($a), $position($c))}]
        if {$high < $low + 2} continue
        set reversed ""
        if {$high + 1 < $count} {
          lassign [lrange $walk $low [expr {$low + 1}]] p q
          lassign [lrange $walk $high [expr {$high + 1}]] r s
          if {[cost $p $r] + [cost $q $s] < [cost $p $q] + [cost $r $s]} {
            set reversed [list [expr {$low + 1}] $high]
          }
        }
        if {$reversed eq "" && $low > 0} {
          lassign [lrange $walk [expr {$low - 1}] $low] p q
          lassign [lrange $walk [expr {$high - 1}] $high] r s
          if {[cost $p $r] + [cost $q $s] < [cost $p $q] + [cost $r $s]} {
            set reversed [list $low [expr {$high - 1}]]
          }
        }
        if {$reversed ne ""} {
          lassign $reversed first last
          set walk [lreplace $walk $first $last {*}[lreverse [lrange $walk $first $last]]]
          for {set index $first} {$index <= $last} {incr index} {
            set position([lindex $walk $index]) $index
          }
          set improved 1
        }
      }
    }

    # Or-opt: a run of one to three points moves, either way round, into the
    # gap beside a neighbour where it adds least
    foreach length {1 2 3} {
      for {set i 1} {$i + $length < $count} {incr i} {
        set last [expr {$i + $length - 1}]
        set before [lindex $walk [expr {$i - 1}]]
        set after [lindex $walk [expr {$last + 1}]]
        set first_point [lindex $walk $i]
        set last_point [lindex $walk $last]
        set gain [expr {[cost $before $first_point] + [cost $last_point $after] - [cost $before $after]}]
        set best ""
        foreach c [concat [dict get $near $first_point] [dict get $near $last_point]] {
          set j $position($c)
          if {$j >= $i - 1 && $j <= $last + 1} continue
          foreach u [list [expr {$j - 1}] $j] {
            set v [expr {$u + 1}]
            if {$u < 0 || $v >= $count || ($u >= $i - 1 && $u <= $last)} continue
            set pu [lindex $walk $u]
            set pv [lindex $walk $v]
            set base [cost $pu $pv]
            set forward [expr {[cost $pu $first_point] + [cost $last_point $pv] - $base}]
            set backward [expr {[cost $pu $last_point] + [cost $first_point $pv] - $base}]
            if {$forward < $gain && ($best eq "" || $forward < [lindex $best 0])} {
              set best [list $forward $u 0]
            }
            if {$backward < $gain && ($best eq "" || $backward < [lindex $best 0])} {
              set best [list $backward $u 1]
            }
          }
        }
        if {$best ne ""} {
          lassign $best - u backward
          set run [lrange $walk $i $last]
          if {$backward} {
            set run [lreverse $run]
          }
          set at [expr {$u < $i ? $u + 1 : $u + 1 - $length}]
          set walk [linsert [lreplace $walk $i $last] $at {*}$run]
          set index 0
          foreach point $walk {
            set position($point) $index
            incr index
          }
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $walk
}

# The RTL ties scan_out low. The port is taken off that net, and whatever then
# drives nothing (the tie cell and its buffers) is removed.
proc free_port {port} {
  global block
  set bterm [$block findBTerm $port]
  set dead [list [$bterm getNet]]
  $bterm disconnect
  while {[llength $dead]} {
    set net [lindex $dead 0]
    set dead [lrange $dead 1 end]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  set name $port
  if {[$block findNet $name] ne "NULL"} {
    set name ${port}_chain
  }
  set net [odb::dbNet_create $block $name]
  $bterm connect $net
  return $net
}

# A lockup latch (open while its clock is low) is clocked by the branch it leaves and
# placed on that branch's last flop. The latch that ends a chain goes to its scan_out
# pin on the ungated clock instead, because it launches half a cycle late and has
# only the rest of the cycle to reach the port, and a gated branch reaches it late.
proc add_lockup_latch {name flop output} {
  global block latch_master
  set latch [odb::dbInst_create $block $latch_master $name]
  set clock [[$flop findITerm CLK] getNet]
  if {$output ne "" && [llength [$output getBTerms]]} {
    set clock [[$block findBTerm clk] getNet]
  }
  [$latch findITerm CLK] connect $clock
  [$latch findITerm D] connect [[$flop findITerm QN] getNet]
  if {$output eq ""} {
    set output [odb::dbNet_create $block ${name}_q]
  }
  [$latch findITerm Q] connect $output
  set box [$flop getBBox]
  set x [$box xMin]
  set y [$box yMin]
  foreach bterm [$output getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$latch getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$latch getMaster] getHeight])}]
  }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $output
}

# chains by bearing from the scan pins
# All 32 scan pins sit at the middle of the spine edge. Each chain takes the
# flops of one wedge around them, in equal numbers, and walks out from its
# scan_in pin and back to its scan_out pin, so its joins to the pins are short.
proc pin_point {name} {
  global block
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  return [list $x $y]
}

set pins {}
set point [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set ends {}
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    lassign [pin_point $name] scan_x($point) scan_y($point)
    set scan_branch($point) -1
    lappend ends $point
    incr point
  }
  dict set pins $chain $ends
}
set pin_points [concat {*}[dict values $pins]]
set pin_x [expr {[tcl::mathop::+ {*}[lmap point $pin_points {set scan_x($point)}]] / double([llength $pin_points])}]
set pin_y [expr {[tcl::mathop::+ {*}[lmap point $pin_points {set scan_y($point)}]] / double([llength $pin_points])}]

# The wedges run from north through west to south, and so do the chains' pins.
set bearings [lmap point $flops {
  list $point [expr {atan2($pin_x - $scan_x($point), $scan_y($point) - $pin_y)}]
}]
set order [lmap entry [lsort -real -index 1 $bearings] {lindex $entry 0}]
set heights [lmap chain [dict keys $pins] {list $chain $scan_y([lindex [dict get $pins $chain] 0])}]
set chain_order [lmap entry [lsort -integer -decreasing -index 1 $heights] {lindex $entry 0}]

# stitch
set total [llength $order]
set latches 0
for {set wedge 0} {$wedge < $scan_chains} {incr wedge} {
  set chain [lindex $chain_order $wedge]
  set members [lrange $order [expr {$wedge * $total / $scan_chains}] [expr {($wedge + 1) * $total / $scan_chains - 1}]]
  lassign [dict get $pins $chain] scan_in scan_out
  set walk [nearest_walk $scan_in $members $scan_out]
  set walk [improve $walk [neighbours [concat $scan_in $members $scan_out] 10]]

  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set crossings 0
  set length 0
  foreach point [lrange $walk 1 end-1] {
    if {$previous ne ""} {
      set length [expr {$length + abs($scan_x($point) - $scan_x($previous)) + abs($scan_y($point) - $scan_y($previous))}]
      if {$scan_branch($point) != $scan_branch($previous)} {
        set source [add_lockup_latch "scan_lockup_${chain}_$crossings" $scan_inst($previous) ""]
        incr crossings
        incr latches
      }
    }
    set flop $scan_inst($point)
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
    set previous $point
  }
  add_lockup_latch "scan_lockup_${chain}_end" $scan_inst($previous) [free_port "scan_out\[$chain\]"]
  incr latches
  puts [format "scan: chain %d holds %d flops, %.1f um between them, and %d branch crossings" \
    $chain [llength $members] [expr {$length / double($dbu)}] $crossings]
}
global_connect
puts "scan: $total flops in $scan_chains chains, $latches lockup latches"
