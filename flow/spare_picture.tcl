# Picture of a level's spare clusters, highlighted over its placed cells

# The viewer highlights only with its window open, so this runs under -gui
# and leaves by exit, also on an error. An error leaves no picture.
if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    read_def $::env(DEF)

    set block [ord::get_db_block]
    set flops 0
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            gui::highlight_inst [$inst getName] 1
            incr flops
        } else {
            gui::highlight_inst [$inst getName] 0
            incr gates
        }
    }
    if {$flops + $gates == 0} { error "no spare in $::env(DEF)" }
    puts "spares: $gates gates and ties, $flops flops"

    # cells and blocks only, no wires
    foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock {Shape Types/Pins} {Instances/Physical/Fill cell}
                     Misc/Instances/Pins Misc/Instances/Blockages Blockages/Routing} {
        gui::set_display_controls $control visible false
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] in {ROUTING CUT}} { gui::set_display_controls Layers/[$layer getName] visible false }
    }
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    file delete -force $::env(IMAGE)
    save_image -area [list [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] [expr {[$die xMax] / $unit}] \
        [expr {[$die yMax] / $unit}]] -resolution $::env(RESOLUTION) $::env(IMAGE)
    if {![file exists $::env(IMAGE)]} { error "the viewer wrote no $::env(IMAGE)" }
} message]} {
    puts stderr "spare picture: $message"
    exit 1
}
exit
