# Orris-IC bank: port drivers, loads and budgets, shared by every mode (times in ps)

# drivers and loads
# The timing views are written without a driver, because write_timing_model would
# otherwise add the clock port's driver to every arc of the abstract.
if {![info exists timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set period [get_property [get_clocks clk] period]

# requests, takes and fills from the spine
# The spine wires are long and the bank's input paths are short, so 60% of the
# period is given to the top.
set spine_inputs [get_ports {rst_n lane_req_valid* lane_req_addr* lane_req_domain* lane_rsp_take*
                             miss_take fill_valid fill_lane* fill_beat fill_data* fill_parity*
                             fill_error fill_config bist_start}]
set_input_delay {*}$outside -max [expr {0.6 * $period}] $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# responses, misses and credits to the spine
# Every one of these outputs comes from a register, so 70% is left to the spine.
set spine_outputs [get_ports {lane_req_ready* lane_rsp_queued* lane_rsp_valid* lane_rsp_data*
                              lane_rsp_parity* lane_rsp_error* miss_valid miss_line* miss_lane*
                              fill_free}]
set_output_delay {*}$outside -max [expr {0.7 * $period}] $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# BIST, injection and ECC status
# These go to single registers that the top may place anywhere along the spine (the
# BIST controller near the west-edge JTAG pins, the ECC pulse registers near the
# north edge), so they get 75%. Inside, each comes straight from a register.
set status_outputs [get_ports {bist_busy bist_done bist_fail bist_fail_sram* bist_fail_addr*
                               inject_status* ecc_corrected ecc_uncorrected}]
set_output_delay {*}$outside -max [expr {0.75 * $period}] $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# test controls
# scan_en and test_mode come from the top's west-edge pins and cross the spine, so
# half the period is given to the top. Inside they fan out to every scan flop and
# clock gate through a buffer tree.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# scan chains
# The top joins scan_out[i] to scan_in[i+1] by a short wire at the bank edge. Each
# chain ends in a lockup latch that opens at the falling edge, so scan_out takes 70%
# of the period inside and the two budgets add up to one period.
set_input_delay {*}$outside -max [expr {0.7 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.3 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
