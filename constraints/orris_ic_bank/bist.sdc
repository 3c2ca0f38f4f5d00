# Orris-IC bank, March C- BIST at speed
set clk_period 943
set here [file dirname [info script]]
source $here/clocks.sdc

# Test inputs are held low while BIST runs from the TAP.
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their enables when test_mode is low.
set_case_analysis 0 [get_ports test_mode]

# After synthesis the select of every SRAM wrapper's input mux is the BIST engine's
# busy register itself. Its output (QN, so busy inverted) is held low, so that only the
# BIST side of each mux is timed in this mode.
set bist_select [get_pins -of_objects [get_cells {u_bist.busy$*}] -filter "direction == output"]
set_case_analysis 0 $bist_select

source $here/ports.sdc
