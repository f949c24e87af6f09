# Mantova-BRC repair of configuration mbrc_compact (data-corruption faults): its limits and goals, unchanged
kind = "block"
kit = "asap7"

# Planned size about 48,000 placed instances; the ceiling is twice that
cells = 96000

[limits]
ir_drop_pct = 2.5

# Signals on M1 to M7
[routing]
top_layer = "M7"

# Power and static IR drop at the slow corner, where the specification's
# targets hold, with the macro power that it assumes
[power]
corner = "SS"
macro_mw = { fakeram7_128x64 = 3.0, fakeram7_64x256 = 6.0, fakeregfile_32x46 = 1.5 }

# Gray pointers: 800 ps from launch to the first synchronizer flop
[timing]
max_delay_ns = 0.8

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# Scan shift at 100 MHz on every clock port
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "rx_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# Lanes are source-synchronous, so their budget counts from rx_clk at the pin
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.4, 1.6]
against = "pin"

[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.45]

# Throughput: one sample per pipe per core cycle, two in all
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.99

# Latency: with zero programmed delay, the marker word's last sample is in the
# output register at most 20 core cycles after the elastic-buffer read of the
# marker word (FIGURE latency_cycles, counted from that read)
[[goal]]
figure = "bench_latency_cycles"
max = 20.0

# The four-channel part's slot: 146.61 x 97.74 um, 3:2, about 70% starting
# utilization with release 1.1's netlist (28.5% less area than 1.1's outline)
[[goal]]
figure = "die_area_um2"
max = 14329.7
