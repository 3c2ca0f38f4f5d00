# Views of the placed block for the level above: abstract and one corner's Liberty
# Each corner is written in a session of its own, because with several corners loaded
# every view gets the slow clock-to-output.

set previous_stage 6_place
set corners [list $::env(FLOW_VIEW_CORNER)]
# write_timing_model adds the clock port's driver to every arc, so the SDC leaves
# the drivers out for this session.
set timing_model_view 1
source $::env(FLOW_COMMON_DIR)/load.tcl
estimate_parasitics -placement

set views $build_dir/views
file mkdir $views
write_timing_model -library_name ${design}_$::env(FLOW_VIEW_CORNER) -cell_name $design \
  $views/${design}_$::env(FLOW_VIEW_CORNER).lib
if {$::env(FLOW_VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
