# The routed top's own timing at a sample of its ports and at every clock
# sink, at one corner, for scripts/check_handoff.py

source [file join [file dirname [info script]] .. flow lib.tcl]

set corner $::env(CORNER)
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_db $results/final.odb
set_wire_values
read_spef $results/final.spef

# The views are written without the chip's drivers, derates and clock
# uncertainty, so they are left out here too.
set ::no_port_drivers 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# sample of each interface
set sample {
    scheduler {
        sch_wr0_valid sch_wr1_data[255] sch_wr3_data[0] sch_wrp0_ready sch_wrp2_ready sch_rd1_ready
        sch_rrq3_ready sch_wr2_ready sch_wrp0_valid sch_wrp3_tag[23] sch_rd0_valid sch_rd3_data[255]
        sch_rd1_tag[0] sch_rd2_restart sch_rrq1_valid sch_rrq0_len[23]
    }
    phy_tx {phy_tx0_en phy_tx1_sym[0] phy_tx2_sym[335] phy_tx3_sym[168]}
    phy_rx0 {phy_rx0_valid phy_rx0_sym[0] phy_rx0_sym[335]}
    phy_rx1 {phy_rx1_valid phy_rx1_sym[1] phy_rx1_sym[200]}
    phy_rx2 {phy_rx2_valid phy_rx2_sym[42] phy_rx2_sym[334]}
    phy_rx3 {phy_rx3_valid phy_rx3_sym[3] phy_rx3_sym[167]}
    error {phy_err0 phy_err1 phy_err2 phy_err3 sch_fault0 sch_fault3}
    config {sch_wr0_tag[23] sch_wr1_tag[8] dfi_rst_n rx_rst2_n test_mode scan_en}
    scan {scan_in[0] scan_in[15] scan_out[0] scan_out[15]}
    clocks {dfi_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 scan_clk}
}

# A model's output tables start at the pin's own load.
dict for {interface ports} $sample {
    foreach name $ports {
        set port [get_ports $name]
        if {[get_property $port direction] eq "output"} { set_load 0 $port }
    }
}

set output [open $::env(OUTPUT) w]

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

dict for {interface ports} $sample {
    foreach name $ports {
        set port [get_ports $name]
        set found 0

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
                    puts $output [join [list $interface $name sink $edge $source $early $late [get_full_name $pin] $kind $master \
                        [get_property $pin slew_min_$edge] [get_property $pin slew_max_$edge]] \t]
                    incr found
                }
            }
        }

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
                        puts $output [join [list $interface $name $kind $edge [clock_pin $clock] [get_property $end arrival] \
                            [get_property $start arrival] [get_property $end required] $period \
                            [get_full_name [get_property $end endpoint]]] \t]
                        incr found
                    }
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
                    puts $output [join [list $interface $name output $edge [lindex $clocks 0] \
                        [get_property $port arrival_min_$edge] [get_property $port arrival_max_$edge]] \t]
                    incr found
                }
            }
        }

        if {!$found} { puts $output [join [list $interface $name none] \t] }
    }
}
close $output
