# ECO sizing: cells one size up on the paths under a setup margin, mode by mode
#
# Sourced by a design's ECO edits (FLOW_ECO_EDITS of eco_route.tcl), with the
# routed database and its extracted wires loaded. Sizes stay within a cell's
# function, pins and flavour, and masters that the flow bars are left out.
# eco_route.tcl then legalises the resized cells with every other cell locked
# and routes their nets again.
#
# The caller sets eco_case_ports (ports that a sign-off mode may hold by case
# analysis) and eco_case_cells (cells whose outputs a mode may hold likewise)
# before eco_upsize_setup.

set db [ord::get_db]

# the sizes of each function and flavour, by area
# A master name is FUNCTIONxSIZE_ASAP7_75t_FLAVOUR.
proc eco_barred {name} {
  foreach pattern $::env(FLOW_DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc eco_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  return [lsort $pins]
}
set eco_family {}
set eco_sizes {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Za-z0-9]+?)x[p0-9]+f?_ASAP7_75t_(R|L|SL)$} $name -> function code]} continue
    if {[regexp {^(DFF|SDF|DLL|DHL|ICG|TAP|DECAP|FILL|TIE)} $name]} continue
    if {[eco_barred $name] || [get_lib_cells -quiet */$name] eq ""} continue
    set key "$function [eco_pins $master] $code"
    dict set eco_family $name $key
    dict lappend eco_sizes $key [list [$master getArea] $name]
  }
}
dict for {key list} $eco_sizes {
  dict set eco_sizes $key [lsort -real -index 0 $list]
}
proc eco_step {name direction} {
  global eco_family eco_sizes
  if {![dict exists $eco_family $name]} {
    return ""
  }
  set list [dict get $eco_sizes [dict get $eco_family $name]]
  set index [lsearch -index 1 $list $name]
  incr index $direction
  if {$index < 0 || $index >= [llength $list]} {
    return ""
  }
  return [lindex $list $index 1]
}

# cells that sizing leaves alone: blocks, the clock tree and every cell on a clock net
proc eco_sizable {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}
# Names from the timing side carry escapes that the database's names lack.
proc eco_odb_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  return $inst
}
proc eco_endpoint_slack {name is_port} {
  if {$is_port} {
    return [get_property [get_ports $name] slack_max]
  }
  return [get_property [get_pins $name] slack_max]
}
proc eco_violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
proc eco_violations_worse {before after} {
  return [expr {[lindex $after 0] > [lindex $before 0] || [lindex $after 1] > [lindex $before 1]}]
}

# A mode's constraints replace the flow's: the case analysis that the flow's
# constraints leave free and a mode sets goes first.
proc eco_read_sdc {file} {
  foreach name $::eco_case_ports {
    catch {unset_case_analysis [get_ports $name]}
  }
  foreach pattern $::eco_case_cells {
    catch {unset_case_analysis [get_pins -of_objects [get_cells $pattern] -filter "direction == output"]}
  }
  read_sdc $file
  set_propagated_clock [all_clocks]
}

# Each endpoint under margin gets the cells of its worst path one size up, one
# cell at a time, each kept only if the endpoint gains and no other path, hold,
# slew or capacitance loses. The modes are read in turn and the flow's
# constraints again at the end. Returns the number of cells sized up.
proc eco_upsize_setup {modes sdc_dir margin rounds {paths 200}} {
  global block
  set upsized 0
  set violations [eco_violations]
  foreach mode $modes {
    eco_read_sdc $sdc_dir/$mode.sdc
    puts [format "eco upsize: %s mode, setup %.1f ps, tns %.1f ps" $mode [sta::worst_slack -max] [sta::total_negative_slack -max]]
    for {set round 0} {$round < $rounds} {incr round} {
      set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count $paths -endpoint_path_count 1]
      if {![llength $ends]} break
      # names first: a netlist edit leaves the path objects behind
      set work {}
      foreach path_end $ends {
        set endpoint [get_property $path_end endpoint]
        set names {}
        foreach point [get_property $path_end points] {
          set inst [get_cells -quiet -of_objects [get_property $point pin]]
          if {$inst ne "" && [get_full_name $inst] ni $names} {
            lappend names [get_full_name $inst]
          }
        }
        lappend work [list [get_full_name $endpoint] [expr {[get_ports -quiet [get_full_name $endpoint]] ne ""}] $names]
      }
      set changed 0
      foreach item $work {
        lassign $item endpoint is_port names
        foreach name $names {
          set odb_inst [eco_odb_inst $block $name]
          if {$odb_inst eq "NULL" || ![eco_sizable $odb_inst]} continue
          set master [[$odb_inst getMaster] getName]
          set bigger [eco_step $master 1]
          if {$bigger eq ""} continue
          set end_before [eco_endpoint_slack $endpoint $is_port]
          if {$end_before >= $margin} break
          set setup_before [sta::worst_slack -max]
          set hold_before [sta::worst_slack -min]
          replace_cell $name $bigger
          set end_after [eco_endpoint_slack $endpoint $is_port]
          set others_lost [expr {[sta::worst_slack -max] < min($setup_before, $end_after) - 0.05}]
          if {$end_after <= $end_before + 0.1 || $others_lost ||
              [sta::worst_slack -min] < min($hold_before, 0.0) ||
              [eco_violations_worse $violations [eco_violations]]} {
            replace_cell $name $master
            continue
          }
          incr changed
          incr upsized
        }
      }
      puts [format "eco upsize: %s round %d, %d cells up a size, setup %.1f ps, tns %.1f ps, hold %.1f ps" \
        $mode $round $changed [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
      if {!$changed} break
    }
  }
  eco_read_sdc $::env(FLOW_SDC)
  puts "eco upsize: $upsized cells up a size for the setup margin of $margin ps"
  return $upsized
}
