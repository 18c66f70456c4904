# Metal-only ECO on a routed level: spare cells rewired, only their nets
# routed again, every cell where it was

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] view_area.tcl]

read_corner_libraries
read_db $::env(START_DATABASE)
array set pl [array get place_settings]
array set rt [array get route_settings]
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set check_only [expr {[info exists ::env(CHECK_ONLY)] && $::env(CHECK_ONLY)}]
source $::env(CANDIDATES)
file mkdir $results/eco

# every cell as it stands, fill included
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}
set start_cells [cell_states]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$::block getDefUnits]}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / [$::block getDefUnits]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc find_iterm {text} {
    set split [string last / $text]
    set inst [$::block findInst [string range $text 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "metal eco: no cell [string range $text 0 [expr {$split - 1}]]" }
    set iterm [$inst findITerm [string range $text [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} { error "metal eco: no pin $text" }
    return $iterm
}

proc sta_pin {text} {
    get_pins [string map {[ \\[ ] \\]} $text]
}

if {!$check_only} {
    set_routing_layers -signal $pl(signal_layers) -clock $pl(clock_layers)
    set_global_routing_layer_adjustment $pl(signal_layers) $rt(adjustment)
    load_eco_timing "metal eco start"
    set handle [open $results/eco/start_slack.txt w]
    foreach scene [sta::scenes] {
        puts $handle "[$scene name] [worst_slack -max -scene [$scene name]] [worst_slack -min -scene [$scene name]]"
    }
    close $handle
}

# worst setup and hold slack through pins, over every scene
proc pin_slack {pins path_delay} {
    if {$::check_only} { return 1e9 }
    set slack 1e9
    foreach scene [sta::scenes] {
        foreach pin $pins {
            set path [lindex [find_timing_paths -through [sta_pin $pin] -path_delay $path_delay -scenes [$scene name]] 0]
            if {$path ne ""} { set slack [expr {min($slack, [get_property $path slack])}] }
        }
    }
    return $slack
}

if {!$check_only} { global_route -start_incremental }

# spares free for this change
set free {}
dict for {name entry} [dict get $candidates spares] {
    if {![dict get $entry used]} { dict set free $name $entry }
}
set used_here {}
set touched {}
set mapping {}
set wire_cost $rt(spare_wire_cost)
set spare_margin [expr {[info exists rt(spare_setup_margin)] ? $rt(spare_setup_margin) : $rt(eco_setup_margin)}]

# Free spares of a kind by wire to the anchors. Those whose cluster still
# holds every spare of the kind come first, so that a cluster keeps one of a
# kind that it has two of and the registers keep their reach to that kind.
proc nearest_spare {kind anchors} {
    set full {}
    set others {}
    dict for {name entry} $::free {
        if {[dict get $entry kind] ne $kind} continue
        set wire 0.0
        foreach anchor $anchors {
            lassign $anchor x y
            set wire [expr {$wire + abs([dict get $entry x] - $x) + abs([dict get $entry y] - $y)}]
        }
        set taken 0
        dict for {other other_entry} [dict get $::candidates spares] {
            if {[dict get $other_entry kind] eq $kind && [dict get $other_entry cluster] == [dict get $entry cluster] \
                && ![dict exists $::free $other]} { set taken 1 }
        }
        if {$taken} { lappend others [list $name $wire] } else { lappend full [list $name $wire] }
    }
    concat [lsort -real -index 1 $full] [lsort -real -index 1 $others]
}

proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc use_spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "metal eco: no spare $name in the database" }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isInputSignal] && ![string match spare_*_tie* [$net getName]]} {
            error "metal eco: $name/[[$iterm getMTerm] getName] is on [$net getName], not on its tie"
        }
        if {[$iterm isOutputSignal]} { error "metal eco: $name already drives [$net getName]" }
    }
    dict unset ::free $name
    lappend ::used_here $name
    return $inst
}

proc connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    touch $net
}

