# Bank pin order along the spine edge, north to south
# Each lane's response sits in one block with every byte next to its parity bit.
# The request, miss and fill buses and the controls take the middle, and clk goes
# to the centre of the edge.

proc port_width {name} {
  global block
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match "$name\\\[*" [$bterm getName]]} {
      incr count
    }
  }
  return $count
}

proc bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set lanes [port_width lane_req_valid]
set data_width [expr {[port_width lane_rsp_data] / $lanes}]
set bytes [expr {$data_width / 8}]
set addr_width [expr {[port_width lane_req_addr] / $lanes}]

proc lane_response {lane} {
  global data_width bytes
  set names [list "lane_rsp_take\[$lane\]" "lane_rsp_valid\[$lane\]" \
               "lane_rsp_queued\[$lane\]" "lane_rsp_error\[$lane\]"]
  for {set byte 0} {$byte < $bytes} {incr byte} {
    lappend names {*}[bits lane_rsp_data [expr {$data_width * $lane + 8 * $byte}] 8]
    lappend names "lane_rsp_parity\[[expr {$bytes * $lane + $byte}]\]"
  }
  return $names
}

# north half of the responses
set pin_order {}
for {set lane 0} {$lane < $lanes / 2} {incr lane} {
  lappend pin_order {*}[lane_response $lane]
}

# requests and misses
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend pin_order "lane_req_valid\[$lane\]" "lane_req_ready\[$lane\]"
  lappend pin_order {*}[bits lane_req_domain [expr {2 * $lane}] 2]
  lappend pin_order {*}[bits lane_req_addr [expr {$addr_width * $lane}] $addr_width]
}
lappend pin_order miss_valid miss_take {*}[bits miss_lane 0 [port_width miss_lane]]
lappend pin_order {*}[bits miss_line 0 [port_width miss_line]]

# reset and fills
lappend pin_order rst_n fill_valid {*}[bits fill_lane 0 [port_width fill_lane]]
lappend pin_order fill_beat fill_error fill_config fill_free
for {set byte 0} {$byte < [port_width fill_parity]} {incr byte} {
  lappend pin_order {*}[bits fill_data [expr {8 * $byte}] 8] "fill_parity\[$byte\]"
}

# BIST, injection and ECC status
lappend pin_order bist_start bist_busy bist_done bist_fail
lappend pin_order {*}[bits bist_fail_sram 0 [port_width bist_fail_sram]]
lappend pin_order {*}[bits bist_fail_addr 0 [port_width bist_fail_addr]]
lappend pin_order {*}[bits inject_status 0 [port_width inject_status]]
lappend pin_order ecc_corrected ecc_uncorrected

# scan, with scan_out[i] beside scan_in[i+1] where the top joins them
lappend pin_order scan_en test_mode
for {set chain 0} {$chain < [port_width scan_in]} {incr chain} {
  lappend pin_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# south half of the responses
for {set lane [expr {$lanes / 2}]} {$lane < $lanes} {incr lane} {
  lappend pin_order {*}[lane_response $lane]
}

set pin_order [linsert $pin_order [expr {[llength $pin_order] / 2}] clk]
