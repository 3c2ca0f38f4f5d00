# Orris-IC: a second driver for a clock leaf whose far sinks see a slow edge
#
# The top's tree stage (orris_ic/cts_split.tcl) splits its leaves with this
# procedure on placement estimates, the top's second ECO (orris_ic/eco_edits.tcl)
# on extracted parasitics, and the bank's tree stage (cts_split.tcl) on
# placement estimates.
#
# Top run 16's sign-off read 99.5 ps of clock slew at TT against 60 ps on 19
# pins, all on one leaf of the register tree (clknet_leaf_6_clk_core_2_out),
# whose sinks spread over 60 um of the spine, with the top lockup latches and
# the reset and miss arbiter registers at its far end; the next leaf's worst
# pin read under the limit. Each leaf whose worst sink slew at the slow corner
# exceeds eco_clock_slew gets a twin of its driver, fed from the same net and
# placed at the centre of the half of the sinks farther from the driver, which
# then drive from it.
#
# A leaf that also drives one of the tree builder's dummy loads (clkload*) is
# left alone unless dummy_loads is keep, in which case the dummy load stays on
# the first driver. The top passes nothing, so its leaves are judged as before.

proc eco_split_clock_leaves {{dummy_loads skip_leaf}} {
  global block eco_clock_slew
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    # Only leaves are split, nets whose every load is a register's or latch's
    # clock pin, where sign-off's clock slew limit applies. They are found by
    # their pins, since the tree builder's nets do not all carry the clock type
    # within the session that built them (top run 18's tree stage found none).
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {$dummy_loads eq "keep" && [string match clkload* [[$iterm getInst] getName]]} {
        continue
      } elseif {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        set sinks {}
        break
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 4} continue
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      error "clock split: the timer has no net [$net getName]"
    }
    set worst 0.0
    foreach pin [get_pins -of_objects $sta_net] {
      if {[get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max_rise]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $eco_clock_slew} continue
    lassign [$driver getAvgXY] ok dx dy
    set by_distance {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      lappend by_distance [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
    set by_distance [lsort -real -index 0 $by_distance]
    set far [lrange $by_distance [expr {[llength $by_distance] / 2}] end]
    set sx 0
    set sy 0
    foreach item $far {
      set sx [expr {$sx + [lindex $item 2]}]
      set sy [expr {$sy + [lindex $item 3]}]
    }
    set cx [expr {round($sx / [llength $far])}]
    set cy [expr {round($sy / [llength $far])}]
    set input [[$driver_inst findITerm A] getNet]
    set name [$driver_inst getName]_far
    set twin [odb::dbInst_create $block [$driver_inst getMaster] $name]
    $twin setLocation $cx $cy
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block ${name}_out]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input
    [$twin findITerm Y] connect $twin_net
    foreach item $far {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $twin_net
    }
    puts [format "clock split: %s, worst sink slew %.1f ps, %d of %d sinks to %s at (%.1f, %.1f)" \
      [$net getName] $worst [llength $far] [llength $sinks] $name [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
    incr split
  }
  puts "clock split: $split leaves split"
  return $split
}
