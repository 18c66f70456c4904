# The spliced DEF of a metal-only ECO as the final database, and the
# timing of every net that it routed again

source [file join [file dirname [info script]] lib.tcl]

read_corner_libraries
read_physical
read_def $results/final.def
set block [ord::get_db_block]
write_db $results/final.odb

load_eco_timing "metal eco routed"
set handle [open $results/eco/nets.txt]
set nets [split [string trim [read $handle]] \n]
close $handle
foreach net_name $nets {
    set net [$block findNet $net_name]
    set length [expr {[$net getWire] eq "NULL" ? 0 : [dbu_to_microns [[$net getWire] getLength]]}]
    set line [format "metal eco: net %-24s %6.1f um" $net_name $length]
    foreach path_delay {max min} {
        set slack ""
        foreach scene [sta::scenes] {
            set path [lindex [find_timing_paths -through [get_nets [string map {[ \\[ ] \\]} $net_name]] \
                -path_delay $path_delay -scenes [$scene name]] 0]
            if {$path ne ""} { set slack [expr {$slack eq "" ? [get_property $path slack] : min($slack, [get_property $path slack])}] }
        }
        append line [expr {$slack eq "" ? [format " %s %7s" [expr {$path_delay eq "max" ? "setup" : "hold"}] untimed] \
            : [format " %s %7.1f" [expr {$path_delay eq "max" ? "setup" : "hold"}] $slack]}]
    }
    puts $line
}
check_placement -verbose

# The routed change must leave each scene's worst slack within the margins,
# setup and hold, or no worse than the release's where the release was
# already under them. The edited pins' own slack, which chose the spares,
# leaves out the other loads of the nets that the spares now load.
array set rt [array get route_settings]
set setup_margin [expr {[info exists rt(spare_setup_margin)] ? $rt(spare_setup_margin) : $rt(eco_setup_margin)}]
set handle [open $results/eco/start_slack.txt]
set faults {}
foreach line [split [string trim [read $handle]] \n] {
    lassign $line scene start_setup start_hold
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    if {$setup < min($setup_margin, $start_setup) - 0.05} {
        lappend faults [format "%s setup %.1f ps (release %.1f, margin %.1f)" $scene $setup $start_setup $setup_margin]
    }
    if {$hold < min($rt(eco_hold_margin), $start_hold) - 0.05} {
        lappend faults [format "%s hold %.1f ps (release %.1f, margin %.1f)" $scene $hold $start_hold $rt(eco_hold_margin)]
    }
}
close $handle
if {[llength $faults]} { error "metal eco: the routed change leaves [join $faults {, }]" }
puts "metal eco: every scene's worst slack is within the margins of setup ($setup_margin ps) and hold ($rt(eco_hold_margin) ps) or the release's"
