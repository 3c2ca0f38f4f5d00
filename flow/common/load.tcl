# Shared start of every stage: settings, libraries, the previous database and its constraints

set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(FLOW_DESIGN)
set build_dir $::env(FLOW_BUILD_DIR)
# The first threshold flavour named gives the flops, latches and taps that the flow adds.
set flavour [dict get {RVT R LVT L SLVT SL} [lindex $::env(FLOW_VT) 0]]
source $::env(FLOW_DESIGN_DIR)/settings.tcl

set_thread_count $::env(FLOW_THREADS)

# libraries
# A stage may name its own corners (the timing views load one at a time).
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set code [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $::env(FLOW_VT) {
    foreach name {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz
                  SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list % ${vt}_${code}_nldm] $name]
    }
  }
  foreach sram $sram_masters {
    read_liberty -corner $corner $lib_dir/$sram.lib
  }
}

# the previous stage's database, or the netlist
if {[info exists previous_stage]} {
  read_db $build_dir/$previous_stage.odb
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(FLOW_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
  }
  foreach sram $sram_masters {
    read_lef $platform/lef/$sram.lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
}
read_sdc $::env(FLOW_SDC)

# Cells barred from synthesis stay barred for repair.
set_dont_use $::env(FLOW_DONT_USE)

# routing layers and wire estimates
# The floorplan stage makes the tracks, which the routing layers need.
if {[info exists previous_stage]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
}
source $platform/setRC.tcl
# Clock nets are estimated on M5, since the tree is routed there and the platform's
# default is 2.7 times its resistance.
set_wire_rc -clock -layer M5
