create_clock -name tree_clk -period 10.0 [get_ports tree_clk]
