# Slack of every endpoint of a final level, on the flow's own extraction

source [file join [file dirname [info script]] .. flow lib.tcl]

set output $::env(OUTPUT_DIR)
set scenes [expr {[info exists ::env(SCENES)] ? $::env(SCENES) : {func_ss shift_ss func_ff shift_ff}}]
file mkdir $output

# The same session as the ECO's: every mode and corner loaded at once, and
# the parasitics extracted, written and read back before the constraints
# and again after them.
load_scenes final extracted
report_scenes flow
write_spef $output/$level.spef

proc pin_name {object} {
    expr {$object eq "NULL" || $object eq "" ? "" : [get_full_name $object]}
}

proc endpoint {name} {
    set port [get_ports -quiet $name]
    expr {[llength $port] ? $port : [get_pins $name]}
}

# endpoints of each scene
# Every endpoint is written with its worst slack, ranked, so that sign-off's
# worst endpoints can be looked up here too. A path group gives an endpoint
# once, so an endpoint in several groups keeps its worst record.
file delete {*}[glob -nocomplain $output/${level}_*.rpt]
set file [open $output/$level.tsv w]
puts $file [join {scene check rank endpoint startpoint slack_ps} \t]
set loaded [lmap object [sta::scenes] { $object name }]
foreach scene $scenes {
    if {$scene ni $loaded} { error "no scene $scene in this session" }
    foreach check {setup hold} delay {max min} {
        set worst [dict create]
        foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000000 \
                -endpoint_path_count 1] {
            set pin [pin_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
                dict set worst $pin [list $slack [pin_name [get_property $end startpoint]]]
            }
        }
        if {![dict size $worst]} { error "$scene $check: no endpoints" }
        set ranked [lsort -real -index 1 [lmap {pin record} $worst { list $pin {*}$record }]]
        set rank 0
        foreach entry $ranked {
            lassign $entry pin slack start
            puts $file [join [list $scene $check [incr rank] $pin $start [format %.3f $slack]] \t]
        }
        lassign [lindex $ranked 0] pin slack
        puts "correlation: $scene $check [llength $ranked] endpoints, worst [format %.2f $slack] ps at $pin"

        # worst paths in full, beside sign-off's reports
        foreach pin [concat [list $pin] [expr {[info exists ::env(REPORT_ENDPOINTS)] ? $::env(REPORT_ENDPOINTS) : {}}]] {
            if {![dict exists $worst $pin]} {
                puts "correlation: $scene $check has no endpoint $pin"
                continue
            }
            report_checks -path_delay $delay -scenes $scene -format full_clock_expanded -fields {slew cap fanout} \
                -digits 4 -to [endpoint $pin] >> $output/${level}_${scene}_$check.rpt
        }
    }
}
puts $file end
close $file
