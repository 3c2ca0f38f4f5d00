# Shared start of every top stage: settings, libraries, bank views and the previous database

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD_DIR)
set design orris_ic
set flavour [dict get {RVT R LVT L SLVT SL} [lindex $::env(FLOW_VT) 0]]
set bank_views $::env(FLOW_BANK_VIEWS)
source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(FLOW_THREADS)

# libraries
# A stage may name its own corners.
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
  read_liberty -corner $corner $bank_views/orris_ic_bank_$corner.lib
}

# the previous stage's database, or the netlist
if {[info exists previous_stage]} {
  read_db $build_dir/$previous_stage.odb
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(FLOW_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
  }
  read_lef $bank_views/orris_ic_bank.lef
  read_verilog $::env(FLOW_NETLIST)
  link_design orris_ic
}
read_sdc $::env(FLOW_SDC)

# wire estimates
# Clock nets are estimated on M7, where the top's clock is routed. Signal nets
# take M5's capacitance with 24 ohm/um, the resistance that the routed top's
# response chain nets had in its SPEF (131 um, about 3.2 kohm), since the router
# puts much of the long spine wiring on M2 to M4. The platform's default signal
# wire (32 ohm/um) made repair_design add 17% more repeaters.
source $platform/setRC.tcl
set_wire_rc -signal -resistance 0.024 -capacitance 0.171593
set_wire_rc -clock -layer M7

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
