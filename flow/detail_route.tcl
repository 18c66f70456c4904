# Detailed route stage

source [file join [file dirname [info script]] lib.tcl]

load_scenes 5_1_grt global_routing
array set pl [array get place_settings]
array set rt [array get route_settings]
set_routing_layers -signal $pl(signal_layers) -clock $pl(clock_layers)
set_global_routing_layer_adjustment $pl(signal_layers) $rt(adjustment)

lassign [split $pl(signal_layers) -] bottom top
set reports $results/reports
file delete -force $reports/5_2_route_drc.rpt
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $rt(end_iteration) -verbose 1

# Violations that the router leaves after its last iteration are nets caught
# in one knot. Their wires are taken up and laid again from fresh guides, with
# the rest of the layout as it stands.
proc violating_nets {report} {
    set nets {}
    if {![file exists $report]} { return $nets }
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach name [regexp -all -inline {net:(\S+)} $line] {
            if {![string match net:* $name]} { lappend nets $name }
        }
    }
    close $file
    lsort -unique $nets
}
set block [ord::get_db_block]
for {set round 1} {$round <= $rt(cleanup_rounds)} {incr round} {
    set names [violating_nets $reports/5_2_route_drc.rpt]
    if {![llength $names]} break
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    puts "route: cleanup $round lays [llength $names] nets again"
    file delete -force $reports/5_2_route_drc.rpt
    detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_end_iter $rt(end_iteration) -verbose 1
}

save_stage 5_2_route
