# CLOCKS
# The tester shifts on all three clocks together and then pulses exactly one of them for the capture. Each clock
# is timed with itself at the tester period.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
create_clock -name rck -period 40.0 [get_ports rck]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# A path between two clocks is launched by the last shift edge and captured by the capture pulse one tester
# cycle later, and no capture pulses two clocks, so the two clocks never capture on one edge. Setup keeps the
# one-cycle check and only the same-edge hold is removed.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rck]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks rck]
set_false_path -hold -from [get_clocks rck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rck] -to [get_clocks hclk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# Capture holds test_mode high, which keeps the scan outputs on the host pads and the reset synchronizers
# bypassed. scan_en is not held, so that its fall before the capture edge and its rise before the first
# shift-out edge are timed at every scan register and clock gate.
set_case_analysis 1 [get_ports test_mode]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# PADS
# The tester places the edges of the three clocks at the same time of its cycle and strobes every pad
# against that time, so each pad is timed against each clock at its pin. A pad then keeps its hold check
# against the clock of every register that it reaches.
set pad_inputs [all_inputs -no_clocks]
set pad_outputs [all_outputs]

set_input_delay -clock clk -max 18.0 $pad_inputs
set_input_delay -clock clk -min 2.0 $pad_inputs
set_output_delay -clock clk -max 28.0 $pad_outputs
set_output_delay -clock clk -min 0.0 $pad_outputs

foreach test_clock {hclk rck} {
    set_input_delay -clock $test_clock -max 18.0 -add_delay $pad_inputs
    set_input_delay -clock $test_clock -min 2.0 -add_delay $pad_inputs
    set_output_delay -clock $test_clock -max 28.0 -add_delay $pad_outputs
    set_output_delay -clock $test_clock -min 0.0 -add_delay $pad_outputs
}
