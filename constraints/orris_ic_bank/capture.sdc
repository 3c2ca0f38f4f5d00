# Orris-IC bank, at-speed capture
set clk_period 943
set here [file dirname [info script]]
source $here/clocks.sdc

# The capture pulse is given with scan_en low.
set_case_analysis 0 [get_ports scan_en]
# Clock gates pass every edge while test_mode is high.
set_case_analysis 1 [get_ports test_mode]

source $here/ports.sdc
