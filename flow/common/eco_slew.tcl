# ECO edits: the drivers of slew misses one size up at a time
#
# Sourced by eco_route.tcl (FLOW_ECO_EDITS) on a routed database with its
# extracted wires, after every other ECO. The swap ECO (eco.tcl) makes a
# driver one flavour faster only, and the second ECO's repairs judge the nets
# that they route again on estimated wires, so a pin can still be over its
# slew limit on the final wires (bank run 24: sign-off read place5983/A at
# 328.2 ps against 320 ps at SS, at the far end of about 140 um from a
# BUFx6f). Each driver of a net with a pin over the library's limit goes up
# one size at a time within its function, pins and flavour
# (flow/common/eco_upsize.tcl), and the first size that leaves no pin of the
# net over the limit less the flow's slew margin (finish.tcl), as
# repair_design judges it, is kept; failing that, the first size that leaves
# none over the limit itself. A size is kept only if setup and hold stay at or
# above zero, or where they were before the edits. eco_route.tcl then
# legalises the resized cells with every other cell locked and routes their
# nets again.

source $::env(FLOW_COMMON_DIR)/eco_upsize.tcl

set eco_slew_limit 320.0
set eco_slew_target [expr {$eco_slew_limit * (100.0 - $slew_margin) / 100.0}]

# Pins over the design's max_transition, from the check report
proc eco_slew_over {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set over {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
      dict set over $name 1
    }
  }
  return $over
}
proc eco_slew_net_over {loads limit} {
  set over [eco_slew_over $limit]
  foreach name $loads {
    if {[dict exists $over $name]} {
      return 1
    }
  }
  return 0
}

set setup_floor [expr {min([sta::worst_slack -max], 0.0)}]
set hold_floor [expr {min([sta::worst_slack -min], 0.0)}]
set drivers {}
dict for {name flag} [eco_slew_over $eco_slew_limit] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name [get_nets -of_objects $pin]]
  }
}
set sized 0
dict for {inst net} $drivers {
  set cell [get_cells $inst]
  set master [get_property $cell ref_name]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    lappend loads [get_full_name $pin]
  }
  set name $master
  set within_limit ""
  set chosen ""
  while {[set next [eco_step $name 1]] ne ""} {
    set name $next
    replace_cell $cell $name
    if {[sta::worst_slack -max] < $setup_floor || [sta::worst_slack -min] < $hold_floor} continue
    if {![eco_slew_net_over $loads $eco_slew_target]} {
      set chosen $name
      break
    }
    if {$within_limit eq "" && ![eco_slew_net_over $loads $eco_slew_limit]} {
      set within_limit $name
    }
  }
  if {$chosen eq ""} {
    set chosen $within_limit
  }
  if {$chosen eq ""} {
    replace_cell $cell $master
    puts "eco slew: $inst ($master) on $net left as it was, no size clears the limit"
  } else {
    replace_cell $cell $chosen
    incr sized
    puts "eco slew: $inst on $net from $master to $chosen"
  }
}
set left [dict size [eco_slew_over $eco_slew_limit]]
set_max_transition $eco_slew_limit [current_design]
puts [format "eco slew: %d of %d drivers up in size, %d pins over %.0f ps left, setup %.1f ps, hold %.1f ps" \
  $sized [dict size $drivers] $left $eco_slew_limit [sta::worst_slack -max] [sta::worst_slack -min]]
