# Orris-IC top clock trees: the clk trunk down the spine, the top registers' tree and tck's own

set previous_stage 5_place
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] finish.tcl]
source $::env(FLOW_COMMON_DIR)/clock_arrival.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc centre_of {object} {
  global dbu
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc add_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_late_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrives at [[$iterm getInst] getName]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# sinks of clk
set clk_net [[$block findBTerm clk] getNet]
set bank_pins {}
set register_pins {}
foreach iterm [$clk_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict set bank_pins [[$iterm getInst] getName] $iterm
  } else {
    lappend register_pins $iterm
  }
}
puts "cts: clk reaches [dict size $bank_pins] banks and [llength $register_pins] top registers"
foreach iterm [concat [dict values $bank_pins] $register_pins] {
  $iterm disconnect
}

# trunk
# The trunk is an H down the spine's centre line: the root under the clk pin
# feeds one wire to the middle of the four bank rows, which splits into equal
# branches to the middles of the upper and lower row pairs, and each of those
# into equal branches to its two rows' taps. Every bank so sees the same wire
# and buffers. A serial trunk with pads on the upper rows had its bank pins
# 302 to 369 ps apart once routed.
set west_edge [lindex [centre_of [dict get $bank_pins u_bank0]] 0]
set east_edge [lindex [centre_of [dict get $bank_pins u_bank4]] 0]
set centre [expr {($west_edge + $east_edge) / 2}]
set trunk_x [expr {$centre - $trunk_offset}]
lassign [centre_of [$block findBTerm clk]] pin_x pin_y
set row_ys {}
for {set row 0} {$row < 4} {incr row} {
  lappend row_ys [lindex [centre_of [dict get $bank_pins u_bank$row]] 1]
}
set upper_y [expr {([lindex $row_ys 0] + [lindex $row_ys 1]) / 2}]
set lower_y [expr {([lindex $row_ys 2] + [lindex $row_ys 3]) / 2}]
set middle_y [expr {($upper_y + $lower_y) / 2}]
set root_y [expr {$pin_y - $root_depth}]
set root_net [add_buffer clk_root $trunk_buffer $centre $root_y $clk_net]
# The feed to the middle is over 250 um long, so it is repeated halfway.
set feed_net [add_buffer clk_trunk_feed $trunk_buffer $trunk_x [expr {($root_y + $middle_y) / 2}] $root_net]
set middle_net [add_buffer clk_trunk_middle $trunk_buffer $trunk_x $middle_y $feed_net]
set upper_net [add_buffer clk_trunk_upper $trunk_buffer $trunk_x $upper_y $middle_net]
set lower_net [add_buffer clk_trunk_lower $trunk_buffer $trunk_x $lower_y $middle_net]
set tap_inputs [dict create 0 $upper_net 1 $upper_net 2 $lower_net 3 $lower_net]
set trunk_nets [list $root_net $feed_net $middle_net $upper_net $lower_net]

# taps
# Every tap starts as one buffer, and pad buffers between trunk and tap even out
# what is left between the rows.
set taps {}
for {set row 0} {$row < 4} {incr row} {
  set y [lindex $row_ys $row]
  set tap_net [add_buffer clk_tap_$row $tap_buffer [expr {$centre + $trunk_offset}] $y [dict get $tap_inputs $row]]
  [dict get $bank_pins u_bank$row] connect $tap_net
  [dict get $bank_pins u_bank[expr {$row + 4}]] connect $tap_net
  dict set taps $row [$block findInst clk_tap_$row]
}

