# ECO on the routed database: time on extracted wires, repair what still
# fails, and route again only the nets that the repair touched

source [file join [file dirname [info script]] lib.tcl]

load_scenes 5_2_route extracted
array set pl [array get place_settings]
array set ct [array get cts_settings]
array set rt [array get route_settings]
if {![info exists rt(eco_repair_design)]} { set rt(eco_repair_design) 0 }
if {![info exists rt(eco_move_hold_cells)]} { set rt(eco_move_hold_cells) 0 }
if {![info exists rt(eco_hold_missed_only)]} { set rt(eco_hold_missed_only) 0 }
set_dont_use $pl(dont_use)
set_routing_layers -signal $pl(signal_layers) -clock $pl(clock_layers)
set_global_routing_layer_adjustment $pl(signal_layers) $rt(adjustment)
report_scenes routed

# A trial's begin, keep or undo, in the layout tool's own commands from its
# hooks: a change taken back must take its wires with it.
proc trial {action} {
    set commands [tool_options trial]
    if {![dict exists $commands $action]} { error "eco: the layout hooks give no command to $action a trial" }
    {*}[dict get $commands $action]
}

# Setup and hold are held to the ECO's margins, since sign-off's own
# extraction reads a few ps apart from the flow's.
proc failing {setup_margin hold_margin} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        if {[worst_slack -max -scene $name] < $setup_margin || [worst_slack -min -scene $name] < $hold_margin} { return 1 }
    }
    return 0
}

# Hold buffers that legalizing pushed far from their loads drive long
# wires over the slew limit. In the next round each gets a plain buffer
# beside it to drive that wire, which only adds to its delay.
proc slow_hold_buffers {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(hold\S*)/Y\s} $line -> name]} { lappend found $name }
    }
    lsort -unique $found
}

set block [ord::get_db_block]
set round 0
set slow [slow_hold_buffers]
while {(($round == 0 && $rt(eco_repair_design)) || [failing $rt(eco_setup_margin) $rt(eco_hold_margin)] || [llength $slow]) \
        && $round < $rt(eco_rounds)} {
    incr round

    # Where every cell stands and what it is, to find what the repair moved
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }

    global_route -start_incremental
    foreach name $slow {
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
        set loads [lmap pin $loads { expr {[[$block findInst [get_full_name [$pin instance]]] isDoNotTouch] ? [continue] : $pin} }]
        if {![llength $loads]} continue
        set location [lmap value [[$block findInst $name] getLocation] { dbu_to_microns $value }]
        insert_buffer -buffer_cell $rt(eco_slew_buffer) -load_pins $loads -location $location \
            -buffer_name ${name}_drive -net_name ${name}_drive_net
    }
    # Slew and long wires are judged again on the routed wires where the
    # settings ask for it: the top's test mode net, which placement's
    # estimate passed, ran 538 um from its port buffer to the clock muxes at
    # 0.83 ns of slew.
    # The timer gives the nets behind ports under case analysis no slew, since
    # they hold a constant in every mode, while sign-off times their slew as if
    # they switched: the partition's scan_en branch to u_cfg_sync read 351 ps
    # there against a limit of 320. So the repair runs with the case analysis
    # taken off, and it is set again after it.
    if {$rt(eco_repair_design)} {
        set held [case_analysis_off]
        repair_design {*}[tool_options design_repair]
        case_analysis_on $held
    }
    repair_timing -setup -setup_margin $rt(eco_setup_margin)
    unset_dont_use $ct(hold_cells)
    repair_timing -hold -hold_margin $rt(eco_hold_margin) -setup_margin $rt(eco_setup_margin) \
        {*}[tool_options hold_repair $rt(eco_hold_missed_only)]
    set_dont_use $ct(hold_cells)
    detailed_placement

    # Nets of new, moved or resized cells lose their wires, so the router
    # lays them again from fresh guides.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: round $round rewires [dict size $touched] nets"
    global_route -end_incremental
    connect_supplies

    lassign [split $pl(signal_layers) -] bottom top
    detailed_route -output_drc $results/reports/5_3_eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_end_iter $rt(end_iteration) -verbose 1
    estimate_wires extracted
    report_scenes "eco $round"
    set slow [slow_hold_buffers]
    puts "eco $round: [llength $slow] hold buffers over the slew limit"
}

