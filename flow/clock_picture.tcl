# Picture of one clock tree of a layout: its nets and cells highlighted over the placed cells

# The viewer highlights only with its window open, so this runs under -gui.
# It must leave by exit, also on an error, or make would wait on the window.
# The exit status does not come through, so an error leaves no picture.
if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    read_def $::env(DEF)

    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set port [$block findBTerm $::env(CLOCK)]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no clock port $::env(CLOCK) in $::env(DEF)" }
    set stops [expr {[info exists ::env(STOPS)] ? $::env(STOPS) : {}}]

    # walk from the port through buffers, inverters, clock gates and muxes
    # A register, an SRAM or a partition ends a branch, and so does an
    # instance that STOPS names (a test mux that takes this clock in shift only).
    set queue [list [$port getNet]]
    set trunk {}
    set leaves {}
    set cells {}
    set sinks 0
    set box [$port getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    array set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[info exists seen([$net getName])]} continue
        set seen([$net getName]) 1
        set ends 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set box [$iterm getBBox]
            set bounds [list [expr {min([lindex $bounds 0], [$box xMin])}] [expr {min([lindex $bounds 1], [$box yMin])}] \
                [expr {max([lindex $bounds 2], [$box xMax])}] [expr {max([lindex $bounds 3], [$box yMax])}]]
            set stop [expr {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL)} [$master getName]]}]
            foreach pattern $stops { if {[string match $pattern [$inst getName]]} { set stop 1 } }
            if {$stop} {
                incr ends
                continue
            }
            lappend cells [$inst getName]
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
        incr sinks $ends
        if {$ends} { lappend leaves [$net getName] } else { lappend trunk [$net getName] }
    }
    if {$sinks == 0} { error "clock $::env(CLOCK) reaches no register" }
    puts "clock: $::env(CLOCK) [llength $trunk] trunk nets, [llength $leaves] leaf nets,\
        [llength [lsort -unique $cells]] tree cells, $sinks clock pins"

    # placed cells only, then the tree on top
    foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock {Shape Types/Pins} {Instances/Physical/Fill cell}
                     Misc/Instances/Pins Misc/Instances/Blockages Blockages/Routing} {
        gui::set_display_controls $control visible false
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] in {ROUTING CUT}} { gui::set_display_controls Layers/[$layer getName] visible false }
    }
    foreach name $leaves { gui::highlight_net $name 0 }
    foreach name $trunk { gui::highlight_net $name 1 }
    foreach name [lsort -unique $cells] { gui::highlight_inst $name 1 }

    set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 2.0}]
    set die [$block getDieArea]
    set window [list [expr {max([lindex $bounds 0] / $unit - $margin, [$die xMin] / $unit)}] \
        [expr {max([lindex $bounds 1] / $unit - $margin, [$die yMin] / $unit)}] \
        [expr {min([lindex $bounds 2] / $unit + $margin, [$die xMax] / $unit)}] \
        [expr {min([lindex $bounds 3] / $unit + $margin, [$die yMax] / $unit)}]]
    puts "clock: window $window um"
    file delete -force $::env(IMAGE)
    save_image -area $window -resolution $::env(RESOLUTION) $::env(IMAGE)
    if {![file exists $::env(IMAGE)]} { error "the viewer wrote no $::env(IMAGE)" }
} message]} {
    puts stderr "clock picture: $message"
    exit 1
}
exit