# The trunk's nets run on M6 and M7 at twice the spacing, so that their delay
# depends less on their neighbours, and on M7 at twice the width. Their M6
# pieces are short jogs at the buffers and branch points, and the deck forbids
# an M6 piece under 641 nm whose width is an even multiple of the minimum
# (M6.W.3) and a bend in M6 (M6.AUX.3): at twice the width, top runs 16 and 17
# left 24 markers and 6 router violations there, so M6 keeps the minimum width.
# The taps' nets keep the default rule: they end at the bank clock pins, among
# the banks' signal pins, where the wider rule left global route in congestion
# iterations for an hour.
foreach {name factor} {M6 1.0 M7 2.0} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {$factor * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# pad buffers in front of an instance's input A
proc add_pads {inst count prefix} {
  global block pad_buffer
  set input [$inst findITerm A]
  lassign [centre_of $inst] x y
  set existing [llength [lsearch -all [lmap other [$block getInsts] {$other getName}] ${prefix}_*]]
  set net [$input getNet]
  $input disconnect
  for {set index 0} {$index < $count} {incr index} {
    set number [expr {$existing + $index}]
    set net [add_buffer ${prefix}_$number $pad_buffer $x [expr {$y + 0.27 * ($number + 1)}] $net]
  }
  $input connect $net
}

proc bank_arrivals {} {
  global bank_pins
  set arrivals {}
  for {set row 0} {$row < 4} {incr row} {
    dict set arrivals $row [pin_late_arrival [dict get $bank_pins u_bank$row]]
  }
  return $arrivals
}

set_propagated_clock [all_clocks]
for {set round 0} {$round < $pad_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals [bank_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts "cts: round $round, bank clock pins at [lmap value [dict values $arrivals] {format %.1f $value}] ps"
  set added 0
  dict for {row arrival} $arrivals {
    set count [expr {int(round(($latest - $arrival) / $pad_delay))}]
    if {$count > 0} {
      add_pads [dict get $taps $row] $count clk_pad_$row
      incr added $count
    }
  }
  if {$added == 0} break
}

# top registers
# They are split into four bands by height, one for each bank row, and each band
# gets a tree of its own, hung from the trunk at its row. The bands reach the
# die's north and south edges, so the head band joins row 0 and the L2 end
# row 3. One tree over the whole spine spread its registers over 285 ps.
# The first band holds the head band, which runs the die's whole width: one
# tree over it spread its registers from 511 to 648 ps, so it is split by
# width into thirds, each with a tree and pads of its own.
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set bands {}
set band_rows {}
foreach iterm $register_pins {
  lassign [centre_of [$iterm getInst]] x y
  set band 3
  for {set row 0} {$row < 3} {incr row} {
    if {$y > ([lindex $row_ys $row] + [lindex $row_ys [expr {$row + 1}]]) / 2} {
      set band $row
      break
    }
  }
  set row $band
  if {$row == 0} {
    set band 0_[lindex {west centre east} [expr {min(2, int(3 * $x / $die_width))}]]
  }
  dict lappend bands $band $iterm
  dict set band_rows $band $row
}
set core_nets {}
dict for {band iterms} $bands {
  set row [dict get $band_rows $band]
  # A feed beside the row's tap keeps the band's own wire off the trunk.
  set y [expr {[lindex $row_ys $row] - $trunk_offset}]
  set feed [add_buffer clk_band_$band $tap_buffer $centre $y [dict get $tap_inputs $row]]
  set net [add_buffer clk_core_$band $tap_buffer $centre $y $feed]
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend core_nets [$net getName]
  puts "cts: band $band holds [llength $iterms] top registers"
}
source [file join [file dirname [info script]] lockups.tcl]

# tck input buffer
# tck enters on the west edge and crosses a channel without rows. With the
# tree's root at the centre of its registers, the port's wire fed the root
# buffer at 341.2 ps of slew at SS against 320 ps (top run 26), so a buffer at
# the spine's west edge, level with the port, takes the wire there.
set tck_port [$block findBTerm tck]
set tck_port_net [$tck_port getNet]
set tck_loads [$tck_port_net getITerms]
lassign [centre_of $tck_port] tck_x tck_y
# At the port's height only the spine has rows, so their west end is the spine's.
set spine_west {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= [um $tck_y] && [$box yMax] >= [um $tck_y]} {
    lappend spine_west [$box xMin]
  }
}
set spine_west [tcl::mathfunc::min {*}$spine_west]
set tck_net [add_buffer tck_input $clock_root_buffer [expr {$spine_west / double($dbu) + 1.0}] $tck_y $tck_port_net]
foreach iterm $tck_loads {
  $iterm disconnect
  $iterm connect $tck_net
}
puts [format "cts: tck input buffer at %.1f %.1f um for %d loads" [expr {$spine_west / double($dbu) + 1.0}] $tck_y \
  [llength $tck_loads]]
set_cts_config -wire_unit 20 -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
clock_tree_synthesis -clk_nets [concat $core_nets [list [$tck_net getName]]] \
  -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]


