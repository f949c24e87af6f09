# Mantova-BRC low-power revision: release 1.1's function with gated macro
# clocks, laid out anew in release 1.1's slot
include = "signoff/mbrc_lp_fix.limits.toml"
design = "build/lp/design.json"

# axi_clk is core_clk divided by two with its edges aligned, timed together
related_clocks = [["axi_clk", "core_clk"]]

[files]
synth = "build/lp/synth/mbrc.v"
def = "build/lp/flow/final/mbrc.def"
gds = "build/lp/flow/final/mbrc.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mbrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbrc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Port environment of both modes, as the integration notes state
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan ports carry no functional budget; a fifth of the period is left to the tester
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# Shift mode runs every clock at 10 ns, so the functional budgets are kept as a floor
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.4, 0.5]
output_ns = [0.0, 0.45]


# Register addresses are word addresses, so the two byte-address bits are not read
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite byte address bits 1 and 0 are ignored, as the specification's register interface says"

# Crossings between the lane clocks and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic*.rd_gray_q", "u_elastic*.state_q", "u_lane_rx*.held_q", "u_lane_rx*.overflow_q", "u_lane_rx*.wr_gray_q"]
reason = "Gray write and read pointers, the flush request and hold of the four-phase flush handshake, and the overflow toggle, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n*"]
to = ["u_elastic*.u_lane_reset_sync.catch_q", "u_lane_rx*.u_reset_sync.catch_q"]
reason = "a lane reset is caught asynchronously on its own side and on the core side of its elastic buffer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.catch_q", "u_lane_rx*.u_reset_sync.catch_q"]
reason = "the core reset is caught asynchronously in the core domain and on the write side of every elastic buffer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset.catch_q"]
reason = "the register reset is caught asynchronously in the register domain"

# The revision drops into release 1.1's slot: the same outline, ports and
# pin shapes; cells, macros, clock trees and wires are placed anew
[frozen]
start = "build/eco1/flow/final/mbrc.def"
keep = ["ports", "pins", "outline"]
reason = "the low-power revision is a drop-in for the 1.1 configuration's abstract; cells, macros, clock trees and wires are placed anew"
