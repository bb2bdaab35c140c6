# Bad input for measure_targets.tcl: a clock-path slew limit that it does not measure
set_max_transition -clock_path 0.5 [get_clocks clk]
