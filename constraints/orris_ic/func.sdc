# Orris-IC top, functional mode
set clk_period 943
set scan_shift 0
set test_mode 0
set tap_active 0
source [file join [file dirname [info script]] common.sdc]
