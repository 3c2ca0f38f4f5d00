# Orris-IC top: delay cells that setup paths no longer need, and buffers at the
# hold misses that the resizer leaves
#
# Sourced by eco_edits.tcl in the second ECO, after its other edits and ahead
# of the whole route, with the extracted wires of the first route loaded. The
# whole sign-off run of top run 22 read hold -4.6 ps at FF in every mode on
# four endpoints, the L2 fill inputs into u_fill_stage.spare[110], [63], [271]
# and [111], whose registers sit on a leaf clocked about 50 ps after the port
# budgets' reference register at FF. Their cells are RVT already, so the third
# ECO had no slower flavour for them, and the resizer's hold repair inserted
# no buffer there (RSZ-0066), though each endpoint had about 150 ps of setup
# slack. In top run 22 these edits ran as a fourth ECO on the third ECO's
# database, routing only the changed nets, and that route failed (DRT-1231,
# then 393 violations).
#
# First the delay cells on setup paths (eco_hold_unbuffer, below). Then each
# endpoint under the hold margin gets a buffer at its data pin, and
# another, up to a few, until it meets the margin; a buffer is kept only if
# the endpoint gains, its setup stays above the floor, and the worst setup and
# hold elsewhere lose nothing.

set eco_case_ports {scan_en test_mode trst_n}
set eco_case_cells {}
source $::env(FLOW_COMMON_DIR)/eco_upsize.tcl
# The flow's constraints are read again after the SPEF, so that the port
# budgets count from the reference register that sign-off uses (eco_edits.tcl).
eco_read_sdc $::env(FLOW_SDC)

set eco_hold_cell BUFx2_ASAP7_75t_R
# The whole route that follows moves hold: top run 23 chose its buffers at a
# 3 ps margin (worst hold +3.1 ps before the route) and read -5.5 ps after
# it. So each endpoint under 8 ps gets buffers here.
set eco_hold_margin 8.0
set eco_hold_setup_floor 40.0
set eco_hold_most 3
if {[eco_barred $eco_hold_cell] || [get_lib_cells -quiet */$eco_hold_cell] eq ""} {
  error "eco hold: $eco_hold_cell is barred or not loaded"
}

# Delay cells that the extracted wires no longer need
# The resizer's hold repair at global route (global_route.tcl) judges hold on
# placement estimates, against a port reference register chosen before any
# parasitics. On top run 27's extracted final database, a HB4xp67 that it had
# put on l2_miss_ready ahead of u_miss_arbiter.l2_miss_addr[8] (hold8056, 252
# ps at SS) left that endpoint +93.8 ps of hold at FF and -56.8 ps of setup at
# SS. Each delay cell (HB*) on the worst path of an endpoint under 20 ps of
# setup (the reach of the whole route's moves, eco_edits.tcl) becomes the
# plain buffer below, which keeps its pins, and is kept so
# only if the endpoint gains, hold at every load of the cell stays above the
# hold margin, and no other setup, hold, slew or capacitance check loses.
set eco_unbuffer_cell BUFx2_ASAP7_75t_R
set eco_unbuffer_slack 20.0
if {[eco_barred $eco_unbuffer_cell] || [get_lib_cells -quiet */$eco_unbuffer_cell] eq ""} {
  error "eco hold: $eco_unbuffer_cell is barred or not loaded"
}
proc eco_hold_unbuffer {} {
  global block eco_hold_margin eco_unbuffer_slack eco_unbuffer_cell
  set work {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $eco_unbuffer_slack -group_path_count 400 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    set names {}
    foreach point [get_property $path_end points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst ne "" && [string match HB* [get_property $inst ref_name]] && [get_full_name $inst] ni $names} {
        lappend names [get_full_name $inst]
      }
    }
    if {[llength $names]} {
      lappend work [list [get_full_name $endpoint] [expr {[get_ports -quiet [get_full_name $endpoint]] ne ""}] $names]
    }
  }
  puts [format "eco hold: %d endpoints under %.1f ps of setup with a delay cell on their worst path" \
    [llength $work] $eco_unbuffer_slack]
  set violations [eco_violations]
  set swapped 0
  foreach item $work {
    lassign $item endpoint is_port names
    foreach name $names {
      set master [get_property [get_cells $name] ref_name]
      if {![string match HB* $master]} continue
      set end_before [eco_endpoint_slack $endpoint $is_port]
      set setup_before [sta::worst_slack -max]
      set hold_before [sta::worst_slack -min]
      replace_cell $name $eco_unbuffer_cell
      set end_after [eco_endpoint_slack $endpoint $is_port]
      set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      set load_hold [get_property $output slack_min]
      if {$end_after <= $end_before + 0.1 || $load_hold < $eco_hold_margin ||
          [sta::worst_slack -max] < min($setup_before, $end_after) - 0.05 ||
          [sta::worst_slack -min] < min($hold_before, $eco_hold_margin) ||
          [eco_violations_worse $violations [eco_violations]]} {
        replace_cell $name $master
        puts [format "eco hold: %s (%s) kept, %s setup %.1f to %.1f ps, hold at its loads %.1f ps" \
          $name $master $endpoint $end_before $end_after $load_hold]
        continue
      }
      incr swapped
      puts [format "eco hold: %s %s to %s, %s setup %.1f to %.1f ps, hold at its loads %.1f ps" \
        $name $master $eco_unbuffer_cell $endpoint $end_before $end_after $load_hold]
    }
  }
  puts [format "eco hold: %d delay cells to %s, worst setup %.1f ps, worst hold %.1f ps" $swapped \
    $eco_unbuffer_cell [sta::worst_slack -max] [sta::worst_slack -min]]
  return $swapped
}

