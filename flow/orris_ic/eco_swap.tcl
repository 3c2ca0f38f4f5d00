# Top third ECO stage: threshold swaps on the second ECO's routed database, mode by mode
#
# The second ECO (eco_route.tcl with eco_edits.tcl) routes the whole top again,
# so its wires are not those that the swap ECO (eco.tcl) judged: in top run 22
# the flow's final report read setup -35.1 ps after it, from
# u_fill_stage.fill_parity[5] into bank 4 over RVT repeaters, against -26.0 ps
# after the swap ECO. A swap keeps a cell's footprint and pins, so this stage
# routes nothing. Unlike eco.tcl, it reads each sign-off mode's constraints
# after the SPEF (eco_read_sdc of eco_upsize.tcl), so that the port budgets
# count from the reference register that sign-off uses, and it keeps a swap
# only where its endpoint gains and no other path, hold, slew or capacitance
# loses.
#
# The loop below is that of eco_upsize_setup (eco_upsize.tcl) with a flavour
# step in place of the size step; eco_upsize.tcl keeps its own loop, with
# which top run 22's second ECO was built, since any edit of it reruns that
# stage.

set ::clock_tree_built 1
set previous_stage $::env(FLOW_PREVIOUS)
set stage $::env(FLOW_STAGE)
source $::env(FLOW_LOAD)
source $::env(FLOW_DESIGN_DIR)/finish.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics from a session of their own (extract.tcl), as in eco.tcl
foreach corner $corners {
  read_spef -corner $corner $build_dir/${stage}_before.spef
}

# every flavour that the ECO may use
set db [ord::get_db]
foreach vt $::env(FLOW_VT) {
  set code [dict get {RVT R LVT L SLVT SL} $vt]
  if {[$db findLib asap7sc7p5t_28_${code}_1x_220121a] eq "NULL"} {
    read_lef $platform/lef/asap7sc7p5t_28_${code}_1x_220121a.lef
  }
}

set eco_case_ports {scan_en test_mode trst_n}
set eco_case_cells {}
source $::env(FLOW_COMMON_DIR)/eco_upsize.tcl

# one flavour faster (direction 1) or slower (-1), within the stage's flavours
set eco_flavours {}
foreach vt {RVT LVT SLVT} {
  if {$vt in $::env(FLOW_VT)} {
    lappend eco_flavours [dict get {RVT R LVT L SLVT SL} $vt]
  }
}
proc eco_flavour_step {name direction} {
  global eco_flavours
  if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $name -> base code]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|DLL|DHL|ICG|TAP|DECAP|FILL|TIE)} $name]} {
    return ""
  }
  set index [lsearch $eco_flavours $code]
  if {$index < 0} {
    return ""
  }
  incr index $direction
  if {$index < 0 || $index >= [llength $eco_flavours]} {
    return ""
  }
  set other ${base}_[lindex $eco_flavours $index]
  if {[eco_barred $other] || [get_lib_cells -quiet */$other] eq ""} {
    return ""
  }
  return $other
}

proc eco_path_cells {path_end} {
  set names {}
  foreach point [get_property $path_end points] {
    set inst [get_cells -quiet -of_objects [get_property $point pin]]
    if {$inst ne "" && [get_full_name $inst] ni $names} {
      lappend names [get_full_name $inst]
    }
  }
  return $names
}
proc eco_hold_endpoint_slack {name is_port} {
  if {$is_port} {
    return [get_property [get_ports $name] slack_min]
  }
  return [get_property [get_pins $name] slack_min]
}

