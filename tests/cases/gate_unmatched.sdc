# Placed-design gate case: unmatched exceptions

# Add exceptions on a port and a pin that match nothing
source constraints/mbrc_func.sdc
set_false_path -hold -from [get_ports lane9_data*]
set_max_delay 800 -from [get_pins u_missing_unit/q_reg/CLK]
