# Orris-IC top: repeaters halfway along the long wires of failing paths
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

proc eco_insert_repeaters {} {
  global eco_repeater_span eco_repeater_slack eco_repeater_cell block
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$eco_repeater_span * $dbu}]
  set cuts {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $eco_repeater_slack \
                      -group_path_count 5000 -endpoint_path_count 1] {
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
      set driver ""
      if {$driver_term eq "NULL" || $load_term eq "NULL"} continue
      lassign [$driver_term getAvgXY] ok x0 y0
      lassign [$load_term getAvgXY] ok1 x1 y1
      if {!$ok || !$ok1} continue
      if {abs($x1 - $x0) + abs($y1 - $y0) < $span} continue
      set key "[[$load_term getInst] getName]/[[$load_term getMTerm] getName]"
      dict set cuts $key [list $pin [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  set count 0
  dict for {key cut} $cuts {
    lassign $cut pin x y
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $eco_repeater_cell -net $net -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_repeater_$count -net_name eco_repeater_${count}_out
    incr count
  }
  puts "eco repeaters: $count repeaters halfway along wires of over $eco_repeater_span um on paths under $eco_repeater_slack ps"
  return $count
}
