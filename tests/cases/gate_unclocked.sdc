# Placed-design gate case: axi_clk removed

# Remove axi_clk after the functional constraints, so that its registers are
# unclocked and the register port's outputs unconstrained
source constraints/mbrc_func.sdc
delete_clock [get_clocks axi_clk]
