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
