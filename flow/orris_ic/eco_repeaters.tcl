# Orris-IC top: repeaters on the long wires of failing paths
#
# The response words cross the spine from the bottom banks in steps of one
# bank row (123 um and more), each a repeater beside the driving row's gate and
# one wire up to the next row's gate. On the extracted wires of top run 16 each
# step took 111 to 157 ps at SS after the swap ECO had made every cell on them
# SLVT, most of it in the wire and in the slow edge that it gives the next
# gate. The resizer, which times a net that it has cut without parasitics,
# found little to do there (-60.8 to -54.5 ps, endpoint TNS worse). Here each
# wire longer than eco_repeater_span between a driver and a load on a path
# that misses setup by less than eco_repeater_slack gets a repeater halfway,
# which halves the wire that each stage drives.
#
# A logic gate's output stage is weaker than a buffer's: on top run 24's
# extracted wires the miss arbiter's OA33x2 gates, placed by their request
# inputs about 95 um above the l2_miss_addr registers, took 66 ps into a
# 100 um wire of 21 fF and gave the register's data pin a 139 ps edge (setup
# time 30.9 ps), and the one with a repeater halfway (top run 24's second ECO)
# still took 50 ps into its half. Such a wire, from a driver that is not a
# buffer or an inverter, gets its repeater (eco_gate_buffer_cell) beside the
# driver instead, which then drives only a short stub, on paths under the
# wider margin eco_gate_buffer_slack: the whole route and the third ECO's
# clock swaps moved those paths by up to 18 ps after top run 24's second ECO
# had judged them.

proc eco_is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} $master]
}

proc eco_insert_repeaters {} {
  global eco_repeater_span eco_repeater_slack eco_repeater_cell block
  global eco_gate_buffer_slack eco_gate_buffer_cell eco_gate_buffer_reach
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$eco_repeater_span * $dbu}]
  set reach [expr {$eco_gate_buffer_reach * $dbu}]
  set cuts {}
  set widest [expr {max($eco_repeater_slack, $eco_gate_buffer_slack)}]
  foreach path_end [find_timing_paths -path_delay max -slack_max $widest \
                      -group_path_count 5000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    set driver ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
        continue
      }
      if {$driver eq "" || [get_property $pin is_port]} {
        set driver ""
        continue
      }
      set driver_term [sta::sta_to_db_pin $driver]
      set load_term [sta::sta_to_db_pin $pin]
      set driver_pin $driver
      set driver ""
      if {$driver_term eq "NULL" || $load_term eq "NULL"} continue
      lassign [$driver_term getAvgXY] ok x0 y0
      lassign [$load_term getAvgXY] ok1 x1 y1
      if {!$ok || !$ok1} continue
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance < $span} continue
      set key "[[$load_term getInst] getName]/[[$load_term getMTerm] getName]"
      if {[dict exists $cuts $key]} continue
      set master [[[$driver_term getInst] getMaster] getName]
      if {![eco_is_buffer $master] && $slack < $eco_gate_buffer_slack} {
        set share [expr {double($reach) / $distance}]
        dict set cuts $key [list $pin [expr {round($x0 + ($x1 - $x0) * $share)}] \
          [expr {round($y0 + ($y1 - $y0) * $share)}] $eco_gate_buffer_cell gate $master]
      } elseif {$slack < $eco_repeater_slack} {
        dict set cuts $key [list $pin [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
          $eco_repeater_cell half $master]
      }
    }
  }
  set count 0
  set gates 0
  dict for {key cut} $cuts {
    lassign $cut pin x y cell kind master
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $cell -net $net -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_repeater_$count -net_name eco_repeater_${count}_out
    if {$kind eq "gate"} {
      incr gates
      puts [format "eco repeaters: %s beside the %s that drives %s" $cell $master $key]
    }
    incr count
  }
  puts "eco repeaters: $count repeaters on wires of over $eco_repeater_span um, [expr {$count - $gates}] halfway on paths under $eco_repeater_slack ps, $gates beside a logic gate on paths under $eco_gate_buffer_slack ps"
  return $count
}
