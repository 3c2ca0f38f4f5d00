# Power grid stage: rails, straps, SRAM straps and supply pins

set previous_stage 2_floorplan
source $::env(FLOW_COMMON_DIR)/load.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
foreach layer $grid_rails {
  add_pdn_stripe -grid core -layer $layer -width $grid_rail_width -followpins
}
dict for {layer strap} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
set stack [concat [lrange $grid_rails end end] [dict keys $grid_straps]]
add_pdn_connect -grid core -layers [lrange $grid_rails 0 1]
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
  add_pdn_connect -grid core -layers [list $lower $upper]
}

# SRAM grid
# The kit SRAMs have their supply pins on M4. A denser set of straps over each
# macro meets them, so that the narrow tag and check SRAMs are reached whatever
# their offset against the core straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo $macro_halo
dict for {layer strap} $grid_macro_straps {
  add_pdn_stripe -grid sram -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
  add_pdn_connect -grid sram -layers [list M4 $layer]
}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $build_dir/3_grid.odb
