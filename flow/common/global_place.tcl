# Global placement stage: scan flops, placement, then chains stitched by placement

set previous_stage 3_grid
source $::env(FLOW_COMMON_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesis buffers are removed here and rebuilt by repair from placed wires.
remove_buffers

source $::env(FLOW_COMMON_DIR)/scan_swap.tcl

global_placement -timing_driven -density $place_density

source $::env(FLOW_COMMON_DIR)/scan_stitch.tcl

write_db $build_dir/4_place_global.odb