# Long band feeds
# The tree builder puts a band's root at the centre of its sinks, and the head
# band's west and east thirds hold the request port registers along the north
# edge, so their feed buffers beside the trunk drove 238 um of wire to it. That
# wire's delay is the same at every corner while the other branches' is mostly
# in cells: in top run 17 the west third's registers were clocked 91 ps after
# the head band's reference register at FF, which is sign-off's worst hold
# miss (-33.2 ps, core_req_addr into the request port copies) and its port
# skew miss (49.2 ps at FF). A feed longer than band_feed_span gets repeaters
# along its path, up the spine and then along the band, one every
# band_feed_span at most.
proc repeat_band_feed {band} {
  global block band_feed_span band_feed_buffer
  set feed [$block findInst clk_band_$band]
  set feed_net [[$feed findITerm Y] getNet]
  set loads [lsearch -all -inline -not [$feed_net getITerms] [$feed findITerm Y]]
  if {[llength $loads] != 1} {
    error "cts: the feed of band $band drives [llength $loads] pins, not one"
  }
  set load [lindex $loads 0]
  lassign [centre_of $feed] fx fy
  lassign [centre_of [$load getInst]] lx ly
  set rise [expr {abs($ly - $fy)}]
  set length [expr {abs($lx - $fx) + $rise}]
  set count [expr {int(ceil($length / $band_feed_span)) - 1}]
  puts [format "cts: band %s feed runs %.1f um, %d repeaters" $band $length [expr {max(0, $count)}]]
  if {$count <= 0} return
  $load disconnect
  set net $feed_net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= $rise} {
      set x $fx
      set y [expr {$fy + ($ly > $fy ? $along : -$along)}]
    } else {
      set x [expr {$fx + ($lx > $fx ? 1 : -1) * ($along - $rise)}]
      set y $ly
    }
    set net [add_buffer clk_feed_${band}_$index $band_feed_buffer $x $y $net]
  }
  $load connect $net
}
foreach band [dict keys $bands] {
  repeat_band_feed $band
}

# Each band is padded until its mean arrival meets the bank registers' (bank pin
# arrival plus the bank's own insertion).
set bank_insertion [exec awk {$1 == "register" {print $4}} $bank_clock_report]
if {![string is double -strict $bank_insertion]} {
  error "no register insertion in $bank_clock_report"
}
proc band_means {} {
  global bands
  foreach sink [clock_sink_arrivals] {
    dict set arrival [lindex $sink 0] [lindex $sink 2]
  }
  set means {}
  dict for {band iterms} $bands {
    # lockup latches are level-sensitive and have no place in the means
    set total 0.0
    set count 0
    foreach iterm $iterms {
      set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      if {[dict exists $arrival $name]} {
        set total [expr {$total + [dict get $arrival $name]}]
        incr count
      }
    }
    dict set means $band [expr {$total / $count}]
  }
  return $means
}
for {set round 0} {$round < $pad_rounds} {incr round} {
  estimate_parasitics -placement
  set bank_arrival [tcl::mathfunc::max {*}[dict values [bank_arrivals]]]
  set target [expr {$bank_arrival + $bank_insertion}]
  set means [band_means]
  puts [format "cts: round %d, bank registers at %.1f ps, top bands at %s ps" $round $target \
    [lmap value [dict values $means] {format %.1f $value}]]
  set added 0
  dict for {band mean} $means {
    set count [expr {int(round(($target - $mean) / $pad_delay))}]
    if {$count > 0} {
      add_pads [$block findInst clk_core_$band] $count clk_pad_core_$band
      incr added $count
    }
  }
  if {$added == 0} break
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# constraints against the built tree
# Port budgets count from the registers' mean arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [clock_sink_arrivals]
write_clock_summary $arrivals $clock_sink_kinds $build_dir/reports/6_cts_clock.txt
puts [read [open $build_dir/reports/6_cts_clock.txt]]

# Timing repair waits for global route. On this tree repair_timing spent over
# 30 minutes on 1,349 endpoints without finishing a pass, each move waiting on
# a full update of required times, and a length limit of 80 um first put
# 10,319 repeaters on 6,288 nets and made the worst path -302 ps.
detailed_placement -max_displacement {250 250}
check_placement -verbose
global_connect

# The leaves' slew is judged in a session of its own (cts_split.tcl).
write_db $build_dir/6_cts_tree.odb
