# Orris-IC top: useful skew for a register leaf whose registers miss setup
#
# Top run 21's swap ECO left its worst setup paths on the L2 input l2_miss_ready
# into the miss arbiter's l2_miss_addr registers (-4.5 ps at SS on the
# extracted wires), whose leaf (clknet_leaf_0_clk_core_3_out) is clocked at the
# early end of the register band: the input budget counts from the registers'
# mean arrival, and these capture about 30 ps before it. On that database their
# D inputs had 41 ps of hold slack or more and their outputs 57 ps of setup
# slack or more, so a later clock costs them nothing that binds.
#
# For each leaf that drives a register whose D input misses setup, the
# registers of that leaf whose inputs have less than eco_skew_gain of setup
# slack, and which have at least eco_skew_hold of hold slack at their data
# inputs and eco_skew_setup of setup slack at their outputs, move behind a clock
# buffer of their own, fed from the leaf and placed at their centre. The
# buffer stays only if the endpoint gains, worst setup does not get worse and
# no hold check but a scan input's falls below the worst hold slack before
# (or zero); otherwise it is removed again. The skew that this adds
# stays within the band's own spread (make clock-report judges insertion and
# skew).

proc eco_skew_room {sink_cell sink} {
  global eco_skew_hold eco_skew_setup
  foreach input [get_pins -quiet -of_objects $sink_cell -filter "direction == input"] {
    if {[get_full_name $input] eq [get_full_name $sink]} continue
    # The scan input comes from the chain's previous register, often on the
    # same leaf; a miss there is left to the hold repair that follows
    # (eco_route.tcl), where a buffer on a scan path costs no functional setup.
    if {[get_property $input lib_pin_name] in {SI SE}} continue
    set hold [get_property $input slack_min]
    if {$hold ne "INF" && $hold < $eco_skew_hold} {
      return 0
    }
  }
  foreach output [get_pins -quiet -of_objects $sink_cell -filter "direction == output"] {
    set setup [get_property $output slack_max]
    if {$setup ne "INF" && $setup < $eco_skew_setup} {
      return 0
    }
  }
  return 1
}

proc eco_skew_setup_slack {sink_cell} {
  set worst INF
  foreach input [get_pins -quiet -of_objects $sink_cell -filter "direction == input"] {
    set setup [get_property $input slack_max]
    if {$setup ne "INF" && ($worst eq "INF" || $setup < $worst)} {
      set worst $setup
    }
  }
  return $worst
}

proc eco_skew_leaves {} {
  global block eco_skew_cell eco_skew_gain
  set count 0
  set leaves {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set clk [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clk eq ""} continue
    set leaf [get_nets -of_objects $clk]
    if {![dict exists $leaves [get_full_name $leaf]]} {
      dict set leaves [get_full_name $leaf] [get_full_name $pin]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  dict for {leaf_name endpoint} $leaves {
    set leaf [get_nets $leaf_name]
    # the registers of the leaf that gain from a later clock and have room for it
    set moved {}
    set held 0
    set x 0
    set y 0
    foreach sink [get_pins -of_objects $leaf -filter "direction == input"] {
      set sink_cell [get_cells -of_objects $sink]
      set setup [eco_skew_setup_slack $sink_cell]
      if {$setup eq "INF" || $setup >= $eco_skew_gain} continue
      if {![eco_skew_room $sink_cell $sink]} {
        incr held
        continue
      }
      lappend moved $sink
      lassign [[sta::sta_to_db_pin $sink] getAvgXY] found sx sy
      incr x $sx
      incr y $sy
    }
    if {![llength $moved]} {
      puts "eco skew: leaf $leaf_name has no register with room for a later clock ($held without)"
      continue
    }
    set end_before [get_property [get_pins $endpoint] slack_max]
    set setup_before [sta::worst_slack -max]
    set hold_before [sta::worst_slack -min]
    set name eco_skew_$count
    insert_buffer -buffer_cell $eco_skew_cell -net $leaf -load_pins $moved \
      -location [list [expr {$x / double($dbu) / [llength $moved]}] [expr {$y / double($dbu) / [llength $moved]}]] \
      -buffer_name $name -net_name ${name}_out
    # insert_buffer may add a number to the names that it is given, so the
    # buffer is found as the new driver of the moved sinks.
    set new_driver [get_pins -of_objects [get_nets -of_objects [lindex $moved 0]] -filter "direction == output"]
    set name [get_full_name [get_cells -of_objects $new_driver]]
    if {[get_full_name [get_nets -of_objects [lindex $moved 0]]] eq $leaf_name || ![string match eco_skew_* $name]} {
      error "eco skew: no new buffer drives [get_full_name [lindex $moved 0]] after insert_buffer"
    }
    set buffer [eco_odb_inst $block $name]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    set end_after [get_property [get_pins $endpoint] slack_max]
    puts [format "eco skew: %d of the registers on leaf %s behind %s (%d without room), %s setup %.1f to %.1f ps, worst setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
      [llength $moved] $leaf_name $name $held $endpoint $end_before $end_after $setup_before [sta::worst_slack -max] \
      $hold_before [sta::worst_slack -min]]
    # Hold may get worse only at scan inputs, which the hold repair mends.
    set hold_lost 0
    foreach path_end [find_timing_paths -path_delay min -slack_max [expr {min($hold_before, 0.0) - 0.05}] \
                        -group_path_count 100 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "SI"} {
        set hold_lost 1
      }
    }
    if {$end_after <= $end_before || [sta::worst_slack -max] < $setup_before - 0.05 || $hold_lost} {
      # remove_buffers with no match strips every buffer, so the name is checked first
      if {[get_cells -quiet $name] eq ""} {
        error "eco skew: no timing cell $name to remove"
      }
      remove_buffers $name
      puts "eco skew: $name removed again"
      continue
    }
    incr count
  }
  puts "eco skew: $count leaves split for a later clock"
  return $count
}
