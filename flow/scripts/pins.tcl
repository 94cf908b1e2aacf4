# PIN PLACEMENT
# Capture in on the west edge, records out on the east edge, clocks, resets and test on the south
# edge under the domains that they serve.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

# The core group goes between the two pairs of south context macros, which lie flush with that
# edge: east of the reorder half and west of the framing half.
set reorder_east 0
set framing_west $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_context_store* [$inst getName]]} {
    set box [$inst getBBox]
    if {[string match *u_ctx_0* [$inst getName]] || [string match *u_ctx_1* [$inst getName]]} {
      set reorder_east [expr {max($reorder_east, double([$box xMax]) / $dbu)}]
    } else {
      set framing_west [expr {min($framing_west, double([$box xMin]) / $dbu)}]
    }
  }
}

proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

# CAPTURE
set_io_pin_constraint -region left:* \
  -pin_names [get_ports {cap_tvalid cap_tlast cap_tkeep[*] cap_tuser[*] cap_tdata[*]}]

# RECORDS
set_io_pin_constraint -region right:* \
  -pin_names [get_ports {rec_tvalid rec_tready rec_tdata[*]}]

# RX DOMAIN, SOUTH-WEST
set_io_pin_constraint -region bottom:[span 2 $::env(WEST_STRIP)] -group -order \
  -pin_names [get_ports {rx_rst_n rx_clk}]

# CORE DOMAIN AND TEST, SOUTH CENTRE
set centre_start [expr {min(max($reorder_east + 4, $die_width / 2 - 30), $framing_west - 44)}]
set_io_pin_constraint -region bottom:[span $centre_start [expr {$centre_start + 40}]] -group -order \
  -pin_names [get_ports {scan_in[*] scan_mode core_rst_n core_clk scan_clk scan_en scan_out[*]}]

# REC DOMAIN, SOUTH-EAST
set_io_pin_constraint -region bottom:[span [expr {$die_width - $::env(EAST_STRIP)}] [expr {$die_width - 2}]] -group -order \
  -pin_names [get_ports {rec_clk rec_rst_n}]
