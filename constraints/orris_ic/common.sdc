# Orris-IC top constraints shared by every mode (times in ps, loads in fF)

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# tck
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Slew limit on every pin, the bank pins too
# The standard cells carry the kit's 320 ps limit, and the bank's views carry
# none, so nothing limited the edge that the top delivers to a bank input. Top
# run 17's routed top drove 1,949 bank pins over 320 ps (worst 1,578 ps at
# u_bank7/lane_req_addr[41], six banks on one BUFx8 over 125 fF), which the
# bank's own first cell then passed on (flat timing, 783 ps in one stage).
set_max_transition 320 [current_design]

# Mode pins
# The flow's own constraints (flow.sdc) leave scan_en and test_mode free.
if {![info exists mode_pins_free]} {
  set mode_pins_free 0
}
# scan_en is tied low on the tester outside shift, the one mode that moves the chains
if {!$scan_shift && !$mode_pins_free} {
  set_case_analysis 0 [get_ports scan_en]
}
# test_mode opens every clock gate in shift and capture and is tied low elsewhere
if {!$mode_pins_free} {
  set_case_analysis $test_mode [get_ports test_mode]
}
# Outside jtag mode the board holds the TAP in reset, so the release of
# trst_n is timed in jtag mode alone
if {!$tap_active} {
  set_case_analysis 0 [get_ports trst_n]
}

source /opt/signoff/sdc.tcl

# Core interface, north edge
set outside [at_mean_arrival clk]
set core_inputs [get_ports {core_req_valid[*] core_req_addr[*] core_req_domain[*]}]
set_input_delay {*}$outside -max 380 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set core_outputs [get_ports {core_req_ready[*] core_rsp_* sm_*}]
set_output_delay {*}$outside -max 425 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# L2 interface, south edge
set l2_inputs [get_ports {l2_miss_ready l2_fill_valid l2_fill_id[*] l2_fill_beat l2_fill_data[*] l2_fill_parity[*] l2_fill_error l2_fill_config}]
set_input_delay {*}$outside -max 515 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set l2_outputs [get_ports {l2_miss_valid l2_miss_addr[*] l2_miss_id[*] l2_fill_ready}]
set_output_delay {*}$outside -max 515 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# Scan, west edge
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
if {!$scan_shift} {
  # The chains carry data only while scan_en is high, which no other mode allows
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}

# JTAG, west edge
set jtag [at_mean_arrival tck]
set_input_delay {*}$jtag -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 8000 [get_ports tdo]
set_output_delay {*}$jtag -min 0 [get_ports tdo]

# Resets
set_input_delay {*}$outside 0 [get_ports rst_n]
# rst_n is asynchronous and meets only the reset synchronizer, so it gets a
# bound of one clk period in place of a budget and no hold check
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
if {$tap_active} {
  set_input_delay {*}$jtag 0 [get_ports trst_n]
  # trst_n is asynchronous to tck. Half a tck period lets every TAP register
  # leave reset on the same edge, and the release needs no hold check.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
  set_false_path -hold -from [get_ports trst_n]
}

# tck and clk crossings
# Every crossing ends in a synchronizer or starts at the status snapshot, which
# is held until its acknowledge has been synchronized back. One clk period
# bounds each in both directions, and hold does not apply between unrelated clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