# setup: the cells of each endpoint's worst path under the margin, one flavour
# faster, one cell at a time
proc eco_swap_setup {modes sdc_dir margin rounds {paths 400}} {
  global block
  set swapped 0
  set violations [eco_violations]
  foreach mode $modes {
    eco_read_sdc $sdc_dir/$mode.sdc
    puts [format "eco swap: %s mode, setup %.1f ps, tns %.1f ps, hold %.1f ps" $mode \
      [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
    for {set round 0} {$round < $rounds} {incr round} {
      set work {}
      foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count $paths -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        lappend work [list $endpoint [expr {[get_ports -quiet $endpoint] ne ""}] [eco_path_cells $path_end]]
      }
      if {![llength $work]} break
      set changed 0
      foreach item $work {
        lassign $item endpoint is_port names
        foreach name $names {
          set odb_inst [eco_odb_inst $block $name]
          if {$odb_inst eq "NULL" || ![eco_sizable $odb_inst]} continue
          set master [[$odb_inst getMaster] getName]
          set faster [eco_flavour_step $master 1]
          if {$faster eq ""} continue
          set end_before [eco_endpoint_slack $endpoint $is_port]
          if {$end_before >= $margin} break
          set setup_before [sta::worst_slack -max]
          set hold_before [sta::worst_slack -min]
          replace_cell $name $faster
          set end_after [eco_endpoint_slack $endpoint $is_port]
          set others_lost [expr {[sta::worst_slack -max] < min($setup_before, $end_after) - 0.05}]
          if {$end_after <= $end_before + 0.1 || $others_lost ||
              [sta::worst_slack -min] < min($hold_before, 0.0) ||
              [eco_violations_worse $violations [eco_violations]]} {
            replace_cell $name $master
            continue
          }
          incr changed
          incr swapped
        }
      }
      puts [format "eco swap: %s round %d, %d cells one flavour faster, setup %.1f ps, tns %.1f ps, hold %.1f ps" \
        $mode $round $changed [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
      if {!$changed} break
    }
  }
  return $swapped
}

# hold: the cells of each failing endpoint's path one flavour slower, kept where
# the endpoint gains and setup stays at or above the margin, or where it stood
proc eco_swap_hold {modes sdc_dir margin {paths 400}} {
  global block
  set swapped 0
  foreach mode $modes {
    eco_read_sdc $sdc_dir/$mode.sdc
    set work {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count $paths -endpoint_path_count 1] {
      if {[get_property $path_end slack] >= 0} continue
      set endpoint [get_full_name [get_property $path_end endpoint]]
      lappend work [list $endpoint [expr {[get_ports -quiet $endpoint] ne ""}] [eco_path_cells $path_end]]
    }
    set changed 0
    foreach item $work {
      lassign $item endpoint is_port names
      foreach name $names {
        set odb_inst [eco_odb_inst $block $name]
        if {$odb_inst eq "NULL" || ![eco_sizable $odb_inst]} continue
        set master [[$odb_inst getMaster] getName]
        set slower [eco_flavour_step $master -1]
        if {$slower eq ""} continue
        set end_before [eco_hold_endpoint_slack $endpoint $is_port]
        if {$end_before >= 0} break
        set setup_before [sta::worst_slack -max]
        set hold_before [sta::worst_slack -min]
        replace_cell $name $slower
        set end_after [eco_hold_endpoint_slack $endpoint $is_port]
        if {$end_after <= $end_before + 0.1 || [sta::worst_slack -max] < min($setup_before, $margin) ||
            [sta::worst_slack -min] < $hold_before - 0.05} {
          replace_cell $name $master
          continue
        }
        incr changed
        incr swapped
      }
    }
    puts [format "eco swap: %s mode, %d cells one flavour slower for hold, setup %.1f ps, hold %.1f ps" \
      $mode $changed [sta::worst_slack -max] [sta::worst_slack -min]]
  }
  return $swapped
}

proc eco_swap_report {modes sdc_dir} {
  foreach mode $modes {
    eco_read_sdc $sdc_dir/$mode.sdc
    puts [format "eco swap: after, %s mode, setup %.1f ps, tns %.1f ps, hold %.1f ps, %d slew, %d capacitance misses" \
      $mode [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }
}

# clock insertion: the clock buffers above the latest top registers one
# flavour faster
# The flat clock limits (make clock-report) judge the late arrival of clk at
# every register at SS, derates included, against 595 ps. The top's own
# registers are clocked by the top's tree alone, so the flow's timing gives
# their arrival as flat timing does. Top run 21 read 603.3 ps there, on the
# request-port copies and BIST status registers of the bottom band, whose
# leaves are LVT. For each such register, the buffers from its leaf up the
# tree are made one flavour faster, one at a time, until its arrival is under
# the target; a swap is kept only if the latest of those registers gains, and
# no setup path (beyond the margin), the total negative slack, hold check, slew
# or capacitance loses. In top run 24's first third ECO, without the total
# negative slack in that test, the swap of clkbuf_1_1__f_clk_core_3_out made
# the miss arbiter's registers earlier too, and their setup from l2_miss_ready
# fell to -17.9 ps while another path held the worst slack.
proc eco_swap_top_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[[[$pin instance] cell] name] ne "orris_ic_bank"} {
      lappend pins $pin
    }
  }
  return $pins
}
proc eco_swap_latest {pins} {
  sta::worst_slack_cmd max
  set worst 0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "eco swap: no clock arrives at [get_full_name $pin]"
    }
    set worst [expr {max($worst, [$path arrival] * 1e12)}]
  }
  return $worst
}
proc eco_swap_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    return ""
  }
  return [get_cells -of_objects $driver]
}
proc eco_swap_clock_late {sdc target margin {depth 4}} {
  global block
  eco_read_sdc $sdc
  set violations [eco_violations]
  set late {}
  set drivers {}
  foreach pin [eco_swap_top_clock_pins] {
    if {[eco_swap_latest [list $pin]] <= $target} continue
    set driver [eco_swap_driver $pin]
    if {$driver eq ""} {
      error "eco swap: no clock driver for [get_full_name $pin]"
    }
    dict lappend late [get_full_name $driver] $pin
    dict set drivers [get_full_name $driver] $driver
  }
  puts [format "eco swap: %d top registers on %d clock drivers clocked after %.1f ps at SS" \
    [llength [concat {*}[dict values $late]]] [dict size $late] $target]
  set swapped 0
  dict for {leaf pins} $late {
    set cell [dict get $drivers $leaf]
    set start [eco_swap_latest $pins]
    for {set level 0} {$level < $depth && $cell ne ""} {incr level} {
      set arrival [eco_swap_latest $pins]
      if {$arrival <= $target} break
      set name [get_full_name $cell]
      set odb_inst [eco_odb_inst $block $name]
      set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
      set above ""
      if {[llength $inputs] == 1} {
        set above [eco_swap_driver $inputs]
      }
      set master [[$odb_inst getMaster] getName]
      set faster [eco_flavour_step $master 1]
      if {$faster ne "" && ![[$odb_inst getMaster] isBlock]} {
        set setup_before [sta::worst_slack -max]
        set tns_before [sta::total_negative_slack -max]
        set hold_before [sta::worst_slack -min]
        replace_cell $cell $faster
        set after [eco_swap_latest $pins]
        if {$after > $arrival - 0.1 || [sta::worst_slack -max] < min($setup_before, $margin) ||
            [sta::total_negative_slack -max] < $tns_before - 0.05 ||
            [sta::worst_slack -min] < min($hold_before, 0.0) ||
            [eco_violations_worse $violations [eco_violations]]} {
          replace_cell $cell $master
        } else {
          incr swapped
          puts [format "eco swap: clock %s %s to %s, its latest registers %.1f to %.1f ps" $name $master $faster $arrival $after]
        }
      }
      set cell $above
    }
    puts [format "eco swap: clock driver %s, %d registers, latest %.1f to %.1f ps" $leaf [llength $pins] $start [eco_swap_latest $pins]]
  }
  puts [format "eco swap: %d clock buffers one flavour faster, latest top register %.1f ps, setup %.1f ps, hold %.1f ps" \
    $swapped [eco_swap_latest [eco_swap_top_clock_pins]] [sta::worst_slack -max] [sta::worst_slack -min]]
  return $swapped
}

