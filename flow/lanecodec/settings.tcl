# Settings of the top, by stage

# floorplan
# Outline from the top's synthesis (23,927 cells, with the partitions and
# the SRAMs as boxes) and the partition's die of 78.624 x 68.85 um:
#
#   own cells                                         4049.9 um2
#   scan swap, 10,232 flops x 0.0729                   745.9
#   port buffers, 5307 ports x 0.0729 (BUFx2)          386.9
#   cells to place                                    5182.7
#   SRAMs, 4 x (33.25 x 46.8 + 14.63 x 6)             6575.5
#   core outside the partitions at 52%               22611.9
#   four partitions                                  21653.0
#   core                                             44264.9
#
# At 5:1 that core takes a die 94.72 um high. 347 rows and the margins give
# 94.77 um, and 1097 x 0.432 um give 473.904 um across, so the core is
# 473.04 x 93.69 um (44319.1 um2) and the top sits at 51.9%.
#
# Across, from the west edge: 2.304 um for the partition's west pins to
# reach the band, then for each channel the partition (78.624), a 3.6 um gap
# in which the data SRAM's lower pins climb to the band, the SRAM (33.25)
# and 2.03 um to the next partition. That is a pitch of 117.504 um (612
# tracks of 0.192, the period of M4 to M7), and the last SRAM ends 3.614 um
# from the east edge. A wider partition would not fit the row, so the
# partition width follows from here and its height from its own area.
#
# Up, from the south edge: the 4.8 um strip for rx_cap, the port buffers,
# the PHY inputs' delay cells and a row of spare clusters, the partition
# (68.85) and a band of 20.58 um up to the core's north edge, which holds
# the channel logic and the tag SRAM. Release 2.1's strip of 3.072 um had
# five free rows, and spare clusters there made channel 0's PHY wiring fail
# global routing. Above 4.8 um the grid builder adds a VDD strap on M7 beside
# partition 0, which lengthens four M8 supply pins of the frozen LEF. The
# data SRAM stands at the north end of its column, 0.73 um under the core
# edge, which leaves 42.6 um of its column free under it for more channel
# logic.
array set floorplan_settings {
    width 473.904
    height 94.77
    margin_x 0.432
    margin_y 0.54
    site asap7sc7p5t
    utilization_target 52
    channels 4
    partition_x0 2.304
    partition_pitch 117.504
    partition_y 4.8
    west_pins_y 71.922
    data_sram_x 82.224
    data_sram_y 46.704
    tag_sram_x 57.6
    tag_sram_y 87.504
    macro_halo 1.0
    north_layers {M5 M7}
    west_layers {M4 M6}
    south_layer M5
    corner_keepout 2.0
}
set floorplan_settings(data_sram) {u_replay%d.u_data_ram.u_ram}
set floorplan_settings(tag_sram) {u_replay%d.u_tag_ram.u_ram}
set floorplan_settings(partition) {u_chan%d}
set floorplan_settings(partition_keepout_layers) {M1 M2 M3 M4 M5}
set floorplan_settings(partition_channel_layers) {M4 M5}
set floorplan_settings(partition_channel) 10.0
set floorplan_settings(partition_keepout_margin) 2.0
set floorplan_settings(partition_edge_layers) {M4}
set tap_settings(master) TAPCELL_ASAP7_75t_R
set tap_settings(distance) 25

# scan
array set scan_settings {
    chains 16
    lockup_master DLLx1_ASAP7_75t_R
    output_buffer BUFx2_ASAP7_75t_R
    band 2.16
    end_exclude {*sync*stage1*}
    last_tree dfi_clk
    chains_each 4
    partitions {u_chan0 u_chan1 u_chan2 u_chan3}
}