set serial 0
foreach change [dict get $candidates changes] {
    set change_name [dict get $change name]

    # the plan with the most setup slack at its pins
    set best_plan {}
    set best_slack -1e9
    # A plan whose pins an earlier change has moved, or whose net it has
    # edited, was judged against a netlist that no longer stands.
    foreach plan [dict get $change plans] {
        set stands 1
        foreach edit $plan {
            if {[dict exists $touched [dict get $edit net]]} { set stands 0 }
            foreach pin [dict get $edit pins] {
                if {[[[find_iterm $pin] getNet] getName] ne [dict get $edit net]} { set stands 0 }
            }
        }
        if {!$stands} continue
        set slack 1e9
        foreach edit $plan {
            set slack [expr {min($slack, [pin_slack [dict get $edit pins] max])}]
        }
        if {$slack > $best_slack} { set best_plan $plan; set best_slack $slack }
    }
    if {![llength $best_plan]} { error "metal eco: no plan of $change_name stands once the changes before it are made" }

    set shared {}
    foreach edit $best_plan {
        set op [dict get $edit op]
        set pins [dict get $edit pins]
        set setup [pin_slack $pins max]
        set hold [pin_slack $pins min]
        set loads [lmap pin $pins { center [[find_iterm $pin] getInst] }]

        # a dropped term: the pins go to the nearest tie of the level
        if {$op eq "tie0" || $op eq "tie1"} {
            set kind [expr {$op eq "tie0" ? "TIELOx1" : "TIEHIx1"}]
            set ties {}
            dict for {name entry} [dict get $candidates spares] {
                if {[dict get $entry kind] ne $kind} continue
                if {$op eq "tie1" && ![dict exists $::free $name]} continue
                set distance 0.0
                foreach anchor $loads {
                    lassign $anchor x y
                    set distance [expr {$distance + abs([dict get $entry x] - $x) + abs([dict get $entry y] - $y)}]
                }
                lappend ties [list $name $distance]
            }
            if {![llength $ties]} { error "metal eco: no $kind spare for $change_name" }
            lassign [lindex [lsort -real -index 1 $ties] 0] tie wire
            if {$wire > $rt(spare_tie_reach)} {
                error "metal eco: the nearest $kind is [format %.1f $wire] um from [join $pins { }], over $rt(spare_tie_reach) um"
            }
            set tie_inst [$block findInst $tie]
            set net [[$tie_inst findITerm [expr {$op eq "tie0" ? "L" : "H"}]] getNet]
            if {$net eq "NULL"} {
                set tie_inst [use_spare $tie]
                set net [odb::dbNet_create $block "${prefix}_${change_name}_tie"]
                connect [$tie_inst findITerm H] $net
            }
            foreach pin $pins { connect [find_iterm $pin] $net }
            lappend mapping [format "%-8s %-26s %-10s %s -> %s, %.1f um, setup %.1f ps, hold %.1f ps" \
                $change_name $tie $kind [join $pins " "] [$net getName] $wire $setup $hold]
            continue
        }

        # the pin's net combined with the term through the spare network
        set network [dict get $change networks $op]
        set literals [dict get $change literals]
        set x_net [$block findNet [dict get $edit net]]
        set outputs {}
        set position 0
        foreach cell $network {
            set inputs [dict get $cell inputs]
            set key "$op $position"
            set last [expr {$position == [llength $network] - 1}]
            if {!$last && [llength [lsearch -all -inline -not -glob $inputs t*]] == 0 && [dict exists $shared $key]} {
                lappend outputs [dict get $shared $key]
                incr position
                continue
            }
            set nets {}
            set anchors {}
            foreach item $inputs {
                switch -glob $item {
                    t* { set net [$block findNet [lindex $literals [string range $item 1 end]]] }
                    s* { set net [lindex $outputs [string range $item 1 end]] }
                    x { set net $x_net }
                }
                lappend nets $net
                set driver [net_driver $net]
                if {$driver ne "NULL"} { lappend anchors [center $driver] }
            }
            if {$last} { set anchors [concat $anchors $loads] }
            regexp {x(\d+)_} [dict get $cell kind] -> drive
            set cost [dict get $wire_cost $drive]
            set chosen {}
            set asked [dict get $cell spare]
            foreach option [nearest_spare [dict get $cell base] $anchors] {
                lassign $option name wire
                if {$asked ne "" && $asked ne "null" && $name ne $asked} continue
                set delay [expr {$rt(spare_stage_delay) + $wire * $cost}]
                if {$delay <= $setup - $spare_margin || $asked ne "" && $asked ne "null"} {
                    set chosen [list $name $wire $delay]
                    break
                }
                puts "metal eco: $name passed over for $change_name: about [format %.1f $delay] ps on [format %.1f $setup] ps of slack"
            }
            if {![llength $chosen]} {
                error "metal eco: no free [dict get $cell base] within the slack of $change_name ([format %.1f $setup] ps)"
            }
            lassign $chosen name wire delay
            set inst [use_spare $name]
            foreach pin [dict get $cell pins] net $nets { connect [$inst findITerm $pin] $net }
            incr serial
            set out [odb::dbNet_create $block "${prefix}_${change_name}_$serial"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { connect $iterm $out }
            }
            lappend outputs $out
            if {!$last} { dict set shared $key $out }
            set entry [dict get $candidates spares $name]
            set reach [expr {[dict exists $entry reach_um] ? [format ", next %s %.1f um" [dict get $cell base] [dict get $entry reach_um]] : ""}]
            lappend mapping [format "%-8s %-26s %-10s %s -> %s, %.1f um, about %.1f ps, setup %.1f ps, hold %.1f ps%s" \
                $change_name $name [dict get $cell base] [join [lmap net $nets { $net getName }] " "] [$out getName] \
                $wire $delay $setup $hold $reach]
            incr position
        }
        foreach pin $pins { connect [find_iterm $pin] [lindex $outputs end] }
    }
}

