# Mantova-BRC clocks and port budgets

# Times in ps, capacitance in fF. mbrc_func.sdc and mbrc_shift.sdc set
# sdc_mode before they source this file.
source /opt/signoff/sdc.tcl

if {$sdc_mode eq "shift"} {
    set core_period 10000
    set axi_period 10000
    set rx_period 10000
} else {
    # The 1.1 GHz grade sets MBRC_CORE_PERIOD to 909. axi_clk stays core_clk
    # divided by two and the lane clocks a quarter of core_clk.
    set core_period 1000
    if {[info exists ::env(MBRC_CORE_PERIOD)]} {
        set core_period $::env(MBRC_CORE_PERIOD)
    }
    set axi_period [expr {2 * $core_period}]
    set rx_period [expr {4 * $core_period}]
}
set lanes {0 1 2 3}

# core_clk and axi_clk
# Both come from one generator, axi_clk divided by two with edges aligned, so
# paths between them are timed as usual.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks axi_clk]
set_clock_uncertainty -hold 10 [get_clocks axi_clk]

# rx_clk0 to rx_clk3
foreach lane $lanes {
    create_clock -name rx_clk$lane -period $rx_period [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 120 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold 10 [get_clocks rx_clk$lane]
}

# Scan enable
if {$sdc_mode eq "shift"} {
    # Shift mode holds scan_en high, so only the scan paths are timed
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional mode holds scan_en low, so the scan paths are not timed
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
# The macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells {*/fakeregfile_32x46 */fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Lanes
# They are source-synchronous, so their delays count from rx_clk at the pin.
# Shift mode has no such budget and takes the mean arrival like the rest.
foreach lane $lanes {
    set lane_ports [get_ports "lane${lane}_*"]
    if {$sdc_mode eq "shift"} {
        set lane_clock [at_mean_arrival rx_clk$lane]
    } else {
        set lane_clock [list -clock rx_clk$lane]
    }
    set_input_delay {*}$lane_clock -max 1600 $lane_ports
    set_input_delay {*}$lane_clock -min 400 $lane_ports
}

# Trigger
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 500 [get_ports trig_*]
set_input_delay {*}$core_outside -min 0 [get_ports trig_*]

# Output stream
set_output_delay {*}$core_outside -max 450 [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]

# AXI4-Lite
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi_outside -max 1000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan ports
# Chains 0 to 7 run on core_clk, chain 8 on axi_clk and chains 9 to 12 on
# rx_clk0 to rx_clk3. The tester gets a fifth of each period at both ends.
set scan_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk axi_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12} clock $scan_clocks {
    set outside [at_mean_arrival $clock]
    set budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$outside -max $budget [get_ports "scan_in[$chain]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in[$chain]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out[$chain]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out[$chain]"]
}

# Resets
# Each reset port is asserted asynchronously and released through the reset
# synchronizer of its domain. The input delay only names the domain; the
# bound that counts is the 800 ps maximum delay below.
set reset_ports [get_ports {core_rst_n axi_rst_n rx_rst_n*}]
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$axi_outside 0 [get_ports axi_rst_n]
foreach lane $lanes {
    set_input_delay {*}[at_mean_arrival rx_clk$lane] 0 [get_ports rx_rst_n$lane]
}
# Asynchronous reset inputs, bounded instead of timed against a clock
set_max_delay 800 -ignore_clock_latency -from $reset_ports
# Reset release is resolved by the synchronizers, not by hold
set_false_path -hold -from $reset_ports

# Crossings into synchronizers
# Gray pointers, flush and status bits cross between core_clk and the lane
# clocks through two-flop synchronizers only. Each crossing is bounded to
# 800 ps from launch to the first stage, and hold is left to the synchronizer.
# The synchronizer inside each reset synchronizer (its instance u_sync) takes
# a flop of its own domain and stays out of this set.
set first_stages [get_pins -hierarchical *stage1_q*/D -filter "full_name !~ *.u_sync.stage1_q*"]
foreach lane $lanes {
    # Asynchronous crossing from rx_clk into a synchronizer, bounded for the Gray pointers
    set_max_delay 800 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to $first_stages
    # Asynchronous crossing from rx_clk, no hold relation
    set_false_path -hold -from [get_clocks rx_clk$lane] -to $first_stages
}
# Asynchronous crossing from core_clk into the lane synchronizers, bounded for the Gray pointers
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
# Asynchronous crossing from core_clk, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to $first_stages
