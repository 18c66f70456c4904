# Functional ECO on a routed top: new cones in, dead gates out, only the
# new cells placed and only the nets whose pins changed routed again

source [file join [file dirname [info script]] lib.tcl]

read_corner_libraries
read_db $::env(START_DATABASE)
source $::env(PATCH)
array set pl [array get place_settings]
array set rt [array get route_settings]
set block [ord::get_db_block]
set db [ord::get_db]

remove_fillers
set_routing_layers -signal $pl(signal_layers) -clock $pl(clock_layers)
set_global_routing_layer_adjustment $pl(signal_layers) $rt(adjustment)
load_eco_timing "functional eco start"

# where every cell stands, to lock it and to count what moved
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# new cells beside the register that they feed
set touched {}
foreach entry $eco_new_cells {
    lassign $entry name master register pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation {*}[[$block findInst $register] getLocation]
    $inst setPlacementStatus PLACED
    foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        [$inst findITerm $pin] connect $net
        dict set touched $net_name 1
    }
}

# the registers' data pins move to the new cones
foreach entry $eco_reconnect {
    lassign $entry name pin old new
    set iterm [[$block findInst $name] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old} { error "functional eco: $name/$pin is not on $old" }
    $iterm disconnect
    $iterm connect [$block findNet $new]
    dict set touched $old 1
    dict set touched $new 1
}

# dead gates, which must drive nothing by now
foreach name $eco_removed_cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] 1
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {$other ne $iterm} { error "functional eco: $name still drives [[$other getInst] getName]" }
            }
            if {[llength [$net getBTerms]]} { error "functional eco: $name drives a port" }
        }
    }
    odb::dbInst_destroy $inst
}
set removed_nets 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched $net_name
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
connect_supplies

# only the new cells move: every other cell is locked while they are legalized
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
check_placement -verbose

# the nets whose pins changed lose their wires and are routed again
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
lassign [split $pl(signal_layers) -] bottom top
detailed_route -output_drc $results/reports/functional_eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $rt(end_iteration) -verbose 1

load_eco_timing "functional eco routed"

# A new cell on a path under the setup margin takes the next faster
# threshold flavor, which has the same layout, so nothing moves or reroutes.
set faster {_R _L _L _SL}
for {set round 1} {$round <= 2} {incr round} {
    set swapped {}
    foreach entry $eco_new_cells {
        lassign $entry name master register pins
        set inst [$block findInst $name]
        set slack 1e9
        foreach output [eco_output_nets $master $pins] {
            foreach scene [sta::scenes] {
                set path [lindex [find_timing_paths -through [get_nets $output] -path_delay max -scenes [$scene name]] 0]
                if {$path ne ""} { set slack [expr {min($slack, [get_property $path slack])}] }
            }
        }
        set master_name [[$inst getMaster] getName]
        regexp {_[A-Z]+$} $master_name flavor
        if {$slack >= $rt(eco_setup_margin) || ![dict exists $faster $flavor]} continue
        set other [regsub {_[A-Z]+$} $master_name [dict get $faster $flavor]]
        $inst swapMaster [$db findMaster $other]
        lappend swapped "$name $master_name -> $other ([format %.1f $slack] ps)"
    }
    if {![llength $swapped]} break
    puts "functional eco: flavor round $round: [join $swapped {, }]"
    report_scenes "functional eco flavor $round"
}
puts "functional eco: [llength $eco_new_cells] cells added, [llength $eco_removed_cells] removed,\
 [dict size $touched] nets routed again, $removed_nets nets removed"
foreach net_name $eco_new_nets {
    foreach scene [sta::scenes] {
        foreach path_type {max min} {
            set path [lindex [find_timing_paths -through [get_nets $net_name] -path_delay $path_type -scenes [$scene name]] 0]
            if {$path ne ""} {
                puts [format "functional eco: %s %s %s slack %.1f" $net_name [$scene name] $path_type [get_property $path slack]]
            }
        }
    }
}
check_placement -verbose
save_stage 5_3_eco
