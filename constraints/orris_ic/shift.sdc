# Orris-IC top, scan shift at 100 MHz
set clk_period 10000
set scan_shift 1
set test_mode 1
set tap_active 0
source [file join [file dirname [info script]] common.sdc]
