# Orris-IC bank, the flow's constraints
# Functional timing with scan_en and test_mode left free, so that placement and
# repair see the shift paths too and buffer both ports. The sign-off modes hold
# them by case analysis.
set clk_period 943
set here [file dirname [info script]]
source $here/clocks.sdc
source $here/ports.sdc

# No sign-off mode times scan_en at speed: shift runs clk at 10 ns and the other
# modes hold it low. Its paths get ten clk cycles, the shift period, so that repair
# sizes its buffer tree for shift. The timing views keep the plain single-cycle arcs.
if {![info exists timing_model_view]} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