proc eco_hold_buffers {} {
  global block eco_hold_cell eco_hold_margin eco_hold_setup_floor eco_hold_most
  set dbu [$block getDbUnitsPerMicron]
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
      puts "eco hold: output [get_full_name $pin] under the margin is left to the resizer"
      continue
    }
    lappend endpoints [get_full_name $pin]
  }
  puts [format "eco hold: %d endpoints under %.1f ps, worst hold %.1f ps, worst setup %.1f ps" \
    [llength $endpoints] $eco_hold_margin [sta::worst_slack -min] [sta::worst_slack -max]]
  set added 0
  foreach endpoint $endpoints {
    set start [get_property [get_pins $endpoint] slack_min]
    for {set step 0} {$step < $eco_hold_most} {incr step} {
      set pin [get_pins $endpoint]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold >= $eco_hold_margin} break
      if {$setup < $eco_hold_setup_floor} {
        puts [format "eco hold: %s has %.1f ps of setup, under the floor of %.1f ps" $endpoint $setup $eco_hold_setup_floor]
        break
      }
      set net [get_nets -of_objects $pin]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set setup_before [sta::worst_slack -max]
      set hold_before [sta::worst_slack -min]
      set name eco_hold_$added
      insert_buffer -buffer_cell $eco_hold_cell -net $net -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_out
      # insert_buffer may add a number to the names that it is given, so the
      # buffer is found as the new driver of the pin.
      set new_driver [get_pins -of_objects [get_nets -of_objects [get_pins $endpoint]] -filter "direction == output"]
      set name [get_full_name [get_cells -of_objects $new_driver]]
      if {![string match eco_hold_* $name]} {
        error "eco hold: no new buffer drives $endpoint after insert_buffer"
      }
      set hold_after [get_property [get_pins $endpoint] slack_min]
      if {$hold_after <= $hold + 0.1 || [sta::worst_slack -max] < $setup_before - 0.05 ||
          [sta::worst_slack -min] < min($hold_before, $hold_after) - 0.05} {
        # remove_buffers with no match strips every buffer, so the name is checked first
        if {[get_cells -quiet $name] eq ""} {
          error "eco hold: no timing cell $name to remove"
        }
        remove_buffers $name
        puts [format "eco hold: %s removed again at %s (hold %.1f to %.1f ps)" $name $endpoint $hold $hold_after]
        break
      }
      incr added
    }
    puts [format "eco hold: %s hold %.1f to %.1f ps, setup %.1f ps" $endpoint $start \
      [get_property [get_pins $endpoint] slack_min] [get_property [get_pins $endpoint] slack_max]]
  }
  puts [format "eco hold: %d buffers, worst hold %.1f ps, worst setup %.1f ps" $added \
    [sta::worst_slack -min] [sta::worst_slack -max]]
  return $added
}
eco_hold_unbuffer
eco_hold_buffers