# spares and their ties stay protected from later repair
foreach name $used_here { [$block findInst $name] setDoNotTouch 1 }
foreach net_name [dict keys $touched] {
    if {[string match spare_*_tie* $net_name]} { [$block findNet $net_name] setDoNotTouch 1 }
}

# a source of extra edits, for the stage's own failing case
if {[info exists ::env(EXTRA_EDIT)] && $::env(EXTRA_EDIT) ne ""} { source $::env(EXTRA_EDIT) }

# nothing added, removed, moved or resized
set end_cells [cell_states]
set faults {}
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} { lappend faults "$name added" ; continue }
    set before [dict get $start_cells $name]
    if {[lindex $before 0] ne [lindex $state 0]} { lappend faults "$name resized [lindex $before 0] -> [lindex $state 0]" }
    if {[lrange $before 1 3] ne [lrange $state 1 3]} { lappend faults "$name moved" }
}
dict for {name state} $start_cells {
    if {![dict exists $end_cells $name]} { lappend faults "$name removed" }
}
if {[llength $faults]} {
    error "metal eco: not a metal-only change: [llength $faults] cells differ: [join [lrange $faults 0 9] {, }]"
}
puts "metal eco: [dict size $end_cells] cells, none added, removed, moved or resized"

set handle [open $results/eco/mapping.txt w]
puts $handle [join $mapping \n]
close $handle
set handle [open $results/eco/used_spares.txt w]
puts $handle [join [lsort [concat [dict get $candidates used_before] $used_here]] \n]
close $handle
puts "metal eco: [llength $used_here] spares used, [dict size $touched] nets routed again"
puts [join [lmap line $mapping { string cat "metal eco: map " $line }] \n]
if {$check_only} { exit 0 }

# only the nets whose pins changed lose their wires and are routed again
set handle [open $results/eco/nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
foreach net_name [dict keys $touched] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_def $results/eco/patched.def
global_route -end_incremental

# The detailed router also reroutes neighbours that its repairs touch. Every
# routed net near the changed ones is held as special wiring of its own
# shapes, so the router sees it and can't move it, and only the changed
# nets are spliced back into the patched DEF.
set windows {}
set margin [microns 3.0]
foreach net_name [dict keys $touched] {
    foreach iterm [[$block findNet $net_name] getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach guide [[$block findNet $net_name] getGuides] {
        set box [$guide getBox]
        lappend windows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc near_window {xmin ymin xmax ymax} {
    foreach window $::windows {
        lassign $window x0 y0 x1 y1
        if {$xmax >= $x0 && $xmin <= $x1 && $ymax >= $y0 && $ymin <= $y1} { return 1 }
    }
    return 0
}
proc hold_net {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item [wire_shapes [$net getWire]] {
        if {[lindex $item 0] eq "via"} {
            lassign $item - via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $item - layer x0 y0 x1 y1
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
    set box [$net getTermBBox]
    set pad [microns 20.0]
    if {![near_window [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]} continue
    hold_net $net
    incr held
}
puts "metal eco: $held neighbouring nets held as they are"

lassign [split $pl(signal_layers) -] bottom top
detailed_route -output_drc $results/reports/metal_eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $rt(end_iteration) -verbose 1

# A partition's view gives the top the exact shapes outside its closed area,
# in the channel and the margins at the pins, so a changed net that runs
# there would change the view, and the stage stops on it. Blocking those
# areas for the router instead shorted every held port wire in them.
set outside [view_area_shapes $block [dict keys $touched]]
if {[llength $outside]} {
    error "metal eco: [llength $outside] shapes of changed nets lie in the view's open area: [join [lrange $outside 0 4] {, }]"
}
if {[info exists abstract_settings(channel_closed_layers)]} {
    puts "metal eco: every changed net stays inside the view's closed area on $abstract_settings(channel_closed_layers)"
}
write_def $results/eco/routed.def
