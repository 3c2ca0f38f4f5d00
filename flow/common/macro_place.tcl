# Macro placement: the design's own arrangement by columns, then a check of it

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Origins go on the site grid in x and on the M4 track pitch in y, so that the kit
# SRAMs' M4 pins, which start 0.048 um above the origin, sit on tracks.
proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $grid}]
}

# instances of one master, in name order (way 0 first)
proc macros_of_master {name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# Stack instances in a column whose west edge is x. From "north" the first one is
# flush with the core's top, from "south" with its bottom, and "ends" puts the first
# at the bottom and the last at the top. Returns the column's east edge.
proc place_macro_column {insts x orient from} {
  global block dbu core_y0 core_y1
  set east $x
  set last [expr {[llength $insts] - 1}]
  set y_south [snap $core_y0 0.048 up]
  set y_north $core_y1
  set index 0
  foreach inst $insts {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    switch $from {
      north {
        set y [snap [expr {$y_north - $height}] 0.048 down]
        set y_north $y
      }
      south {
        set y $y_south
        set y_south [snap [expr {$y + $height}] 0.048 up]
      }
      ends {
        if {$index == $last && $last > 0} {
          set y [snap [expr {$core_y1 - $height}] 0.048 down]
        } else {
          set y $y_south
          set y_south [snap [expr {$y + $height}] 0.048 up]
        }
      }
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set east [expr {max($east, $x + $width)}]
    incr index
  }
  return $east
}

source $::env(FLOW_DESIGN_DIR)/macros.tcl

# every macro placed, inside the core, apart from the others
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  if {![$inst isFixed]} {
    error "macro [$inst getName] was not placed by the design's arrangement"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
        [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  puts [format "macro %-28s %-16s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
