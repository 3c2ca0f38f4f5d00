# Orris-IC bank, scan shift at 100 MHz
set clk_period 10000
set here [file dirname [info script]]
source $here/clocks.sdc

# scan_en stays free, so both the shift and the capture edge are timed here.
# Clock gates pass every edge while test_mode is high.
set_case_analysis 1 [get_ports test_mode]

source $here/ports.sdc
