# The top's functional constraints with a bound that ends at flop outputs,
# where no flat path ends
source [file join [file dirname [info script]] .. .. .. constraints lanecodec.func.sdc]
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_chan0/u_cfg_sync.lane_offset*/QN]
