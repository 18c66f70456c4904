# Top level: limits from the Ukulele-LaneCodec requirements
kind = "block"
kit = "asap7"

# twice the planned 16,000 cells of the top's own logic
cells = 32000

# the 3% static drop per rail is shared: 2.0% at the top, 1.0% inside a partition
[limits]
ir_drop_pct = 2.0

# top signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_64x28 = 0.8

# crossings between rx_clk and dfi_clk are bounded by one period
[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "dfi_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# scheduler, across the L2 channel: 550 ps in and out
[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# PHY transmit symbols: out 400 ps after dfi_clk
[[timing.port]]
name = "phy_tx*"
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# PHY receive symbols: in 400 ps after rx_clk, 30 ps minimum
[[timing.port]]
name = "phy_rx*"
modes = ["func"]
input_ns = [0.03, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# device error flags: in 450 ps after dfi_clk
[[timing.port]]
name = "phy_err*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# one burst per channel per cycle in either direction, from the sustained workload
[[goal]]
figure = "bench_bursts_per_kcycle"
min = 1000

# scheduler port to PHY port, and PHY port to scheduler port without backlog
[[goal]]
figure = "bench_wr_latency_cycles"
max = 7

[[goal]]
figure = "bench_rd_latency_cycles"
max = 12

# the outline frozen at RTL freeze: 473.904 x 94.77 um at 5:1, as the 52% and 54% utilization give it
[[goal]]
figure = "die_area_um2"
max = 44912
