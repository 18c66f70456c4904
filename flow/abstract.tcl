# Views of the final partition for the top: LEF abstract and a timing model
# for one mode and corner

source [file join [file dirname [info script]] lib.tcl]

# The top's own SDC gives the drivers, so the model is written without them.
# The derates stay on: the model's setup and hold arcs at the inputs then
# carry the block's own clock and data paths derated, as flat timing sees
# them, while its delay arcs come out plain and the top derates them itself.
# Written without derates, the hold arcs read about 10 ps short at FF.
set ::no_port_drivers 1
set ::clock_tree_built 1
read_libraries
read_db $results/final.odb
set_wire_values
read_spef $results/final.spef
read_constraints
set_propagated_clock [all_clocks]

# One mode and corner a session: with several corners loaded, the fast view
# would take the slow clock to output.
set mode $::env(MODE)
set corner $::env(CORNER)
file mkdir $results/views
write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level $results/views/${level}_${mode}_$corner.lib
# The routing blockages that kept the partition's own wires out of the top's
# channel are no shapes, so they go before the abstract is written, or it
# would block the channel for the top too. Where the top never routes over
# the partition (M1 to M3) the view is closed whole, which keeps it small
# enough for the checks that read every shape. On M4 and M5 the view keeps
# the exact shapes, unbloated, since a grown shape beside a pin reads as a
# foreign wire at the end of the top's wire on that pin. The closed part of
# those layers, inside the channel and the pin margins, goes in afterwards
# (scripts/clean_abstract.py), so that no real shape merges into it.
if {$mode eq "func" && $corner eq "ss"} {
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
    set die [$block getDieArea]
    foreach layer $abstract_settings(closed_layers) {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    set margin [microns $floorplan_settings(top_channel_margin)]
    set closed [open $results/views/${level}.closed w]
    foreach layer $floorplan_settings(top_channel_layers) {
        if {$layer ni $abstract_settings(channel_closed_layers)} continue
        puts $closed [format "%s %.3f %.3f %.3f %.3f" $layer [dbu_to_microns [expr {[$die xMin] + $margin}]] \
            [dbu_to_microns [expr {[$die yMin] + $margin}]] \
            [dbu_to_microns [expr {[$die xMax] - [microns $floorplan_settings(top_channel_width)]}]] \
            [dbu_to_microns [expr {[$die yMax] - $margin}]]]
    }
    close $closed
    write_abstract_lef -bloat_factor $abstract_settings(bloat_factor) $results/views/${level}.lef
}
