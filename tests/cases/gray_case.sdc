# Clocks of the Gray pointer cases

create_clock -name core_clk -period 1000 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 4000 [get_ports rx_clk$lane]
}

# Derates as in the block's constraints
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
