create_clock -name idle_clk -period 10.0 [get_ports idle_clk]