# grid
# With M5 straps every 10.8 um the top's rails dropped 2.8% and the tag
# SRAMs, which no M6 strap crossed, 7.2% (sign-off, 72 mW). The M5 straps
# now come every 5.4 um as in the partition, and each SRAM has dense M5 and
# M6 straps down to its M4 pins. Sign-off then still found 4.3% on the last
# rail under each data SRAM, which had no via up, 3.6% at the tag SRAMs,
# fed over one M6 strap to one M7 pair, and 2.2% in the top rows between a
# tag SRAM and the next data SRAM. The data SRAMs' halo is now 0.5 um on
# their south side, the tag SRAMs have two M6 and three M7 pairs of their
# own, and one more M6 pair crosses the top of the band. That gives 1.40%
# on VDD at the tag SRAMs and 1.34% on VSS (122 mW), and cells may again
# stand under the data SRAMs.
array set grid_settings {
    pin_layers M9
    rail_width 0.018
    m5_width 0.12 m5_spacing 0.072 m5_pitch 5.4 m5_offset 0.3
    m6_width 0.288 m6_spacing 0.096 m6_pitch 10.8 m6_offset 0.513
    m7_width 0.544 m7_spacing 0.4 m7_pitch 10.8 m7_offset 2.0
    m8_width 1.6 m8_spacing 2.0 m8_pitch 20.0 m8_offset 9.0
    m9_width 1.6 m9_spacing 2.0 m9_pitch 20.0 m9_offset 4.0
    band_m6_offset 91.3
    cut_pitch_m6_m7 0.078
    cut_pitch_m8_m9 0.114
    extra_layer_rc {M8 8.4e-3 M9 8.9e-3}
    data_sram_halo {1.0 0.5 1.0 1.0}
    sram_m5_width 0.12 sram_m5_spacing 0.072 sram_m5_pitch 2.16 sram_m5_offset 0.5
    sram_m6_width 0.288 sram_m6_spacing 0.096 sram_m6_pitch 5.4 sram_m6_offset 0.8
    tag_sram_halo {1.0 1.0 1.0 1.0}
    tag_m5_width 0.12 tag_m5_spacing 0.072 tag_m5_pitch 2.16 tag_m5_offset 0.5
    tag_m6_width 0.288 tag_m6_spacing 0.096 tag_m6_pitch 2.7 tag_m6_offset 0.8
    tag_m7_width 0.544 tag_m7_spacing 0.4 tag_m7_pitch 5.4 tag_m7_offset 1.0
}

# placement
# No full adder at the top, as at synthesis (the Makefile's
# lanecodec_DONT_USE): repair must not bring one back into an input's cone.
array set place_settings {
    density 0.45
    seed 1
    signal_layers M2-M7
    clock_layers M4-M7
    port_buffer BUFx2_ASAP7_75t_R
    case_ports {test_mode scan_en}
    setup_margin 0
    dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* FAx1_ASAP7*}
}
# Global placement's own repair buffers stay out: the repairs after it add
# back what timing needs (4,700 fewer buffers in the trial, and 0.7 ps more
# setup after the ECO).
set place_settings(keep_repair) 0
# The scheduler's handshakes and the packet fields that the decode reads get
# a strong SLVT buffer. Port buffers are fixed from placement on, so no repair
# can speed them up, and the ready inputs reach the read queue's clock gates,
# which the tree clocks about 200 ps ahead of the registers. On the first
# routed top of the 4.0 sources those paths ended at +1.9 ps in the flow, and
# these buffers alone gave +17.4 ps on that layout. The data bits are named
# one by one, since a port pattern has no ranges.
set strong_inputs {sch_*_ready sch_wr*_valid sch_wr*_tag*}
for {set bit 0} {$bit < 40} {incr bit} { lappend strong_inputs "sch_wr*_data\\\[$bit\\\]" }
set place_settings(strong_input_buffers) [list BUFx4f_ASAP7_75t_SL $strong_inputs]
# The clock gates are SLVT. The read queue's gates take their enables from
# the scheduler's ready inputs through five gates, and the tree clocks them
# about 200 ps ahead of the registers, so a gate's setup time at SS (about
# 60 ps in RVT, 35 in SLVT) binds those paths. They ended at +6.9 to +16.7 ps
# in the flow with SLVT port buffers alone.
set place_settings(clock_gate_master) ICGx1_ASAP7_75t_SL

