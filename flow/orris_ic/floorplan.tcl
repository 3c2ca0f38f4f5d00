# Orris-IC top floorplan: banks in two columns beside the spine, head band, rows, taps and pins

source [file join [file dirname [info script]] load.tcl]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# outline
# Bank origins sit on a 0.192 um grid, where the M4 and M6 tracks (and M5 and
# M7) of the bank and of the top coincide, so every bank pin lands on a top track.
set track_grid 0.192
set bank_master [[$block findInst u_bank0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set row_pitch [snap_up [expr {$bank_height + $channel_height}] $track_grid]
set east_column [snap_up [expr {$bank_width + $spine_width}] $track_grid]
set die_width [snap_up [expr {$east_column + $bank_width}] 0.054]
set bank_top [expr {3 * $row_pitch + $bank_height}]
set die_height [snap_up [expr {$bank_top + $head_band_height}] 0.27]
set spine_x0 $bank_width
set spine_x1 $east_column
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um, channels %.3f um, head band %.3f um" \
  $die_width $die_height [expr {$spine_x1 - $spine_x0}] [expr {$row_pitch - $bank_height}] \
  [expr {$die_height - $bank_top}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# banks
# Rows count from the north. The west column (u_bank0 to u_bank3) is R0 with its
# pins on the east edge, the east column (u_bank4 to u_bank7) is mirrored so its
# pins face the spine too.
for {set row 0} {$row < 4} {incr row} {
  set y [expr {(3 - $row) * $row_pitch}]
  place_macro -macro_name u_bank$row -location [list 0 $y] -orientation R0 -exact
  place_macro -macro_name u_bank[expr {$row + 4}] -location [list $east_column $y] -orientation MY -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "bank %-8s %-3s at %.3f %.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}

# rows
# Beside the banks only the spine keeps rows, so the channels between banks
# stay free for the west-edge wires and no cell is stranded there. The rows on
# the die's south and north edges go too, since half of their outer rail would
# lie outside the die. So do the rows whose rail lies under the north or south
# pins, because pdngen stops the M5 straps short of those pins: the south VDD
# rail at 0.27 um was fed by 4 stacks over 78 um, and a port buffer there had
# the top's worst IR drop.
set site_width 0.054
set row_x0 [snap_up [expr {$spine_x0 + $bank_halo}] $site_width]
set row_sites [expr {int(floor(($spine_x1 - $bank_halo - $row_x0) / $site_width))}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [um $pin_length] || [$box yMax] > [um [expr {$die_height - $pin_length}]]} {
    odb::dbRow_destroy $row
    continue
  }
  if {[$box yMax] > [um $bank_top]} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [um $row_x0] $y $orient HORIZONTAL $row_sites [$site getWidth]
}
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

# port register groups
# The core port registers, the lockstep comparators and the response registers
# are kept in the head band along the north edge, the L2 port registers in the
# south end of the spine. Members are found from the ports: registers at most
# two gates away, and for the head band every gate fed only by members.
proc is_signal {iterm} {
  return [expr {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc port_registers {patterns} {
  global block
  set members {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} continue
    set outward [expr {[$bterm getIoType] eq "OUTPUT"}]
    set frontier [list [$bterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock] || $outward != [$iterm isOutputSignal]} continue
          if {[[$inst getMaster] isSequential]} {
            dict set members [$inst getName] $inst
            continue
          }
          foreach other [$inst getITerms] {
            if {[is_signal $other] && [$other isOutputSignal] != $outward} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return $members
}

proc grow_by_fanin {members} {
  global block
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $members [$inst getName]] || [$master isSequential] || [$master isBlock]} continue
      set fed 0
      set foreign 0
      foreach iterm [$inst getITerms] {
        if {![is_signal $iterm] || [$iterm isOutputSignal]} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "" && [dict exists $members [$driver getName]]} {
          set fed 1
        } else {
          set foreign 1
        }
      }
      if {$fed && !$foreign} {
        dict set members [$inst getName] $inst
        set grown 1
      }
    }
  }
  return $members
}

proc make_group {name box members} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {um $value}]
  set group [odb::dbGroup_create $region $name]
  dict for {member inst} $members {
    $group addInst $inst
  }
  puts "group $name: [dict size $members] cells in [join $box { }]"
}

