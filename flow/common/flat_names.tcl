# Flat names without the hierarchy divider, on the routed database
#
# The response rows and bank selects of the top are kept as modules through
# synthesis, and the flattened database names their cells and nets
# "<module instance>/<cell>". OpenROAD's write_spef writes that '/' as the
# divider, and read_spef then looks for a module instance that the flat
# database does not have (STA-1648, instance not found): on top run 16 every
# pin inside those modules stayed without parasitics in the ECO and final
# stages, which read setup -51.1 ps where sign-off read -150.7 ps. The divider
# becomes '.', the separator that synthesis uses for every other flattened
# level. Only names change, so the wires and the cells stay as they are.

set ::clock_tree_built 1
set previous_stage $::env(FLOW_PREVIOUS)
set stage $::env(FLOW_STAGE)
source $::env(FLOW_LOAD)
set block [ord::get_db_block]

set renamed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first / $name] < 0} continue
  set new_name [string map {/ .} $name]
  if {[$block findInst $new_name] ne "NULL"} {
    error "flat names: $new_name exists already"
  }
  $inst rename $new_name
  incr renamed_cells
}
set renamed_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[string first / $name] < 0} continue
  set new_name [string map {/ .} $name]
  if {[$block findNet $new_name] ne "NULL"} {
    error "flat names: net $new_name exists already"
  }
  $net rename $new_name
  incr renamed_nets
}
puts "flat names: $renamed_cells cells and $renamed_nets nets renamed"
write_db $build_dir/$stage.odb
