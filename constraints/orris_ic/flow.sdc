# Orris-IC top, the flow's constraints
# Functional timing with scan_en and test_mode left free and the TAP out of
# reset, so that placement, repair and the tree see the shift paths, both test
# ports' fanout and the tck logic. The sign-off modes hold the pins by case analysis.
set clk_period 943
set scan_shift 1
set test_mode 0
set tap_active 1
set mode_pins_free 1
source [file join [file dirname [info script]] common.sdc]

# Scan ports
# The scan ports carry a 4 ns budget from the shift mode, where clk runs at
# 10 ns, and test_mode is static in every mode. Their paths get ten clk cycles
# here, so that repair sizes their trees for shift. This exception is the flow's
# alone: shift.sdc times the same paths at 10 ns with none.
set scan_ports [get_ports {scan_en test_mode scan_in[*]}]
set_multicycle_path -setup 10 -from $scan_ports
set_multicycle_path -hold 9 -from $scan_ports
set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]
