# ECO 3 on release 3.2: the CRC-8 starts at 0xFF (eco/eco3). The design is
# the patched copy of the sources that make writes under build/eco3/src, and
# the layout is release 3.2's routed partition with spare cells rewired in
# metal. Everything else is the partition's own configuration, with the
# project's copy of the locked partition limits unchanged.
include = "signoff/lanecodec_chan.limits.toml"
design = "build/eco3/src/designs/lanecodec_chan.json"

# the build that holds release 3.2's final partition
[vars]
release = "build"

[files]
synth = "build/eco3/lanecodec_chan/synth.v"
def = "build/eco3/lanecodec_chan/final.def"
gds = "build/eco3/lanecodec_chan/final.gds"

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
sdc = ["constraints/lanecodec_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lanecodec_chan.shift.sdc"]

# the top's SRAMs, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# the partition at its own ports: the lane-offset handshake and rx_out across
# each reset, which the top's bench can't see past the top's own requests
[[extra_bench]]
top = "chan_handshake_tb"
files = ["build/eco3/src/tb/lanecodec_ref_pkg.sv", "build/eco3/src/tb/chan_handshake_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3 +rx_ratio=1.2", "+seed=4 +rx_ratio=0.998 +train=1000"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location in the layout flow"

# Port budgets of the partition: each path between the levels is flop to
# flop, and the top's share of it is its clock-to-output, one repeater, the
# wire across the boundary and the skew between the two trees (175 ps, taken
# as 200). The transmit symbols leave through the top's port buffer, so they
# get the top's 600 ps plus that buffer and the skew.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "phy_tx*"
modes = ["func"]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# shift runs at 10 ns, and the same shares scale with the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[coverage.exclude]]
module = "rx_eb"
text = ["default: begin"]
reason = "the halt state register is reset to HALT and loaded only with RUN, HALT or RELEASE, so no input reaches the fourth code"

# the lockup latches between the receive and transmit trees in each chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain moves from the rx_clk tree to the dfi_clk tree"

# clock-domain crossings between rx_clk and dfi_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.offset_ack", "u_cfg_sync.offset_request", "u_rx_eb.halt_ack", "u_rx_eb.halt_request", "u_rx_eb.u_write_pointer.gray"]
reason = "toggle and level handshakes, and the Gray-coded write pointer, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.stage1"]
reason = "the raw receive reset enters only its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rx_eb.rx_in_reset"]
reason = "the receive side's in-reset level, synchronized into dfi_clk to start the halt handshake"

[[crossing]]
scheme = "qualified"
from = ["u_rx_eb.g_entry[*].buffer_mem"]
to = ["u_rx_eb.out_code_err", "u_rx_eb.out_crc_err", "u_rx_eb.out_data"]
reason = "buffer entries are read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "other"
from = ["cfg_lane_offset"]
to = ["u_cfg_sync.lane_offset"]
reason = "held data: the top holds the offsets steady from its request until cfg_ack, and the receive side loads them on the synchronized request toggle; the port is bounded by a crossing delay, so the check sees it as asynchronous and can't trace the toggle"

# A metal-only change: every cell of release 3.2's final partition, fill
# included, stays where it was with its master, and so do the ports, their
# pins and order, the outline, the clock tree and the M6 supply straps with
# the V5 vias under them. M5 carries signals besides its straps, so its
# straps are compared apart (make check-eco-supply).
[frozen]
start = "$release/lanecodec_chan/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6"]

# The ECO's own targets, from its mapping (build/eco3/lanecodec_chan/eco): no
# cell added, removed, resized or moved, and exactly the 36 nets whose pins
# changed routed again. Those are the outputs of the 12 spare inverters used,
# the 12 nets that they now take their input from and that lost the edited
# pins, and the tie nets of the 12 clusters that the spares' inputs left
# (one inverter a cluster, so that each keeps one).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 36
max = 36
