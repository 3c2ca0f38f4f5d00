# Orris-IC top: settings of our own flow stages

# floorplan
set spine_width 80.0
set head_band_height 30.0
set channel_height 8.0
# The placer charges every group with the fixed-cell area of the whole design
# (6,852 um2 of taps here), and a 30 um tall L2 group diverged (GPL-0305).
set l2_end_height 100.0
set bank_halo 1.08
set tap_distance 25
# The bank's tap master, so that sign-off's well check, which knows the taps by
# the masters that the top places, also counts the taps inside the banks.
set tap_cell TAPCELL_ASAP7_75t_L

# pins
set pin_length 0.4
# Response pins alternate M5 and M7, so each layer has one every 0.192 um.
set response_pin_pitch 0.096
set north_pin_layers {M5 M7}
set south_pin_layers {M5 M7}
set west_pin_layers {M4 M6}

# power grid
set bump_pitch 50.0
set bump_pad 16.0
set grid_rail_width 0.018
set grid_straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  M7 {width 0.544 spacing 2.156 pitch 5.4 offset 2.0}
}
# The bank grid's M7 pairs stand every 2.7 um, twice as dense as the core
# grid's: at 5.4 um, sign-off read 1.75% of VDD drop at u_bank3 against 1.6%,
# all of it from the banks' own current (the grid stage of top run 17, solved
# by sign-off's script with the banks' 44.9 mW alone, read the same 1.75%),
# and at 2.7 um the same solve read 1.27%.
set bank_m7_strap {width 0.544 spacing 0.806 pitch 2.7 offset 1.0}
# M8 and M9 form a mesh of VDD and VSS pairs every 5 um, so a pad covers three
# straps of its net. Pairs at the 50 um bump pitch left 40 mV in these layers.
set bump_strap_width 1.6
set bump_strap_spacing 0.9
set bump_strap_pitch 5.0
# Edge pins keep room for a via anywhere on them: half of the longest pad that
# lands on an M5 or M7 pin (VIA56 and VIA67, 0.054 um), to which pdngen adds
# its 0.072 um wide-metal spacing.
set pin_via_reach 0.027
# South pins keep this far from the edge of a strap on their own layer.
set strap_pin_clearance 0.15

# scan
set scan_chains 8
set asynchronous_inputs {rst_n}
set scan_flops {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
# The latch at a top segment's end drives the long wire to its scan_out port
# from the falling edge. DLLx1 missed by 124 ps at global route when that wire
# went to a bank's scan_in[0].
set lockup_latch DLLx3_ASAP7_75t_L

# placement
set place_density 0.55
set place_setup_margin 50
set response_repeater BUFx6f_ASAP7_75t_L

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M6
