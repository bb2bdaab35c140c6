s/create_clock -name clk -period 8.333/create_clock -name clk -period 6.0/
