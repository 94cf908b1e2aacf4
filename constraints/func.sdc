# CLOCKS
create_clock -name core_clk -period 1024 [get_ports core_clk]
create_clock -name rx_clk -period 1280 [get_ports rx_clk]
create_clock -name rec_clk -period 1000 [get_ports rec_clk]

set_clock_uncertainty -setup 30.72 [get_clocks core_clk]
set_clock_uncertainty -setup 38.4 [get_clocks rx_clk]
set_clock_uncertainty -setup 30 [get_clocks rec_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode: the root muxes pass the functional clocks and every scan flop takes D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The chip holds the scan inputs low outside test. scan_out needs no line here, because it is gated
# by scan_mode in the layout.
set_case_analysis 0 [get_ports {scan_in[*]}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and regfile views are typical only, so their arcs get twice the cell derate.
set typical_macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late 1.10 -cell_delay $typical_macros

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {rec_tvalid rec_tdata[*]}]

# CAPTURE INPUT
source /opt/signoff/sdc.tcl
set capture_ports [get_ports {cap_tvalid cap_tdata[*] cap_tkeep[*] cap_tlast cap_tuser[*]}]
set rx_arrival [at_mean_arrival rx_clk]
set_input_delay {*}$rx_arrival -min 0 $capture_ports
set_input_delay {*}$rx_arrival -max 512 $capture_ports

# RECORD OUTPUT
set rec_arrival [at_mean_arrival rec_clk]
set_input_delay {*}$rec_arrival -min 0 [get_ports rec_tready]
set_input_delay {*}$rec_arrival -max 500 [get_ports rec_tready]
set_output_delay {*}$rec_arrival -min 0 [get_ports {rec_tvalid rec_tdata[*]}]
set_output_delay {*}$rec_arrival -max 500 [get_ports {rec_tvalid rec_tdata[*]}]

# INGRESS FIFO CROSSINGS
# Every crossing is a register in one domain feeding the first stage of a sync_cell in the other,
# with nothing between. Each bound is one period of the destination clock, so that the bits of a
# Gray word, or a flush level, land in one sample window whatever the clock phase. Hold has no
# meaning between asynchronous clocks, and the synchronizer absorbs an early arrival. The bounds
# name only the synchronizer inputs, because synthesis merges a Gray register's top bit with the
# binary count's, and the surviving flop may carry either name.

# Write pointer, Gray coded, rx_clk to core_clk.
set_max_delay 1024 -ignore_clock_latency -to [get_pins u_ingress_fifo.u_write_gray_sync.stage1_q*/D]
# Asynchronous clocks: no hold check on the write pointer crossing.
set_false_path -hold -to [get_pins u_ingress_fifo.u_write_gray_sync.stage1_q*/D]

# Overflow event count, Gray coded, rx_clk to core_clk.
set_max_delay 1024 -ignore_clock_latency -to [get_pins u_ingress_fifo.u_overflow_gray_sync.stage1_q*/D]
# Asynchronous clocks: no hold check on the overflow count crossing.
set_false_path -hold -to [get_pins u_ingress_fifo.u_overflow_gray_sync.stage1_q*/D]

# Flush request and acknowledge levels of the write side, rx_clk to core_clk.
set_max_delay 1024 -ignore_clock_latency -to [get_pins u_ingress_fifo.u_write_flush_sync.stage1_q*/D]
# Asynchronous clocks: no hold check on the write side flush levels.
set_false_path -hold -to [get_pins u_ingress_fifo.u_write_flush_sync.stage1_q*/D]

# Read pointer, Gray coded, core_clk to rx_clk.
set_max_delay 1280 -ignore_clock_latency -to [get_pins u_ingress_fifo.u_read_gray_sync.stage1_q*/D]
# Asynchronous clocks: no hold check on the read pointer crossing.
set_false_path -hold -to [get_pins u_ingress_fifo.u_read_gray_sync.stage1_q*/D]

# Flush request and acknowledge levels of the read side, core_clk to rx_clk.
set_max_delay 1280 -ignore_clock_latency -to [get_pins u_ingress_fifo.u_read_flush_sync.stage1_q*/D]
# Asynchronous clocks: no hold check on the read side flush levels.
set_false_path -hold -to [get_pins u_ingress_fifo.u_read_flush_sync.stage1_q*/D]

# EGRESS FIFO CROSSINGS
# Same structure and reasoning as the ingress FIFO.

# Write pointer, Gray coded, core_clk to rec_clk.
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_egress_fifo.u_write_gray_sync.stage1_q*/D]
# Asynchronous clocks: no hold check on the write pointer crossing.
set_false_path -hold -to [get_pins u_egress_fifo.u_write_gray_sync.stage1_q*/D]

# Flush request and acknowledge levels of the write side, core_clk to rec_clk.
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_egress_fifo.u_write_flush_sync.stage1_q*/D]
# Asynchronous clocks: no hold check on the write side flush levels.
set_false_path -hold -to [get_pins u_egress_fifo.u_write_flush_sync.stage1_q*/D]

# Read pointer, Gray coded, rec_clk to core_clk.
set_max_delay 1024 -ignore_clock_latency -to [get_pins u_egress_fifo.u_read_gray_sync.stage1_q*/D]
# Asynchronous clocks: no hold check on the read pointer crossing.
set_false_path -hold -to [get_pins u_egress_fifo.u_read_gray_sync.stage1_q*/D]

# Flush request and acknowledge levels of the read side, rec_clk to core_clk.
set_max_delay 1024 -ignore_clock_latency -to [get_pins u_egress_fifo.u_read_flush_sync.stage1_q*/D]
# Asynchronous clocks: no hold check on the read side flush levels.
set_false_path -hold -to [get_pins u_egress_fifo.u_read_flush_sync.stage1_q*/D]

# RESETS
# Each reset input is asynchronous and enters its own domain only through a three-flop reset_sync.
# A zero input delay on the domain clock gives the port an arrival, so that the bound below has a
# path to act on. The wire to the first stage is bounded by one period of that domain.
set_input_delay 0 {*}[at_mean_arrival core_clk] [get_ports core_rst_n]
set_input_delay 0 {*}$rx_arrival [get_ports rx_rst_n]
set_input_delay 0 {*}$rec_arrival [get_ports rec_rst_n]

# Bounded by one core_clk period.
set_max_delay 1024 -ignore_clock_latency -from [get_ports core_rst_n]
# The first stage of the reset synchronizer resolves any hold violation of the asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]

# Bounded by one rx_clk period.
set_max_delay 1280 -ignore_clock_latency -from [get_ports rx_rst_n]
# The first stage of the reset synchronizer resolves any hold violation of the asynchronous input.
set_false_path -hold -from [get_ports rx_rst_n]

# Bounded by one rec_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rec_rst_n]
# The first stage of the reset synchronizer resolves any hold violation of the asynchronous input.
set_false_path -hold -from [get_ports rec_rst_n]
