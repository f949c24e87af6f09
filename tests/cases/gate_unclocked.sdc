# Deliberately broken constraints for the placed-design gate: axi_clk is
# removed after the functional constraints, so its registers are unclocked
# and the register-port outputs unconstrained
source constraints/mbrc_func.sdc
delete_clock [get_clocks axi_clk]
