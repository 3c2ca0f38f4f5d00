# Orris-IC top power grid: rails in the spine, M7 over the die, an M8 and M9 mesh under the bumps

set previous_stage 2_floorplan
source [file join [file dirname [info script]] load.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps
# A square grid centred on the die, far enough from the edges for a whole pad,
# with VDD and VSS alternating in both directions.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
puts [format "bumps: %d x %d at %.1f um, first at %.3f %.3f" $columns $rows $bump_pitch $bump_x0 $bump_y0]

# standard cell grid and straps
# M8 and M9 straps come in VDD and VSS pairs on a pitch that divides the bump
# pitch, with a pair centred under each bump row and column, so every bump lands
# on straps of its own net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
dict for {layer strap} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
set pair_offset [expr {($bump_strap_width + $bump_strap_spacing) / 2}]
set m8_offset [expr {fmod($bump_y0 - $pair_offset, $bump_strap_pitch)}]
set m9_offset [expr {fmod($bump_x0 - $pair_offset, $bump_strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -spacing $bump_strap_spacing \
  -pitch $bump_strap_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $bump_strap_spacing \
  -pitch $bump_strap_pitch -offset $m9_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays get their own cut pitch, because pdngen's default packs the
# cuts closer than the kit's DRC deck allows (V6 spacing, M8-M9 via shapes).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks
# Bank supply pins are M6 straps, met by the bank grid's own M7 straps.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells orris_ic_bank -halo $bank_halo
add_pdn_stripe -grid bank -layer M7 -width [dict get $bank_m7_strap width] \
  -spacing [dict get $bank_m7_strap spacing] -pitch [dict get $bank_m7_strap pitch] \
  -offset [dict get $bank_m7_strap offset]
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}

# pin access
# pdngen keeps its spacing from a signal pin, but not from the track and via
# landings that the router needs to reach it, so straps ended flush beside the
# north and south pins and the edge M6 straps ran over them. That room is given
# to pdngen as obstructions on the pin's layer and the routing layers next to
# it, and they are removed again after pdngen.
set die_bottom [$die yMin]
set die_top [$die yMax]
set min_level [[$tech findLayer $min_routing_layer] getRoutingLevel]
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set reach [expr {round($pin_via_reach * $dbu)}]
set access_obstructions {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$y0 == $die_bottom} {
        set y1 [expr {$y1 + $reach}]
      } elseif {$y1 == $die_top} {
        set y0 [expr {$y0 - $reach}]
      } else {
        continue
      }
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      lappend access_obstructions [odb::dbObstruction_create $block $layer [$box xMin] $y0 [$box xMax] $y1]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach neighbour [list [expr {$level - 1}] [expr {$level + 1}]] {
        if {$neighbour < $min_level || $neighbour > $max_level} continue
        lappend access_obstructions [odb::dbObstruction_create $block [$tech findRoutingLayer $neighbour] \
          [expr {$centre - $reach}] $y0 [expr {$centre + $reach}] $y1]
      }
    }
  }
}
puts "pin access: [llength $access_obstructions] obstructions"

pdngen

foreach obstruction $access_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# The south pins were placed clear of the straps on their own layer
# (floorplan.tcl); a strap that ends or runs within half that clearance of one
# stops the stage, since the router could not reach the pin cleanly.
set near [expr {round($strap_pin_clearance / 2 * $dbu)}]
set edge_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box yMin] > $die_bottom + [expr {round(2 * $dbu)}]} continue
      dict lappend edge_straps [[$box getTechLayer] getName] [list [$box xMin] [$box xMax]]
    }
  }
}
set crowded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != $die_bottom} continue
      set name [[$box getTechLayer] getName]
      if {![dict exists $edge_straps $name]} continue
      foreach span [dict get $edge_straps $name] {
        lassign $span x0 x1
        if {[$box xMax] + $near > $x0 && [$box xMin] - $near < $x1} {
          lappend crowded [$bterm getName]
        }
      }
    }
  }
}
if {[llength $crowded]} {
  error "south pins beside a strap of their layer: [lrange $crowded 0 9]"
}
puts "south pins: none within [format %.3f [expr {$strap_pin_clearance / 2}]] um of a strap of its layer"

# unlanded M7-M8 vias
# The core grid's M7 straps in the channel above u_bank2 and u_bank6 start
# 25 nm inside an M8 strap, and the core and bank M7-M8 connects both fill that
# overlap, narrower than a V7 cut, with cuts that stick out of their pads.
# Such vias are removed, since each of those straps has full vias elsewhere.
set unlanded_vias {}
foreach via [$block getVias] {
  set cuts {}
  set pads {M7 {} M8 {}}
  foreach shape [$via getBoxes] {
    set name [[$shape getTechLayer] getName]
    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {$name eq "V7"} {
      lappend cuts $rect
    } elseif {$name in {M7 M8}} {
      dict lappend pads $name $rect
    }
  }
  foreach cut $cuts {
    lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
    foreach name {M7 M8} {
      set inside 0
      foreach pad [dict get $pads $name] {
        lassign $pad pad_x0 pad_y0 pad_x1 pad_y1
        if {$pad_x0 <= $cut_x0 && $pad_y0 <= $cut_y0 && $pad_x1 >= $cut_x1 && $pad_y1 >= $cut_y1} {
          set inside 1
        }
      }
      if {!$inside} {
        dict set unlanded_vias [$via getName] 1
      }
    }
  }
}
set unlanded {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set via [$box getBlockVia]
      if {$via ne "NULL" && [dict exists $unlanded_vias [$via getName]]} {
        lappend unlanded $box
      }
    }
  }
}
foreach box $unlanded {
  odb::dbSBox_destroy $box
}
puts "unlanded M7-M8 vias removed: [llength $unlanded] of types [dict keys $unlanded_vias]"

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/3_pdn.odb

# bump feed points
# Each bump feeds every strap of its net under its pad at points 2 um apart,
# which models the pad better than a single point on the thin M9.
set sources {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set column 0} {$column < $columns} {incr column} {
        set bump_x [expr {$bump_x0 + $column * $bump_pitch}]
        if {abs($centre - $bump_x) > $bump_pad / 2} continue
        for {set row 0} {$row < $rows} {incr row} {
          set bump_net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
          if {$bump_net ne $net} continue
          set bump_y [expr {$bump_y0 + $row * $bump_pitch}]
          for {set step -4} {$step <= 4} {incr step} {
            set y [expr {$bump_y + 2.0 * $step}]
            if {$y * $dbu < [$box yMin] || $y * $dbu > [$box yMax]} continue
            dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre $y]
          }
        }
      }
    }
  }
}
set file [open $build_dir/power_sources.toml w]
puts $file "# Generated by flow/orris_ic/pdn.tcl: bump feed points of the top's grid"
puts $file "\[power\]"
foreach net {VDD VSS} {
  if {![llength [dict get $sources $net]]} {
    error "no bump lands on a $net strap"
  }
  puts $file "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $file
puts "bump feed points: [llength [dict get $sources VDD]] on VDD, [llength [dict get $sources VSS]] on VSS"
