# Floorplan stage: the core outline, macros, pins and taps

source $::env(FLOW_COMMON_DIR)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core outline and utilization
# Flops are counted at the scan flop's area, since every one of them is swapped
# before placement.
set scan_area [expr {[[[ord::get_db] findMaster $scan_flop] getArea] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core_size core_width core_height
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, %.1f%% utilization" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

source $::env(FLOW_COMMON_DIR)/macro_place.tcl
source $::env(FLOW_COMMON_DIR)/pins.tcl
source $::env(FLOW_COMMON_DIR)/tapcell.tcl

write_db $build_dir/2_floorplan.odb
