# Orris-IC top, functional mode with the TAP running
set clk_period 943
set scan_shift 0
set test_mode 0
set tap_active 1
source [file join [file dirname [info script]] common.sdc]
