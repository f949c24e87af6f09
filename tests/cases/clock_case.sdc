# Clocks of the clock tree case

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks axi_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 4000 [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 120 [get_clocks rx_clk$lane]
}
set_clock_uncertainty -hold 10 [all_clocks]

# Derates as in the block's constraints
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
