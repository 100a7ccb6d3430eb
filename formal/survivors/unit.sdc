create_clock -name clk -period 709 [get_ports clk]
