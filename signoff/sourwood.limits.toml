kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "conv_clk"
modes = ["func"]
period_ns = 208.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "rck"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["capture"]
optional = true
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["adc_data*", "adc_mode"]
modes = ["func"]
input_ns = [0.0, 95.0]
against = "pin"

[[timing.port]]
name = ["dac_data*", "dac_mode"]
modes = ["func"]
output_ns = [0.0, 105.0]
against = "pin"

[[timing.port]]
name = ["host_tx_data*", "host_tx_valid", "host_rx_ready"]
modes = ["func"]
input_ns = [2.0, 18.0]
against = "pin"

[[timing.port]]
name = ["host_rx_data*", "host_rx_valid", "host_tx_ready"]
modes = ["func"]
output_ns = [0.0, 28.0]
against = "pin"

[[timing.port]]
name = ["ring_in_data", "ring_in_frame"]
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = ["ring_out_data", "ring_out_frame"]
modes = ["func"]
output_ns = [0.0, 50.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 18.0]
output_ns = [0.0, 28.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["capture"]
optional = true
input_ns = [2.0, 18.0]
output_ns = [0.0, 28.0]
against = "pin"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "bench_max_symbol_cycles"
max = 26112

[[goal]]
figure = "bench_max_residual_cycles"
max = 9

[[goal]]
figure = "die_area_um2"
max = 8726116