# Delay cells that sit where a setup path and the hold paths that needed
# them share a net: each one on a path under the setup margin comes out, and
# a cell of its kind goes in front of each endpoint behind it that then
# misses the hold margin, where the settings ask for it. A move stands only
# if every such endpoint then meets the hold margin and keeps the setup
# margin, and every path through the cell's old place meets hold. Hold repair
# treats a net's loads as they stand, so a cell put in before setup repair
# built a buffer tree behind it lands on the trunk of that tree.
# Returns the nets of the cells taken out, whose wires must be laid again.
proc move_hold_cells {setup_margin hold_margin cells most} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^hold\d+$} $name] || [$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        if {![llength [lmap pattern $cells { expr {[string match $pattern $master] ? 1 : [continue]} }]]} continue
        set slack [get_property [get_pins $name/Y] slack_max]
        if {[string is double -strict $slack] && $slack < $setup_margin} { lappend candidates [list $slack $name $master] }
    }
    set nets {}
    set moved 0
    foreach item [lsort -real -index 0 $candidates] {
        lassign $item - name master
        set ends [lmap pin [get_fanout -from [get_pins $name/Y] -endpoints_only] {
            expr {[get_property $pin is_port] ? [continue] : $pin}
        }]
        set names [list [get_full_name [get_nets -of_objects [get_pins $name/A]]] [get_full_name [get_nets -of_objects [get_pins $name/Y]]]]
        trial begin
        remove_buffers [get_cells $name]
        set net [lindex [lmap net_name $names { expr {[llength [get_nets -quiet $net_name]] ? $net_name : [continue]} }] 0]
        set needs [lmap pin $ends { expr {[get_property $pin slack_min] < $hold_margin ? $pin : [continue]} }]
        set ok [expr {[llength $needs] <= $most}]
        foreach pin [expr {$ok ? $needs : {}}] {
            set cell_name ${name}_moved_[incr ::moved_hold_cells]
            insert_buffer -buffer_cell $master -load_pins $pin -buffer_name $cell_name -net_name ${cell_name}_net
        }
        foreach pin [expr {$ok ? $needs : {}}] {
            if {[get_property $pin slack_min] < $hold_margin || [get_property $pin slack_max] < $setup_margin} { set ok 0 }
        }
        foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
            if {[get_property $pin slack_min] < $hold_margin} { set ok 0 }
        }
        if {!$ok} {
            trial undo
            continue
        }
        trial keep
        incr moved
        lappend nets $net
        puts "eco: $name ($master) moved in front of [llength $needs] endpoints"
    }
    puts "eco: [llength $candidates] delay cells under $setup_margin ps of setup, $moved moved"
    return $nets
}
set ::moved_hold_cells 0

# The registers that the non-clock inputs matching a pattern reach first:
# their data, scan and enable pins, without the clock gates and macros
proc input_registers {pattern} {
    set ports {}
    foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] eq "input" && ![llength [get_property $port clocks]]} { lappend ports $port }
    }
    if {![llength $ports]} { error "eco_hold_pins: no input matches $pattern" }
    set block [ord::get_db_block]
    set found {}
    foreach pin [get_fanout -from $ports -endpoints_only] {
        if {[get_property $pin is_port]} continue
        set master [[$block findInst [get_full_name [get_property $pin instance]]] getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
        lappend found $pin
    }
    return $found
}

# Where the settings name endpoints whose hold the flow reads better than
# sign-off by more than the ECO's margin, each one still under its own margin
# gets a delay cell in front of it, and only the nets that changed are laid
# again. An entry inputs:PATTERN names the registers that those inputs reach
# first; a pin takes a cell in the first entry that names it only.
if {[info exists rt(eco_hold_pins)]} {
    set before [lmap inst [$block getInsts] { $inst getName }]
    global_route -start_incremental
    set moved_nets {}
    if {$rt(eco_move_hold_cells)} {
        set moved_nets [move_hold_cells $rt(eco_setup_margin) $rt(eco_hold_margin) $ct(hold_cells) $rt(eco_move_most)]
    }
    set added {}
    set named {}
    foreach {pattern margin cell} $rt(eco_hold_pins) {
        set count 0
        set kept_out 0
        if {[string match inputs:* $pattern]} {
            set pins [input_registers [string range $pattern 7 end]]
        } else {
            set pins [get_pins $pattern]
        }
        foreach pin $pins {
            set full [get_full_name $pin]
            if {[dict exists $named $full]} continue
            dict set named $full 1
            set slack [get_property $pin slack_min]
            if {![string is double -strict $slack] || $slack >= $margin} continue
            # A cell that would take the pin under the setup margin stays out.
            set name hold_port_[string map {/ _ . _ [ _ ] _ $ _} $full]
            trial begin
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net
            if {[get_property $pin slack_max] < $rt(eco_setup_margin)} {
                trial undo
                incr kept_out
                continue
            }
            trial keep
            incr count
        }
        lappend added "$count before $pattern under $margin ps ($kept_out kept out for setup)"
    }
    detailed_placement
    set touched {}
    foreach name $moved_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set touched $name $net }
    }
    foreach inst [$block getInsts] {
        if {[$inst getName] in $before} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    connect_supplies
    puts "eco: delay cells [join $added {, }] of hold"
    lassign [split $pl(signal_layers) -] bottom top
    detailed_route -output_drc $results/reports/5_3_eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_end_iter $rt(end_iteration) -verbose 1
    estimate_wires extracted
    report_scenes "eco ports"
}

check_placement -verbose
save_stage 5_3_eco
