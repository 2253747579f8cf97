# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
create_clock -name rck -period 100.0 [get_ports rck]

# The divider register feeds the conv_clk pad directly, so the clock is created on the port and not on the
# register output, where the tree builder cannot handle it.
create_generated_clock -name conv_clk -source [get_ports clk] -divide_by 24 [get_ports conv_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# test_mode is tied low on the board in functional operation, which removes the scan output muxes and the
# reset bypasses.
set_case_analysis 0 [get_ports test_mode]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# Every port budget counts from its clock at the pad (pin timing), so no reference pin is given.

# CONVERTER PORT
set adc_ports [get_ports {adc_data[*] adc_mode}]
set dac_ports [get_ports {dac_data[*] dac_mode}]

set_input_delay -clock conv_clk -max 95.0 $adc_ports
set_input_delay -clock conv_clk -min 0.0 $adc_ports
set_output_delay -clock conv_clk -max 105.0 $dac_ports
set_output_delay -clock conv_clk -min 0.0 $dac_ports

# The ADC word is sampled on clk at cycle 16 after the conv_clk rising edge and changes only at the next one,
# so setup gets 16 clk periods and hold stays at the launching edge.
set_multicycle_path -setup -end 16 -from $adc_ports
set_multicycle_path -hold -end 15 -from $adc_ports

# The DAC registers load at cycle 2 of the converter period and hold for 24 cycles, so the word has 22 clk
# periods to reach the next conv_clk rising edge and changes again 2 cycles after it.
set_multicycle_path -setup -start 22 -to $dac_ports
set_multicycle_path -hold -start 23 -to $dac_ports

# HOST PORT
set host_inputs [get_ports {host_tx_data[*] host_tx_valid host_rx_ready}]
set host_outputs [get_ports {host_rx_data[*] host_rx_valid host_tx_ready}]

set_input_delay -clock hclk -max 18.0 $host_inputs
set_input_delay -clock hclk -min 2.0 $host_inputs
set_output_delay -clock hclk -max 28.0 $host_outputs
set_output_delay -clock hclk -min 0.0 $host_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_data ring_in_frame}]
set ring_outputs [get_ports {ring_out_data ring_out_frame}]

set_input_delay -clock rck -max 45.0 $ring_inputs
set_input_delay -clock rck -min 0.0 $ring_inputs
set_output_delay -clock rck -max 50.0 $ring_outputs
set_output_delay -clock rck -min 0.0 $ring_outputs

# ASYNCHRONOUS INPUTS
set crossing_bound 8.0    ;# just under one clk period

# rst_n asserts every domain reset asynchronously and is released through two-flop synchronizers, so only
# its wire length is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan_en is held low in functional operation and moves only while the clocks are stopped. It reaches clock
# gates of every domain, so it is bounded rather than timed against one clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# HOST FIFOS
# Pointers cross in Gray code, so one bit moves at a time and the bound keeps the bits of one step together.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {*u_tx_fifo.wr_gray*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {*u_tx_fifo.wr_gray*}] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {*u_tx_fifo.rd_gray*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {*u_tx_fifo.rd_gray*}] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {*u_rx_fifo.wr_gray*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {*u_rx_fifo.wr_gray*}] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {*u_rx_fifo.rd_gray*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {*u_rx_fifo.rd_gray*}] -to [get_clocks clk]

# A FIFO entry is written in the same edge as its pointer step, so it is stable for the whole synchronizer
# delay before the reader uses it. The receive words also reach the host_rx_data pads, so their bound is one
# hclk period, from which the 28 ns output budget is taken.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {*u_tx_fifo.memory*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {*u_tx_fifo.memory*}] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_cells {*u_rx_fifo.memory*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {*u_rx_fifo.memory*}] -to [get_clocks hclk]

# REGISTER RING HANDSHAKE
# The request and the acknowledge are levels through two-flop synchronizers. Address, write data and read
# data are held while the level that announces them is high, so they are only bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {*u_ring_port.ring_req* *u_ring_port.ring_we* *u_ring_port.ring_addr* *u_ring_port.ring_wdata*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {*u_ring_port.ring_req* *u_ring_port.ring_we* *u_ring_port.ring_addr* *u_ring_port.ring_wdata*}] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {*u_regs.ring_ack* *u_regs.ring_rdata* *u_regs.ring_error*}] -to [get_clocks rck]
set_false_path -hold -from [get_cells {*u_regs.ring_ack* *u_regs.ring_rdata* *u_regs.ring_error*}] -to [get_clocks rck]

# DOMAIN RESETS
# The ring reset bits assert the clk and hclk resets asynchronously and are released through the reset
# synchronizers of those domains.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {*u_ring_port.clk_reset_request* *u_ring_port.hclk_reset_request*}] -to [get_clocks {clk hclk}]
set_false_path -hold -from [get_cells {*u_ring_port.clk_reset_request* *u_ring_port.hclk_reset_request*}] -to [get_clocks {clk hclk}]

# The synchronized clk reset holds the hclk reset and is reported to the ring through synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {*u_clock_reset.u_clk_reset_sync.q*}] -to [get_clocks {hclk rck}]
set_false_path -hold -from [get_cells {*u_clock_reset.u_clk_reset_sync.q*}] -to [get_clocks {hclk rck}]

# SCAN PATHS
# scan_en stays free in this mode so that shift paths are timed, but a chain that passes from one clock to
# another is not a functional crossing. The chains exist only once they are stitched, so the exceptions
# below apply from that stage of the layout on.
if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
    # The chain heads take their scan input from the host_tx_data pads, and some of them are clk or rck
    # flops. The bound is one hclk period, because it counts from the pads' 18 ns input delay.
    set_max_delay 40.0 -ignore_clock_latency -from [get_ports {host_tx_data[*]}] -to [get_clocks {clk rck}]
    set_false_path -hold -from [get_ports {host_tx_data[*]}] -to [get_clocks {clk rck}]

    # A lockup latch hands a chain to the next clock tree, whose flop may be of another clock.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells scan_lockup_*] -to [get_clocks {clk hclk rck}]
    set_false_path -hold -from [get_cells scan_lockup_*] -to [get_clocks {clk hclk rck}]
}