# clock leaves one flavour slower for registers that miss setup
# Without the useful skew of top runs 21 to 23, the whole route of top run 24
# left the miss arbiter's registers on clknet_leaf_0_clk_core_3_out missing
# setup from l2_miss_ready by up to 17.9 ps at SS, through cells that are
# SLVT already; those registers are clocked about 30 ps before the port
# registers' mean. A probe on that database made the leaf's buffer RVT: that
# endpoint went to -4.2 ps, with hold at +3.2 ps. Here the clock driver of
# each register that misses setup goes one flavour slower, kept only if that
# endpoint gains, no setup path, the total negative slack, hold check, slew or
# capacitance loses, its registers stay under the flat insertion target, and
# the leaf's latest arrival moves by at most shift_most, which keeps registers
# that start early inside the port skew limit (47.15 ps about the mean).
proc eco_swap_clock_early {sdc target margin shift_most {rounds 2}} {
  global block
  eco_read_sdc $sdc
  set violations [eco_violations]
  set swapped 0
  set start {}
  for {set round 0} {$round < $rounds} {incr round} {
    set drivers {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      if {[get_property $pin is_port]} continue
      set clk [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
      if {[llength $clk] != 1} continue
      set driver [eco_swap_driver $clk]
      if {$driver eq ""} continue
      set name [get_full_name $driver]
      if {![dict exists $drivers $name]} {
        dict set drivers $name [list $driver $pin]
      }
    }
    set changed 0
    dict for {name item} $drivers {
      lassign $item driver endpoint
      set odb_inst [eco_odb_inst $block $name]
      if {$odb_inst eq "NULL" || [[$odb_inst getMaster] isBlock]} continue
      set master [[$odb_inst getMaster] getName]
      set slower [eco_flavour_step $master -1]
      if {$slower eq ""} continue
      set out [get_pins -of_objects $driver -filter "direction == output"]
      set sinks [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"]
      set arrival [eco_swap_latest $sinks]
      if {![dict exists $start $name]} {
        dict set start $name $arrival
      }
      set end_before [get_property $endpoint slack_max]
      set setup_before [sta::worst_slack -max]
      set tns_before [sta::total_negative_slack -max]
      set hold_before [sta::worst_slack -min]
      replace_cell $driver $slower
      set after [eco_swap_latest $sinks]
      set end_after [get_property $endpoint slack_max]
      if {$end_after <= $end_before + 0.1 || [sta::worst_slack -max] < min($setup_before, $margin) - 0.05 ||
          [sta::total_negative_slack -max] < $tns_before - 0.05 ||
          [sta::worst_slack -min] < min($hold_before, 0.0) ||
          [eco_violations_worse $violations [eco_violations]] ||
          $after > $target || $after - [dict get $start $name] > $shift_most} {
        replace_cell $driver $master
        continue
      }
      incr changed
      incr swapped
      puts [format "eco swap: clock %s %s to %s, its registers' latest arrival %.1f to %.1f ps, %s setup %.1f to %.1f ps" \
        $name $master $slower $arrival $after [get_full_name $endpoint] $end_before $end_after]
    }
    puts [format "eco swap: clock round %d, %d clock buffers one flavour slower, setup %.1f ps, tns %.1f ps, hold %.1f ps" \
      $round $changed [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
    if {!$changed} break
  }
  return $swapped
}

# slew: the driver of each pin over the slew limit one flavour faster
# Top run 24's whole route left one pin over the limit at SS, output724/A
# (321.4 ps against 320 ps), the output buffer of core_rsp_data[136] fed by an
# INVx1 (RVT) over a long wire; the swaps above judge setup and hold, not
# slew. A faster flavour of the same size drives the same wire with a sharper
# edge and keeps the footprint. The swap is kept only if the pins' summed
# slew excess falls, and no setup path (beyond the margin), the total negative
# slack, hold check or capacitance loses.
proc eco_swap_slew_excess {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set excess {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      if {![dict exists $excess $pin] || [dict get $excess $pin] < -$slack} {
        dict set excess $pin [expr {-$slack}]
      }
    } elseif {[string match "*VIOLATED*" $line]} {
      error "eco swap: unread slew line: $line"
    }
  }
  if {[dict size $excess] != [sta::max_slew_violation_count]} {
    error "eco swap: [dict size $excess] slew pins read where the count is [sta::max_slew_violation_count]"
  }
  return $excess
}
proc eco_swap_slew_sum {excess} {
  set sum 0.0
  foreach value [dict values $excess] {
    set sum [expr {$sum + $value}]
  }
  return $sum
}
proc eco_swap_slew {sdc margin {rounds 2}} {
  global block
  eco_read_sdc $sdc
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set excess [eco_swap_slew_excess]
    if {![dict size $excess]} break
    set changed 0
    foreach pin_name [dict keys $excess] {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        puts "eco swap: slew at $pin_name, not a cell pin, is left"
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        set driver [get_cells -of_objects $pin]
      } else {
        set driver [eco_swap_driver $pin]
      }
      if {$driver eq ""} {
        puts "eco swap: slew at $pin_name has no driving cell"
        continue
      }
      set name [get_full_name $driver]
      set odb_inst [eco_odb_inst $block $name]
      if {$odb_inst eq "NULL" || [[$odb_inst getMaster] isBlock]} continue
      set master [[$odb_inst getMaster] getName]
      set faster [eco_flavour_step $master 1]
      if {$faster eq ""} {
        puts "eco swap: slew at $pin_name, driver $name ($master) has no faster flavour"
        continue
      }
      set before [eco_swap_slew_excess]
      set setup_before [sta::worst_slack -max]
      set tns_before [sta::total_negative_slack -max]
      set hold_before [sta::worst_slack -min]
      set capacitance_before [sta::max_capacitance_violation_count]
      replace_cell $driver $faster
      set after [eco_swap_slew_excess]
      if {[eco_swap_slew_sum $after] >= [eco_swap_slew_sum $before] - 0.05 ||
          [sta::worst_slack -max] < min($setup_before, $margin) - 0.05 ||
          [sta::total_negative_slack -max] < $tns_before - 0.05 ||
          [sta::worst_slack -min] < min($hold_before, 0.0) ||
          [sta::max_capacitance_violation_count] > $capacitance_before} {
        replace_cell $driver $master
        continue
      }
      incr changed
      incr swapped
      puts [format "eco swap: slew at %s, driver %s %s to %s, excess %.1f to %.1f ps over %d to %d pins" \
        $pin_name $name $master $faster [eco_swap_slew_sum $before] [eco_swap_slew_sum $after] \
        [dict size $before] [dict size $after]]
    }
    if {!$changed} break
  }
  puts [format "eco swap: %d drivers one flavour faster for slew, %d slew misses left, setup %.1f ps, hold %.1f ps" \
    $swapped [sta::max_slew_violation_count] [sta::worst_slack -max] [sta::worst_slack -min]]
  return $swapped
}

# The at-speed modes time clk at 0.943 ns; shift runs it at 10 ns and is only
# reported. The setup margin is the second ECO's.
set sdc_dir [file dirname $::env(FLOW_SDC)]
set at_speed {func capture bist jtag}
# 8 ps under the flat limit allows for the flow's timing against flat timing's.
set clock_faster [eco_swap_clock_late $sdc_dir/func.sdc [expr {595.0 - 8.0}] 5.0]
set clock_slower [eco_swap_clock_early $sdc_dir/func.sdc [expr {595.0 - 8.0}] 5.0 25.0]
set faster [eco_swap_setup $at_speed $sdc_dir 5.0 4]
set slower [eco_swap_hold $at_speed $sdc_dir 5.0]
set slew_faster [eco_swap_slew $sdc_dir/func.sdc 5.0]
eco_swap_report [list {*}$at_speed shift] $sdc_dir
puts "eco swap: $clock_faster clock buffers, $faster cells and $slew_faster slew drivers one flavour faster, $clock_slower clock buffers and $slower cells one flavour slower"
eco_read_sdc $::env(FLOW_SDC)

global_connect
write_db $build_dir/$stage.odb
