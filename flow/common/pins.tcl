# Pins: the design's order along one edge, on alternating layers

source $::env(FLOW_DESIGN_DIR)/pins.tcl

# every port exactly once
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set ordered [lsort $pin_order]
if {$ordered ne $ports} {
  set missing {}
  foreach name $ports {
    if {$name ni $pin_order} {
      lappend missing $name
    }
  }
  set unknown {}
  foreach name $pin_order {
    if {$name ni $ports} {
      lappend unknown $name
    }
  }
  error "pin order and ports differ: missing {$missing} unknown {$unknown}"
}
if {[llength [lsort -unique $pin_order]] != [llength $pin_order]} {
  error "pin order names a port twice"
}

# Neighbouring pins alternate between the layers, so each layer's own pitch is
# twice the edge pitch. Each pin is then moved to its layer's nearest track.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set step [expr {($die_y1 - $die_y0 - 2 * $core_margin) / [llength $pin_order]}]
puts [format "pins: %d on the %s edge, %.4f um apart" [llength $pin_order] $pin_edge $step]

set index 0
foreach name $pin_order {
  set layer [$tech findLayer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]]
  set tracks [$block findTrackGrid $layer]
  set lines [$tracks getGridY]
  set origin [expr {[lindex $lines 0] / double($dbu)}]
  set pitch [expr {([lindex $lines 1] - [lindex $lines 0]) / double($dbu)}]
  set y [expr {$die_y1 - $core_margin - ($index + 0.5) * $step}]
  set y [expr {$origin + round(($y - $origin) / $pitch) * $pitch}]
  set x [expr {$pin_edge eq "east" ? $die_x1 - $pin_length / 2 : $die_x0 + $pin_length / 2}]
  place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] \
    -pin_size [list $pin_length [expr {[$layer getWidth] / double($dbu)}]] -force_to_die_boundary
  incr index
}
