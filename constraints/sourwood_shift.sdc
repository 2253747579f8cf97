# CLOCKS
# The tester drives clk, hclk and rck from one 25 MHz source, so the three clocks have the same waveform and
# are timed against each other.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
create_clock -name rck -period 40.0 [get_ports rck]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# Shift mode holds test_mode high, which selects the scan outputs on the host pads and bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports test_mode]

# scan_en is high for the whole shift, which selects the scan inputs and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# PADS
# Every pad is held to the host pad timing against the tester clock at its pin.
set pad_inputs [all_inputs -no_clocks]
set pad_outputs [all_outputs]

set_input_delay -clock clk -max 18.0 $pad_inputs
set_input_delay -clock clk -min 2.0 $pad_inputs
set_output_delay -clock clk -max 28.0 $pad_outputs
set_output_delay -clock clk -min 0.0 $pad_outputs
