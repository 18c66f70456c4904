# Late clock path of named registers, stage by stage, in one mode at one corner

source [file join [file dirname [info script]] flat_load.tcl]

set mode $::env(PATH_MODE)
set_mode $mode
foreach register $::env(REGISTERS) {
    set pins [get_pins -quiet $register/CLK]
    if {![llength $pins]} { error "clock path: no register $register" }

    # A hold check's capture side is the clock's late path.
    set paths [find_timing_paths -to [get_pins $register/D] -path_delay min -scenes ${mode}_$corner]
    if {![llength $paths]} { error "clock path: no hold path ends at $register/D" }
    puts "clock path: $register"
    report_checks -to [get_pins $register/D] -scenes ${mode}_$corner -path_delay min -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
}
