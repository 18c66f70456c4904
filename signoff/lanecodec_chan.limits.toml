# Channel partition: limits from the Ukulele-LaneCodec requirements
kind = "block"
kit = "asap7"

# twice the planned 24,000 cells of one partition
cells = 48000

# the 3% static drop per rail is shared: 1.0% inside a partition, 2.0% at the top
[limits]
ir_drop_pct = 1.0

# partitions route on M1 to M6, with their supply pins on M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# crossings between rx_clk and dfi_clk are bounded by one period
[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "dfi_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# the partition outline frozen at RTL freeze: 78.624 x 68.85 um, as the 54% utilization gives it
[[goal]]
figure = "die_area_um2"
max = 5414
