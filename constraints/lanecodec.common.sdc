# Top: settings shared by both modes

# margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the cells' derate.
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# outside of the ports
# The session that writes the top's timing views sets no_port_drivers, so
# that the models don't count the chip's driver twice.
if {![info exists no_port_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# raw resets
# They are asynchronous to every clock and go only to synchronizers, here
# and inside the partitions, so they take the crossing bound and no hold
# check in both modes.
set resets [get_ports {dfi_rst_n rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