# Group edges lie on row edges, since a row that a group edge cuts holds cells
# that are neither in the group nor out of it.
set head_members [grow_by_fanin [port_registers {core_* sm_*}]]
make_group head_band [list 0 [snap_up [expr {$bank_top + $bank_halo}] 0.27] $die_width $die_height] $head_members
make_group l2_end [list $row_x0 0 [expr {$spine_x1 - $bank_halo}] [snap_up $l2_end_height 0.27]] \
  [port_registers {l2_*}]


# pins
# Names are spread evenly between two points of one edge, each on the nearest
# track of its layer, alternating between the edge's layers.
proc place_pin_row {names edge from to layers} {
  global block tech dbu pin_length die_width die_height
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
  set index 0
  foreach name $names {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set tracks [$block findTrackGrid $layer]
    set along [expr {$from + $index * $step}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    if {$edge in {north south}} {
      set lines [$tracks getGridX]
    } else {
      set lines [$tracks getGridY]
    }
    set origin [expr {[lindex $lines 0] / double($dbu)}]
    set pitch [expr {([lindex $lines 1] - [lindex $lines 0]) / double($dbu)}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    switch $edge {
      north {set location [list $along [expr {$die_height - $pin_length / 2}]]; set size [list $width $pin_length]}
      south {set location [list $along [expr {$pin_length / 2}]]; set size [list $width $pin_length]}
      west  {set location [list [expr {$pin_length / 2}] $along]; set size [list $pin_length $width]}
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# The south edge has room to spare, so its pins keep off the columns of the
# grid's straps on their own layer. Where a strap met a pin, pdngen ended it
# just beside the pin, and the router left 80 violations between the L2 port
# wires and those strap ends (top run 15). pdngen centres each strap pattern on
# its offset, and the spine's south end gets M7 straps of the bank grid's
# pattern as well as the core grid's, so a track is free where it clears both.
# Each layer's pins are spread evenly over its free tracks in their order along
# the edge, and the grid stage checks the result against the straps it drew.
proc place_pin_row_clear {names edge from to layers} {
  if {$edge ne "south"} {
    error "pins: place_pin_row_clear serves the south edge only"
  }
  global block tech dbu pin_length grid_straps bank_m7_strap strap_pin_clearance
  set by_layer {}
  set index 0
  foreach name $names {
    dict lappend by_layer [lindex $layers [expr {$index % [llength $layers]}]] $name
    incr index
  }
  dict for {layer_name layer_names} $by_layer {
    set layer [$tech findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set lines [[$block findTrackGrid $layer] getGridX]
    set patterns [list [dict get $grid_straps $layer_name]]
    if {$layer_name eq "M7"} {
      lappend patterns $bank_m7_strap
    }
    set spans {}
    foreach strap $patterns {
      set strap_width [dict get $strap width]
      set first [expr {[dict get $strap offset] - $strap_width / 2}]
      foreach start [list $first [expr {$first + $strap_width + [dict get $strap spacing]}]] {
        lappend spans [list $start $strap_width [dict get $strap pitch]]
      }
    }
    set free {}
    foreach line $lines {
      set x [expr {$line / double($dbu)}]
      if {$x < $from || $x > $to} continue
      set x0 [expr {$x - $width / 2 - $strap_pin_clearance}]
      set x1 [expr {$x + $width / 2 + $strap_pin_clearance}]
      set blocked 0
      foreach span $spans {
        lassign $span start strap_width strap_pitch
        set k [expr {floor(($x0 - $start) / $strap_pitch)}]
        foreach step {0 1} {
          set s0 [expr {$start + ($k + $step) * $strap_pitch}]
          if {$x1 > $s0 && $x0 < $s0 + $strap_width} {
            set blocked 1
          }
        }
      }
      if {!$blocked} {
        lappend free $x
      }
    }
    set count [llength $layer_names]
    if {[llength $free] < $count} {
      error "pins: $count $edge pins on $layer_name but only [llength $free] tracks clear of its straps"
    }
    set index 0
    foreach name $layer_names {
      set slot [expr {$count > 1 ? round($index * ([llength $free] - 1) / double($count - 1)) : 0}]
      set along [lindex $free $slot]
      place_pin -pin_name $name -layer $layer_name -location [list $along [expr {$pin_length / 2}]] \
        -pin_size [list $width $pin_length] -force_to_die_boundary
      incr index
    }
    puts [format "pins: %d %s pins on %s over %d of the tracks clear of its straps" \
      $count $edge $layer_name [llength $free]]
  }
}

proc bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# north edge, core pairs
# The responses of all four pairs stand close together over the spine, which
# they come up, so their registers can sit at the spine's head. The requests
# take the rest of the edge, pairs 0 and 1 to the west and 2 and 3 to the east,
# with the two copies of every bit side by side for the lockstep compare.
proc pair_requests {pair} {
  set names {}
  foreach copy {0 1} {
    lappend names "core_req_valid\[[expr {2 * $pair + $copy}]\]"
  }
  for {set bit 0} {$bit < 2} {incr bit} {
    foreach copy {0 1} {
      lappend names "core_req_domain\[[expr {2 * (2 * $pair + $copy) + $bit}]\]"
    }
  }
  for {set bit 0} {$bit < 40} {incr bit} {
    foreach copy {0 1} {
      lappend names "core_req_addr\[[expr {40 * (2 * $pair + $copy) + $bit}]\]"
    }
  }
  return $names
}

proc pair_responses {pair} {
  set names [list "core_req_ready\[$pair\]" "core_rsp_valid\[$pair\]" \
               "core_rsp_error\[$pair\]" "sm_lockstep_error\[$pair\]"]
  for {set byte 0} {$byte < 32} {incr byte} {
    lappend names {*}[bits core_rsp_data [expr {256 * $pair + 8 * $byte}] 8]
    lappend names "core_rsp_parity\[[expr {32 * $pair + $byte}]\]"
  }
  return $names
}

set spine_centre [expr {($spine_x0 + $spine_x1) / 2}]
set west_responses [concat [pair_responses 0] [pair_responses 1] [bits sm_ecc_corrected 0 8]]
set east_responses [concat [bits sm_ecc_uncorrected 0 8] [pair_responses 2] [pair_responses 3]]
set response_west [expr {$spine_centre - $response_pin_pitch * [llength $west_responses]}]
set response_east [expr {$spine_centre + $response_pin_pitch * [llength $east_responses]}]
set edge_margin 2.0
place_pin_row [concat [pair_requests 0] [pair_requests 1]] north $edge_margin \
  [expr {$response_west - 1.0}] $north_pin_layers
place_pin_row $west_responses north $response_west [expr {$spine_centre - $response_pin_pitch}] $north_pin_layers
place_pin_row clk north $spine_centre $spine_centre M5
place_pin_row $east_responses north [expr {$spine_centre + $response_pin_pitch}] $response_east $north_pin_layers
place_pin_row [concat [pair_requests 2] [pair_requests 3]] north [expr {$response_east + 1.0}] \
  [expr {$die_width - $edge_margin}] $north_pin_layers

# south edge, L2 ports across the spine
set south [concat l2_miss_valid l2_miss_ready [bits l2_miss_id 0 5] [bits l2_miss_addr 0 34] \
             l2_fill_valid l2_fill_ready [bits l2_fill_id 0 5] l2_fill_beat l2_fill_error l2_fill_config]
for {set byte 0} {$byte < 32} {incr byte} {
  lappend south {*}[bits l2_fill_data [expr {8 * $byte}] 8] "l2_fill_parity\[$byte\]"
}
place_pin_row_clear $south south [expr {$row_x0 + 1.0}] [expr {$spine_x1 - $bank_halo - 1.0}] $south_pin_layers

# west edge, JTAG and scan
# Chains k and k+4 end at the banks of row k+1, so their pins go to the head
# band or the channel beside that row. JTAG, reset and the test controls take
# the middle channel, nearest the TAP's place in the spine.
proc channel_centre {index} {
  global row_pitch bank_height
  return [expr {(3 - $index) * $row_pitch + $bank_height + ($row_pitch - $bank_height) / 2}]
}
set west_groups [list \
  [expr {($bank_top + $die_height) / 2}] {scan_in[0] scan_out[0] scan_in[4] scan_out[4]} \
  [channel_centre 1] {scan_in[1] scan_out[1] scan_in[5] scan_out[5]} \
  [channel_centre 2] {rst_n tck tms tdi trst_n tdo scan_en test_mode scan_in[2] scan_out[2] scan_in[6] scan_out[6]} \
  [channel_centre 3] {scan_in[3] scan_out[3] scan_in[7] scan_out[7]}]
foreach {centre names} $west_groups {
  set half [expr {0.3 * ([llength $names] - 1) / 2.0}]
  place_pin_row $names west [expr {$centre + $half}] [expr {$centre - $half}] $west_pin_layers
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# routing layers, kept in the database for the later stages and the checks
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
$block setMinRoutingLayer [[$tech findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $max_routing_layer] getRoutingLevel]

write_db $build_dir/2_floorplan.odb
