# ECO 3 on release 3.2, at the top: release 3.2's final top with the ECO'd
# partition (eco/eco3) as its block. The design is the patched copy of the
# sources under build/eco3/src. Everything else is the top's own
# configuration, with the project's copy of the locked top limits unchanged.
include = "signoff/lanecodec.limits.toml"
design = "build/eco3/src/design.json"

# the build that holds release 3.2's final top
[vars]
release = "build"

[files]
synth = "build/eco3/lanecodec/synth.v"
def = "build/eco3/lanecodec/final.def"
gds = "build/eco3/lanecodec/final.gds"

# Margin goals from release 3.0. The top closed release 2.1 at +4.7 ps of
# setup and +0.1 ps of hold, so any later change could fail where the flow
# does not look. Each level keeps 10 ps of setup and 5 ps of hold in every
# mode and corner, and flat timing across both levels is held to the same.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[mode]]
name = "func"
sdc = ["constraints/lanecodec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lanecodec.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "lanecodec_chan"
lef = "build/eco3/lanecodec_chan/lanecodec_chan.lef"
gds = "build/eco3/lanecodec_chan/final.gds"
lib = { slow = "build/eco3/lanecodec_chan/lanecodec_chan_ss.lib", typical = "build/eco3/lanecodec_chan/lanecodec_chan_tt.lib", fast = "build/eco3/lanecodec_chan/lanecodec_chan_ff.lib" }
report = "build/signoff/lanecodec_chan_eco3/report.json"

[[inserted]]
hold = { scan_en = 0, "u_chan*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location in the layout flow, so the top's chain flops now drive the partitions' scan inputs; with scan_en low the partitions ignore those inputs, as the partition's own proof holds them"

# scan ports are quiet in the functional mode and get a token budget there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clocks, resets and test pins: drivers and loads only
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
optional = true

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[coverage.exclude]]
module = "rx_eb"
text = ["default: begin"]
reason = "the halt state register is reset to HALT and loaded only with RUN, HALT or RELEASE, so no input reaches the fourth code"

# the lockup latches where a chain moves between clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain moves from an rx_cap tree to the dfi_clk tree or into a partition"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["dfi_rst_n"]
to = ["u_dfi_reset_sync.stage1"]
reason = "the raw dfi reset enters only its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rx_cap*.u_rx_reset_sync.stage*"]
reason = "each channel's receive reset, synchronized on its rx_clk and brought to dfi_clk through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rx_rst*_n"]
to = ["u_chan*.rx_rst_n", "u_rx_cap*.u_rx_reset_sync.stage*"]
reason = "the raw receive reset goes to the top's synchronizer and to the partition, which synchronizes it inside; the partition's own crossing check covers that synchronizer"

[[crossing]]
scheme = "other"
from = ["u_rx_cap*.rx_valid", "u_rx_cap*.rx_sym"]
to = ["u_chan*.phy_rx_valid", "u_chan*.phy_rx_sym"]
reason = "one clock: rx_cap and the partition's word-pair register both run on the channel's rx_clk; the partition's view lists both modes' clocks on these pins, so the pin reads as two domains"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*_*"]
to = ["u_chan*.scan_in"]
reason = "scan links into the partitions, which shift on the one dfi_clk trunk"

[[crossing]]
scheme = "other"
from = ["u_cfg_dec*.cfg_lane_offset"]
to = ["u_chan*.cfg_lane_offset"]
reason = "held data: the offsets stay steady from the request until cfg_ack, and the partition loads them on its synchronized request toggle"

# The top itself does not change: its netlist, ports and clock tree are
# release 3.2's hand-off netlist's. Sign-off refuses a start that is byte for
# byte the final layout, which the top's DEF is by design here, so the
# placement, the base layers and every routing layer are held by make
# check-eco-top instead, which compares the two DEFs byte for byte. From a
# netlist sign-off counts cells added, removed and resized, but not moved
# cells or rerouted nets, which the DEF comparison covers too.
[frozen]
start = "$release/lanecodec/final.v"
keep = ["netlist", "ports", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

