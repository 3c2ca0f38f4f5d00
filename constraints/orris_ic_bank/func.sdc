# Orris-IC bank, functional mode
set clk_period 943
set here [file dirname [info script]]
source $here/clocks.sdc

# Test inputs are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their enables when test_mode is low.
set_case_analysis 0 [get_ports test_mode]

source $here/ports.sdc
