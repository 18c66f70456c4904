# Settings of the channel partition, by stage

# floorplan
# Outline from the synthesis with EB_DEPTH = 6 (16,355 cells):
#
#   synthesized cells                                   2456.6 um2
#   scan swap, 4025 flops x 0.0729                       293.4
#   port buffers, 1247 ports x 0.0729 (BUFx2)             90.9
#   cells to place                                      2840.9
#   core at 54%                                         5260.9
#
# The width comes from the top's row, which must hold four partitions and
# four data SRAM columns across the 5:1 outline (see the top's settings).
# A die 78.624 um wide leaves a core 77.76 um wide, which needs 67.66 um of
# height for 5260.9 um2. That rounds up to 251 rows of 0.27 um, so the core
# is 77.76 x 67.77 um (5269.8 um2, 53.9%) and the die 78.624 x 68.85 um.
# The width is a whole number of 0.432 um (site and M5 pitch) and the
# height whole rows plus the core margins, so rows and tracks fit without
# snapping.
array set floorplan_settings {
    width 78.624
    height 68.85
    margin_x 0.432
    margin_y 0.54
    site asap7sc7p5t
    utilization_target 54
    pin_layer_north M5
    pin_layer_south M5
    pin_layer_west M4
    corner_keepout 1.0
}

# The data SRAM beside the partition has 512 data pins on M4 along its west
# edge, 0.048 um apart, and the 3.6 um gap can't take their wires up and down
# alone. The partition leaves M4 to M6 to the top in a 10 um strip along its
# east edge, so those wires can turn there, and routes its own cells in the
# strip on M2 and M3. The margin keeps the edge pins reachable. A 6 um strip
# left 3,597 tracks of overflow at the top, most of them beside it.
set floorplan_settings(top_channel_width) 10.0
set floorplan_settings(top_channel_margin) 2.0
set floorplan_settings(top_channel_layers) {M4 M5 M6}
set tap_settings(master) TAPCELL_ASAP7_75t_R
set tap_settings(distance) 25

# scan
array set scan_settings {
    chains 4
    lockup_master DLLx1_ASAP7_75t_R
    output_buffer BUFx2_ASAP7_75t_R
    band 2.16
    end_exclude {*sync*stage1*}
    last_tree dfi_clk
}

# views for the top
set abstract_settings(bloat_factor) 0
set abstract_settings(closed_layers) {M1 M2 M3}
set abstract_settings(channel_closed_layers) {M4 M5}

# grid
array set grid_settings {
    pin_layers M6
    rail_width 0.018
    m5_width 0.12 m5_spacing 0.072 m5_pitch 5.4 m5_offset 0.3
    m6_width 0.288 m6_spacing 0.096 m6_pitch 5.4 m6_offset 0.513
}

# placement
# Signals stay on M2 to M5. M6 carries only the supply straps, so the top
# can route across the partition on M6 and M7, which the wiring from the
# data SRAM's lower pins needs beside the 3.6 um gap.
array set place_settings {
    density 0.62
    seed 1
    signal_layers M2-M5
    clock_layers M4-M5
    port_buffer BUFx2_ASAP7_75t_R
    case_ports {test_mode scan_en}
    setup_margin 0
    dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
}

# spares
# One cluster of 15 LVT cells at the centre of each cell of a 5 x 5 grid over
# the core (the plan, section Spare cells). Each cell sits as near its
# cluster's centre as the rows allow, within the reach below.
source [file join [file dirname [info script]] .. spare_cells.tcl]
set spare_settings(reach) 8.0
set spare_settings(grids) {{0.432 0.54 78.192 68.31 5 5}}
set spare_settings(points) {}

# clock tree
# The slew aim is at SS, where edges are about half again as slow as the
# typical ones that the clock-pin limit of 60 ps is read at.
array set cts_settings {
    wire_layer M5
    buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    root_buffer BUFx16f_ASAP7_75t_L
    max_skew 25
    max_slew 60
    ndr half
    setup_margin 0
    hold_margin 10
    hold_cells {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}
}
set cts_settings(fixed_cells) {u_rx_clock_mux.*}

# routing
# Slew and load are repaired once more on the routed wires, with the case
# analysis off, since the earlier repairs see no slew on the scan_en and
# test_mode trees (ten SE pins of u_cfg_sync at 351 ps against 320 in the
# first run of the 4.0 sources).
# The flow's timing reads the partition's setup more pessimistically than
# sign-off, so the ECO keeps no setup margin (runs/correlation.rst, ECO
# margins). Its hold reads at most 1.9 ps better than sign-off's, but hold
# inside a partition reads a few ps worse across both levels than alone, so
# the ECO keeps 5 ps.
array set route_settings {
    adjustment 0.25
    congestion_iterations 100
    end_iteration 64
    cleanup_rounds 2
    eco_rounds 3
    eco_setup_margin 0
    eco_hold_margin 5
    eco_slew_buffer BUFx2_ASAP7_75t_R
    eco_repair_design 1
    repair 1
}

# A metal-only change takes a spare only where its estimated stage fits the
# slack at the pins it edits with the goal's 10 ps of setup left over: about
# 20 ps for the gate and the plan's wire cost per um behind an x1 or x2
# drive at SS.
set route_settings(spare_stage_delay) 20
set route_settings(spare_wire_cost) {1 0.93 2 0.52}
set route_settings(spare_setup_margin) 10
set route_settings(spare_tie_reach) 20

# extraction
# Cut resistance in ohms for the routed extraction, the kit's values from
# setRC.tcl and 6.3 on V9, as sign-off's extraction takes them.
set route_settings(cut_resistance) {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# fill
set fill_settings(cells) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
