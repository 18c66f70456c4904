# Setup and hold of the flat design at one corner, in every mode

source [file join [file dirname [info script]] flat_load.tcl]

set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 5}]
set boundary [lmap copy $copies { string cat $copy /* }]
set directions [list into [get_pins -filter "direction == input" $boundary] \
    out_of [get_pins -filter "direction == output" $boundary]]

proc clock_name {clock} {
    expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}
}

proc path_record {check scene kind end} {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    join [list {*}$kind $scene $check [format %.2f [get_property $end slack]] \
        [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
        [region $start] [region $finish] [clean [get_full_name $start]] [clean [get_full_name $finish]]] \t
}

set file [open $output/timing_$corner.tsv w]
write_header $file

foreach mode $modes {
    set scene ${mode}_$corner
    foreach check {setup hold} delay {max min} {
        puts $file [join [list summary $scene $check \
            [format %.2f [worst_slack -$delay -scene $scene]] \
            [format %.2f [total_negative_slack -$delay -scene $scene]]] \t]

        # Every failing endpoint, once, with its worst path
        set failing [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $failing {
            if {[get_property $end slack] < 0} { puts $file [path_record $check $scene failing $end] }
        }

        # Worst paths into and out of the partitions, for each capture clock
        set crossing 0
        foreach {direction pins} $directions {
            set ends [find_timing_paths -path_delay $delay -scenes $scene -through $pins \
                -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
            foreach end $ends { puts $file [path_record $check $scene [list boundary $direction] $end] }
            incr crossing [llength $ends]
        }
        puts "flat timing: $scene $check [llength $failing] failing, $crossing boundary paths"
    }
}

# hold groups
# Top registers are the top level's flops and latches, without the SRAMs.
set top_registers {}
set top_names {}
set partition_registers {}
foreach cell [all_registers] {
    if {[region $cell] ne "top"} {
        lappend partition_registers $cell
    } elseif {![get_property $cell is_memory] && ![get_property $cell is_macro]} {
        lappend top_registers $cell
        dict set top_names [get_full_name $cell] 1
    }
}
set partition_data {}
set top_data {}
foreach pin [all_registers -data_pins] {
    if {[region $pin] ne "top"} {
        lappend partition_data $pin
    } elseif {[dict exists $top_names [get_full_name [get_cells -of_objects $pin]]]} {
        lappend top_data $pin
    }
}
set srams [get_cells -filter "ref_name =~ fakeram7*" *]
set sram_inputs [get_pins -filter "direction == input" [lmap cell $srams { string cat [get_full_name $cell] /* }]]

set hold_groups [list \
    sram_inputs {func shift} "ending at an input pin of a fakeram7 SRAM" [list -to $sram_inputs] \
    top_to_partition {func shift} "from a top register to a register inside u_chan*" \
        [list -from $top_registers -to $partition_data] \
    partition_to_top {func shift} "from a register inside u_chan* to a top register" \
        [list -from $partition_registers -to $top_data] \
    phy_inputs {func shift} "from an input port phy_*" \
        [list -from [get_ports -filter "direction == input" phy_*]] \
    scan_in_links shift "through a scan_in pin of u_chan*" \
        [list -through [get_pins [lmap copy $copies { string cat $copy /scan_in* }]]] \
    scan_out_links shift "through a scan_out pin of u_chan*" \
        [list -through [get_pins [lmap copy $copies { string cat $copy /scan_out* }]]]]

foreach {group group_modes description options} $hold_groups {
    puts $file [join [list hold_group_defined $group [join $group_modes ,] $description] \t]
    foreach mode $group_modes {
        if {$mode ni $modes} continue
        set scene ${mode}_$corner
        set ends [find_timing_paths -path_delay min -scenes $scene {*}$options \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        set worst ""
        foreach end $ends {
            if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
        }
        if {$worst eq ""} {
            puts $file [join [list hold_group_none $group $scene] \t]
        } else {
            puts $file [path_record hold $scene [list hold_group $group] $worst]
        }
        puts "flat timing: $scene hold of $group, [llength $ends] path groups"
    }
}
puts $file "end"
close $file