# spares
# Per channel a 4 x 2 grid over the band above the partition and its gap,
# 2 x 3 under the data SRAM and 3 x 1 in the strip under the partition, and
# three clusters in the strip east of the last data SRAM (the plan, section
# Spare cells).
source [file join [file dirname [info script]] .. spare_cells.tcl]
set spare_settings(reach) 8.0
set spare_settings(grids) {}
for {set channel 0} {$channel < 4} {incr channel} {
    set x0 [expr {2.304 + 117.504 * $channel}]
    set sram [expr {$x0 + 82.224}]
    lappend spare_settings(grids) [list $x0 73.65 [expr {$x0 + 81.224}] 94.23 4 2] \
        [list $sram 3.072 [expr {$sram + 33.25}] 46.204 2 3]
}
for {set channel 0} {$channel < 4} {incr channel} {
    set x0 [expr {2.304 + 117.504 * $channel}]
    lappend spare_settings(grids) [list $x0 0.54 [expr {$x0 + 78.624}] 3.8 3 1]
}
set spare_settings(points) {{472.4 25.0} {472.4 55.0} {472.4 80.0}}

# timing scenes
# From the clock tree on, each mode's port budgets are taken at each corner
# in a session of its own, as sign-off takes them (the record Flow timing
# against sign-off, section Release 3.1).
set scene_settings(budgets_each_corner) 1

# clock tree
# The SRAMs' clock pins are kept off the tree and put on an early branch,
# 80 ps ahead of their channel's registers, so that the clock, not a row of
# delay cells, meets their 50 ps input hold. The tree builder counts the
# partitions' own insertion delay from their timing views.
#
# In shift the rx_cap registers hang off the dfi_clk trunk through their
# test mux, 75 to 125 ps behind its input in flat timing of the routed top.
# That input goes on a branch 280 ps ahead of the mean register, so rx_cap
# shifts early and the PHY inputs need no delay cells for hold in shift. At
# 250 ps sign-off read -5.1 ps of hold at FF on channel 0's inputs, 11 ps
# less than the flow. This leaves scan_clk about 160 ps of skew in shift. A branch only
# 120 ps ahead added about 1,000 hold cells in the strip under the
# partitions, and global routing then failed there.
array set cts_settings {
    wire_layer M5
    buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    root_buffer BUFx16f_ASAP7_75t_L
    max_skew 40
    max_slew 60
    ndr half
    setup_margin 0
    hold_margin 5
    hold_missed_only 1
    early_buffer BUFx4_ASAP7_75t_L
    hold_cells {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}
}
# Hold repair puts a delay cell only where its loads keep 18 ps of setup
# beyond the cell, as the ECO's setup margin below, so that the cells go on
# the short branches of a port register's cone and not on the port paths
# that bind setup. With no margin, the first run of the 4.0 sources put
# cells at the D pin of u_wr_in2.in_lane_offset and on the trunk of
# sch_wrp3_ready, and those paths ended at +4.4 and +2.6 ps in the flow.
set cts_settings(hold_setup_margin) 18
set cts_settings(early_pins) {
    u_replay*.u_data_ram.u_ram/clk 80 own
    u_replay*.u_tag_ram.u_ram/clk 80 own
    u_rx_cap*.u_rx_clk_mux.u_clock_select/B1 280 all
}
# In the functional mode the rx_cap registers of each channel sit behind
# their test mux, which the tree builder balances against the partition's
# rx_clk pin as if the partition had no tree of its own. Its registers then
# came 60 to 80 ps after rx_cap's, at the skew limit. The mux input gets
# buffers until rx_cap lies at most 25 ps ahead of the pin's arrival plus the
# partition's mean inner latency (250 ps at SS, from flat timing of the
# routed layout).
set cts_settings(late_pins) {
    u_rx_cap%d.u_rx_clk_mux.u_clock_select/A1 u_rx_cap%d.* u_chan%d/rx_clk rx_clk%d
}
set cts_settings(late_inner) 250
set cts_settings(late_lead) 25
set cts_settings(late_most) 4
# The registers that take the scheduler's packets and handshakes straight
# from the ports end the top's tightest paths (8 to 15 ps in the flow), with
# 96 ps or more after them.
set cts_settings(late_capture_pins) {
    {u_wr_in*.sch_wr_ready*/CLK u_wr_in*.in_lane_offset*/CLK u_cfg_dec*.latency_next*/CLK
     u_cfg_dec*.latency_pending*/CLK u_cfg_dec*.retry_limit*/CLK u_replay*.read_ptr*/CLK}
    BUFx2_ASAP7_75t_L
}
set cts_settings(fixed_cells) {u_dfi_clk_mux.* u_rx_cap*.u_rx_clk_mux.*}
set cts_settings(root_pitch) 60
# scan_clk enters on the west edge and runs about 240 um along the band to
# the dfi_clk mux, which placement puts near the middle of the row. Release
# 3.0 buffered that way with five BUFx16f every 60 um on signal nets, 171 ps
# at SS once routed, each stage mostly the buffer's own delay. Two buffers
# 120 um apart, the first at the port, on clock nets under the trunk's rule,
# reach the mux's output in 110 ps once routed, which keeps the shift tree
# within 35 ps of the functional one.
set cts_settings(root_ways) {scan_clk}
set cts_settings(root_way_pitch) 120

