# Clock arrival and clock-network slew of the flat design at one corner

source [file join [file dirname [info script]] flat_load.tcl]

# Late arrival of the pin's active edge, less the time of the source edge
# that triggers it
proc arrivals {scene pin falling} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set found {}
    set wanted [expr {$falling ? "v" : "^"}]
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge - rise - fall]} continue
        if {$edge ne $wanted} continue
        set late [expr {$rise ne "---" ? $rise : $fall}]
        if {$late eq "---"} continue
        set edge_time [expr {$falling ? [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 1]] : 0.0}]
        dict set found $clock [expr {$late - $edge_time}]
    }
    return $found
}

proc slews {scene pin} {
    with_output_to_variable text { report_slews -scenes $scene -digits 3 $pin }
    if {[regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall]} { return [list $rise $fall] }
    return {}
}

set file [open $output/clock_$corner.tsv w]
write_header $file

foreach mode $modes {
    set scene ${mode}_$corner
    set_mode $mode
    foreach clock [all_clocks] {
        puts $file [join [list clock $mode [get_name $clock] [get_property $clock period]] \t]
    }

    # Clock gates and latches are no sinks of the tree.
    set falling {}
    foreach pin [all_registers -fall_clock [all_clocks] -edge_triggered -clock_pins] { dict set falling $pin 1 }
    set sinks 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_clock_gate]} continue
        set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "macro" : "flop"}]
        set found [arrivals $scene $pin [dict exists $falling $pin]]
        if {![dict size $found]} {
            puts $file [join [list unclocked $mode $kind [region $pin] [get_full_name $pin]] \t]
        }
        dict for {clock late} $found {
            puts $file [join [list sink $mode $clock $kind [region $pin] [get_full_name $pin] [format %.2f $late]] \t]
            incr sinks
        }
    }

    # The SDC's clock-path slew limits, as the timer holds them
    set written $output/constraints_${mode}_$corner.sdc
    write_sdc $written
    set handle [open $written]
    set limits {}
    foreach line [split [read $handle] \n] {
        if {![string match {set_max_transition*-clock_path*} $line]} continue
        if {![regexp {\s([0-9.]+)\s+\[get_clocks \{?([^\]\}]+)\}?\]} $line -> limit names]} {
            error "clock slew limit not understood: $line"
        }
        set edges [expr {[string match *-rise* $line] ? "rise" : [string match *-fall* $line] ? "fall" : "both"}]
        foreach name $names {
            puts $file [join [list slew_limit $mode $name $edges $limit] \t]
            lappend limits $name
        }
    }
    close $handle

    # every pin of a clock net
    set measured 0
    if {[llength $limits]} {
        foreach net [sta::find_all_clk_nets] {
            foreach pin [get_pins -quiet -of_objects $net] {
                lassign [slews $scene $pin] rise fall
                if {$rise eq ""} continue
                set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
                puts $file [join [list slew $mode [join $clocks ,] [region $pin] [get_full_name $pin] $rise $fall] \t]
                incr measured
            }
        }
    }
    puts $file [join [list slew_pins $mode $measured] \t]
    puts "clock tree: $scene $sinks sinks, [llength $limits] clock slew limits, $measured clock pins measured"
}
puts $file "end"
close $file
