# Repair stage: port buffers, slew and load, then setup with ideal clocks

set previous_stage 4_place_global
source $::env(FLOW_COMMON_DIR)/load.tcl

estimate_parasitics -placement
buffer_ports
repair_design

repair_timing -setup -skip_last_gasp

global_connect

write_db $build_dir/5_repair.odb