# routing
# The ECO's margins cover what the flow reads better than sign-off (the
# record Flow timing against sign-off, sections Release 3.0 to 3.2), so that
# sign-off keeps the 10 ps of setup and 5 ps of hold that its goals ask for.
# Setup: up to 6.2 ps on the scheduler's ports, 18 ps. Hold repair pads only
# the ends that miss its margin (eco_hold_missed_only, and hold_missed_only
# in the tree's repair): by default it also padded ends that met the margin,
# 2,291 cells in one round at the routed top of release 3.2's first run,
# many of them on the scheduler's setup paths, while the worst hold did not
# move. The ECO's hold margin is 10 ps, the goal's 5 ps and up to 5 ps that
# the flow reads better at FF. A delay cell left on the trunk of a path
# under the setup margin goes in front of the endpoints behind it that need
# it, at most 10.
array set route_settings {
    adjustment 0.15
    congestion_iterations 100
    end_iteration 64
    cleanup_rounds 2
    eco_rounds 4
    eco_setup_margin 18
    eco_hold_margin 10
    eco_hold_missed_only 1
    eco_slew_buffer BUFx2_ASAP7_75t_R
    eco_repair_design 1
    eco_move_hold_cells 1
    eco_move_most 10
    repair 0
}
set route_settings(eco_hold_pins) {
    u_rx_cap*.rx_sym*/D 10 HB1xp67_ASAP7_75t_R
    u_wr_in*.in_data*/D 10 HB1xp67_ASAP7_75t_R
    u_wr_in*.in_tag*/D 10 HB1xp67_ASAP7_75t_R
    inputs:* 11 HB1xp67_ASAP7_75t_R
}

# A metal-only change takes a spare only where its estimated stage fits the
# slack at the pins it edits, with the setup margin above: about 20 ps for
# the gate and the plan's wire cost per um behind an x1 or x2 drive at SS.
set route_settings(spare_stage_delay) 20
set route_settings(spare_wire_cost) {1 0.93 2 0.52}
# A dropped term joins the nearest cluster's TIELO net, which may then leave
# its cluster by up to this many um of estimated wire.
set route_settings(spare_tie_reach) 20

# extraction
# Cut resistance in ohms for the routed extraction, the kit's values from
# setRC.tcl and 6.3 on V9, as sign-off's extraction takes them.
set route_settings(cut_resistance) {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# fill
set fill_settings(cells) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
