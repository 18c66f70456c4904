# Top outline, partitions, SRAMs and pins

array set fp [array get floorplan_settings]
set width $fp(width)
set height $fp(height)
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $fp(margin_x) $fp(margin_y) [expr {$width - $fp(margin_x)}] [expr {$height - $fp(margin_y)}]] \
    -site $fp(site)
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]

# Every hard block stays upright in R0. The data SRAM's pins, on its west
# edge, so face the gap to its own partition and the channel logic above.
proc fix_macro {name x y} {
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# partitions and SRAMs
for {set c 0} {$c < $fp(channels)} {incr c} {
    set x [expr {$fp(partition_x0) + $c * $fp(partition_pitch)}]
    fix_macro [format $fp(partition) $c] $x $fp(partition_y)
    fix_macro [format $fp(data_sram) $c] [expr {$x + $fp(data_sram_x)}] $fp(data_sram_y)
    fix_macro [format $fp(tag_sram) $c] [expr {$x + $fp(tag_sram_x)}] $fp(tag_sram_y)
}

# The partition's abstract gives its real shapes, so the router would thread
# the top's wires through its own on M1 to M5. The top keeps to M6 and M7
# over a partition, and to M4 and M5 only in the channel that the partition
# leaves along its east edge; a margin at the edges keeps its pins open.
set tech [ord::get_db_tech]
for {set c 0} {$c < $fp(channels)} {incr c} {
    set box [[$block findInst [format $fp(partition) $c]] getBBox]
    set margin [microns $fp(partition_keepout_margin)]
    foreach layer $fp(partition_keepout_layers) {
        set east [$box xMax]
        if {$layer in $fp(partition_channel_layers)} { set east [expr {$east - [microns $fp(partition_channel)]}] }
        odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
            $east [expr {[$box yMax] - $margin}]
    }
    # The partition's vias are not in its view, so the top keeps its M4, and
    # with it its V4, out of the margins where the partition has M4: along
    # the north and south pins and along the west edge. A top via beside the
    # partition's own in the west margin broke the V4 spacing rule.
    foreach layer $fp(partition_edge_layers) {
        foreach {bottom top} [list [$box yMin] [expr {[$box yMin] + $margin}] [expr {[$box yMax] - $margin}] [$box yMax]] {
            odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] + $margin}] $bottom [$box xMax] $top
        }
        odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [expr {[$box xMin] + $margin}] [$box yMax]
    }
}

# pins
set length 0.192
proc put_pin {name layer edge position} {
    global length height width
    set wide [expr {$layer in {M6 M7}}]
    set pitch [expr {$wide ? 0.064 : 0.048}]
    set offset [expr {$layer eq "M4" || $layer eq "M5" ? 0.012 : 0.016}]
    set pin_width [expr {$wide ? 0.032 : 0.024}]
    switch $edge {
        south { place_pin -pin_name $name -layer $layer -location [list [snap $position $pitch $offset] [expr {$length / 2}]] \
                    -pin_size [list $pin_width $length] }
        north { place_pin -pin_name $name -layer $layer -location [list [snap $position $pitch $offset] [expr {$height - $length / 2}]] \
                    -pin_size [list $pin_width $length] }
        west  { place_pin -pin_name $name -layer $layer -location [list [expr {$length / 2}] [snap $position $pitch $offset]] \
                    -pin_size [list $length $pin_width] }
    }
}

# Each PHY pin stands right under the partition pin that it joins, so the
# PHY buses keep the partition's lane order west to east.
proc partition_pin_x {instance pin} {
    set iterm [$instance findITerm $pin]
    set box [$iterm getBBox]
    dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

for {set c 0} {$c < $fp(channels)} {incr c} {
    set partition [$block findInst [format $fp(partition) $c]]
    foreach {inner outer} [list phy_tx_en phy_tx${c}_en phy_rx_valid phy_rx${c}_valid rx_clk rx_clk$c] {
        put_pin $outer $fp(south_layer) south [partition_pin_x $partition $inner]
    }
    for {set i 0} {$i < 336} {incr i} {
        put_pin "phy_tx${c}_sym\[$i\]" $fp(south_layer) south [partition_pin_x $partition "phy_tx_sym\[$i\]"]
        put_pin "phy_rx${c}_sym\[$i\]" $fp(south_layer) south [partition_pin_x $partition "phy_rx_sym\[$i\]"]
    }
    set x [expr {$fp(partition_x0) + $c * $fp(partition_pitch)}]
    put_pin phy_err$c $fp(south_layer) south [expr {$x + 0.5}]

    # scheduler pins above the channel, partition to SRAM, on two layers in turn
    set names {}
    foreach port [$block getBTerms] {
        if {[string match "sch_*${c}_*" [$port getName]] || [$port getName] eq "sch_fault$c"} { lappend names [$port getName] }
    }
    set names [lsort -dictionary $names]
    set span [expr {$fp(data_sram_x) + [dbu_to_microns [[[$block findInst [format $fp(data_sram) $c]] getMaster] getWidth]]}]
    set step [expr {($span - 2 * $fp(corner_keepout)) / ([llength $names] - 1)}]
    set position [expr {$x + $fp(corner_keepout)}]
    set index 0
    foreach name $names {
        put_pin $name [lindex $fp(north_layers) [expr {$index % 2}]] north $position
        set position [expr {$position + $step}]
        incr index
    }
}

# the clock enters at the middle of the south edge
put_pin dfi_clk $fp(south_layer) south [expr {$width / 2}]

# Resets and test pins stand on the west edge level with the band, where
# their port buffers and the top's chain ends are placed. They keep release
# 2.1's places, centred on the band as it was before the partitions moved up.
set west [list dfi_rst_n rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n test_mode scan_en scan_clk]
for {set i 0} {$i < 16} {incr i} { lappend west "scan_in\[$i\]" "scan_out\[$i\]" }
set position [expr {($fp(west_pins_y) + $height) / 2 - [llength $west] * 0.2}]
set index 0
foreach name $west {
    put_pin $name [lindex $fp(west_layers) [expr {$index % 2}]] west $position
    set position [expr {$position + 0.4}]
    incr index
}
