# Route clean-up stage: the violations that an ECO's route left
#
# An ECO routes again only the nets whose pins it changed, and every other
# wire stays fixed. Bank run 22's second ECO sized 262 scan enable buffers
# down, and its route stopped at 254 violations (shorts and spacing on M2 and
# M3 between the buffers' nets and fixed wires beside them, most by the east
# ports) from its fourth iteration to its twelfth. A first version of this
# stage took up the wires of the 4,930 nets at and beside those markers and
# routed them again; that route stopped at 821 violations in the same
# region. So, as the top's second ECO does (eco_edits.tcl), every signal and
# clock net loses its wires here and the detailed router routes the whole
# block again on the guides that the database keeps for every net. A clean
# report leaves the database as it is, and violations left after the route
# stop the stage.

set ::clock_tree_built 1
set previous_stage $::env(FLOW_PREVIOUS)
set stage $::env(FLOW_STAGE)
source $::env(FLOW_LOAD)
source $::env(FLOW_DESIGN_DIR)/finish.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# markers of a route report: {nets {x0 y0 x1 y1}} in database units
proc route_markers {file} {
  global dbu
  if {![file exists $file]} {
    error "route clean: no route report $file"
  }
  set markers {}
  set sources {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      set sources {}
    } elseif {[regexp {srcs: (.*)} $line -> sources]} {
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set nets {}
      foreach {whole name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets $name
      }
      lappend markers [list $nets [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}]]
    } elseif {[string trim $line] ne ""} {
      error "route clean: unread line in $file: $line"
    }
  }
  close $in
  return $markers
}

proc route_free {markers} {
  global block dbu
  set freed {}
  foreach marker $markers {
    lassign $marker nets box
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "route clean: the report names net $name, which the database does not have"
      }
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      dict set freed [$net getName] 1
    }
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $dbu}]
    set y0 [expr {$y0 - $dbu}]
    set x1 [expr {$x1 + $dbu}]
    set y1 [expr {$y1 + $dbu}]
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if {[$ibox xMax] < $x0 || [$ibox xMin] > $x1 || [$ibox yMax] < $y0 || [$ibox yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        dict set freed [$net getName] 1
      }
    }
  }
  return [dict size $freed]
}

set report $build_dir/reports/$::env(FLOW_ROUTE_REPORT)
set markers [route_markers $report]
puts "route clean: [llength $markers] markers in $report"
if {[llength $markers]} {
  set whole 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr whole
  }
  puts "route clean: all $whole routed signal and clock nets routed again"
  set report $build_dir/reports/${stage}_drc.rpt
  # The router stops with DRT-1231 where the wires around a pin leave it no
  # access point (bank run 22's first version of this stage, on a flop's SE
  # pin); the wires of the cells within 1 um of that pin are then taken up
  # too, and the route runs again. The error names only its code, so the pin
  # comes from the log.
  set attempt 0
  while {[catch {detailed_route -output_drc $report -verbose 1} message]} {
    incr attempt
    set log [open $build_dir/logs/$stage.log]
    set text [read $log]
    close $log
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$attempt > 4 || $message ne "DRT-1231" || ![llength $pins]} {
      error $message
    }
    set pin [lindex $pins end]
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "route clean: no cell $inst_name for pin $pin"
    }
    set ibox [$inst getBBox]
    set freed [route_free [list [list {} [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]]]]
    puts "route clean: no access point on $pin, $freed nets of the cells within 1 um routed again"
  }
  set markers [route_markers $report]
  puts "route clean: [llength $markers] markers left"
  if {[llength $markers]} {
    error "route clean: [llength $markers] markers left after the whole route, see $report"
  }
}

global_connect
write_db $build_dir/$stage.odb
