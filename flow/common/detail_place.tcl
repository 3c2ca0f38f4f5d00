# Detailed placement stage

set previous_stage 5_repair
source $::env(FLOW_COMMON_DIR)/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

write_db $build_dir/6_place.odb
