# The routed top's own timing at every port and clock sink, at one corner,
# for scripts/check_handoff.py

source [file join [file dirname [info script]] .. flow lib.tcl]

set corner $::env(CORNER)
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_db $results/final.odb
set_wire_values
read_spef $results/final.spef

# The views are written without the chip's drivers and clock uncertainty,
# so they are left out here too. They keep the SDC's derates: their setup
# and hold arcs carry the top's derated clock and data paths, and their
# delay and insertion arcs come out plain, for the chip to derate. So the
# inputs are timed with the derates and the outputs and clock sinks without.
set ::no_port_drivers 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# Every port, each in its interface
proc interface {name} {
    foreach {pattern interface} {
        {^scan_(in|out)\[} scan
        {^phy_tx} phy_tx
        {^phy_rx(\d)_} phy_rx
        {^(phy_err|sch_fault)} error
        {^sch_} scheduler
    } {
        if {[regexp $pattern $name -> lane]} { return $interface[expr {$interface eq "phy_rx" ? $lane : ""}] }
    }
    return config
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} { lappend clock_ports [get_full_name $source] }
    }
}
# every signal port; the supply ports are the abstract's, not the model's
set block [ord::get_db_block]
set sample {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
    dict lappend sample [expr {$name in $clock_ports ? "clocks" : [interface $name]}] $name
}

# A model's output tables start at the pin's own load.
set_load 0 [all_outputs]

# A clock by the port that it is defined on, as the views name it
proc clock_pin {clock} {
    if {$clock eq "NULL" || $clock eq ""} { return - }
    get_full_name [lindex [get_property $clock sources] 0]
}

# Early and late arrival of the clock's rising edge as a rise and of its
# falling edge as a fall, from its source edge
proc sink_arrivals {clock pin} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    set fall_edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name edge rise_min rise_max fall_min fall_max]} continue
        if {$name ne $clock} continue
        if {$edge eq "^" && $rise_min ne "---"} { dict set found rise [list $rise_min $rise_max] }
        if {$edge eq "v" && $fall_min ne "---"} {
            dict set found fall [list [expr {$fall_min - $fall_edge}] [expr {$fall_max - $fall_edge}]]
        }
    }
    return $found
}

set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { if {[$master isBlock]} { lappend macros [$master getName] } }
}
set macro_clock_pins {}
foreach instance [get_cells *] {
    if {[get_property $instance ref_name] ni $macros} continue
    foreach pin [get_pins -of_objects $instance] {
        if {[llength [get_property $pin clocks]]} { lappend macro_clock_pins $pin }
    }
}

# Rows of each port, written in the sample's order at the end
set rows {}

# Inputs, with the derates
dict for {interface ports} $sample {
    foreach name $ports {
        set port [get_ports $name]

        # setup and hold of an input: its arrival at the capturing pin less
        # its own, and the required time of that check, in each clock's
        # group; a bound without the trees stands in its own group
        if {[get_property $port direction] eq "input"} {
            foreach edge {rise fall} {
                foreach {check delay} {setup max hold min} {
                    set ends {}
                    foreach clock [all_clocks] {
                        foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -path_group [get_name $clock]] {
                            lappend ends $check $end
                        }
                    }
                    if {$check eq "setup"} {
                        foreach end [find_timing_paths -${edge}_from $port -path_delay max -path_group [list {path delay}]] {
                            lappend ends bound $end
                        }
                    }
                    if {[llength $ends] / 2 != [llength [find_timing_paths -${edge}_from $port -path_delay $delay]]} {
                        error "$name has $delay paths in a group other than its clocks' and the bounds'"
                    }
                    foreach {kind end} $ends {
                        set clock [get_property $end endpoint_clock]
                        set start [lindex [get_property $end points] 0]
                        set period [expr {$clock eq "NULL" || $clock eq "" ? 0 : [get_property $clock period]}]
                        dict lappend rows $name [join [list $interface $name $kind $edge [clock_pin $clock] [get_property $end arrival] \
                            [get_property $start arrival] [get_property $end required] $period \
                            [get_full_name [get_property $end endpoint]]] \t]
                    }
                }
            }
        }
    }
}

# Outputs and clock sinks, without them
unset_timing_derate
dict for {interface ports} $sample {
    foreach name $ports {
        set port [get_ports $name]

        # clock sinks: the registers and every macro clock pin
        foreach clock [get_property $port clocks] {
            set source [clock_pin $clock]
            set clock [get_name $clock]
            set sinks [all_registers -clock $clock -clock_pins]
            foreach pin $macro_clock_pins {
                if {$clock in [lmap other [get_property $pin clocks] { get_name $other }] && $pin ni $sinks} { lappend sinks $pin }
            }
            foreach pin $sinks {
                set master [get_property [get_property $pin instance] ref_name]
                set kind [expr {$master in $macros ? "macro" : "register"}]
                set arrivals [sink_arrivals $clock $pin]
                foreach edge {rise fall} {
                    if {![dict exists $arrivals $edge]} continue
                    lassign [dict get $arrivals $edge] early late
                    dict lappend rows $name [join [list $interface $name sink $edge $source $early $late [get_full_name $pin] $kind $master \
                        [get_property $pin slew_min_$edge] [get_property $pin slew_max_$edge]] \t]
                }
            }
        }

        # clock to output: early and late arrival at the port
        if {[get_property $port direction] eq "output"} {
            set clocks {}
            foreach end [find_timing_paths -to $port -path_delay min_max] {
                lappend clocks [clock_pin [get_property $end startpoint_clock]]
            }
            set clocks [lsort -unique $clocks]
            if {[llength $clocks] > 1} { error "$name is launched by more than one clock: $clocks" }
            if {[llength $clocks]} {
                foreach edge {rise fall} {
                    dict lappend rows $name [join [list $interface $name output $edge [lindex $clocks 0] \
                        [get_property $port arrival_min_$edge] [get_property $port arrival_max_$edge]] \t]
                }
            }
        }
    }
}

set output [open $::env(OUTPUT) w]
dict for {interface ports} $sample {
    foreach name $ports {
        if {[dict exists $rows $name]} {
            foreach row [dict get $rows $name] { puts $output $row }
        } else {
            puts $output [join [list $interface $name none] \t]
        }
    }
}
close $output
