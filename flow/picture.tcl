# Picture of a layout from its DEF; the open viewer draws it offscreen

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]

# display controls to turn off
set options {}
if {[info exists ::env(HIDDEN)]} {
    foreach control $::env(HIDDEN) { lappend options -display_option [list $control false] }
}

# routing and cut layers to draw, all of them when none are named
if {[info exists ::env(LAYERS)] && $::env(LAYERS) ne ""} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} continue
        lappend options -display_option [list Layers/[$layer getName] [expr {[$layer getName] in $::env(LAYERS)}]]
    }
}

# window across the named blocks, over the whole height of the die
set area {}
if {[info exists ::env(BLOCKS)] && $::env(BLOCKS) ne ""} {
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set x0 [$die xMax]
    set x1 [$die xMin]
    foreach name $::env(BLOCKS) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "picture: no instance $name in $::env(DEF)" }
        set x0 [expr {min($x0, [[$inst getBBox] xMin])}]
        set x1 [expr {max($x1, [[$inst getBBox] xMax])}]
    }
    set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 1.0}]
    set window [list [expr {max($x0 / $unit - $margin, [$die xMin] / $unit)}] [expr {[$die yMin] / $unit}] \
        [expr {min($x1 / $unit + $margin, [$die xMax] / $unit)}] [expr {[$die yMax] / $unit}]]
    puts "picture: window $window um"
    set area [list -area $window]
}

# or a window given in um
if {[info exists ::env(WINDOW)] && $::env(WINDOW) ne ""} {
    set area [list -area $::env(WINDOW)]
}

save_image {*}$area -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
