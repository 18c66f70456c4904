# Flat design at one corner, with a scene for each mode

set corner $::env(CORNER)
set top $::env(TOP)
set partition $::env(PARTITION)
set top_view $::env(TOP_VIEW)
set partition_view $::env(PARTITION_VIEW)
set modes $::env(MODES)
set output $::env(OUTPUT_DIR)
file mkdir $output

proc view_value {view key} {
    set file [open $view/view.txt]
    set text [read $file]
    close $file
    foreach line [split $text \n] {
        lassign [split $line \t] name value
        if {$name eq $key} { return $value }
    }
    error "$view/view.txt has no $key"
}

set libraries [concat $::env(LIBERTY) $::env(SRAM_LIBERTY)]
foreach lib $libraries { read_liberty $lib }
read_verilog $partition_view/netlist.v
read_verilog $top_view/netlist.v
tee -variable link_messages -quiet [list link_design $top]
set link_notes [lmap line [split $link_messages \n] {
    expr {[regexp {^\[(WARNING|ERROR) } $line] ? [string trim $line] : [continue]}
}]

set copies {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $partition} { lappend copies [get_full_name $cell] }
}
set copies [lsort -dictionary $copies]
if {![llength $copies]} { error "no copy of $partition in $top" }

# One scene per mode. The scenes must exist before the parasitics are
# read, since a scene defined later starts without them.
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
}

proc region {pin} {
    set name [get_full_name $pin]
    foreach copy $::copies {
        if {[string match $copy/* $name]} { return $copy }
    }
    return top
}

# Parasitics
read_spef $top_view/parasitics.spef
foreach copy $copies { read_spef -path $copy $partition_view/parasitics.spef }

# Drivers without parasitics
# A driver whose net reaches no load has no wire in the layout (the unused
# CON outputs of full adders, a spare tie cell), so the timer's zero load
# is exactly what was built. Such drivers are counted by cell and pin.
# Every other driver without parasitics, and every driver that has them
# only in part, is listed by name for the report to fail on.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no count of drivers without parasitics"
}
set unloaded {}
set unexplained {}
set listed 0
set listing none
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ unannotated} $name]} { set listing whole; continue }
    if {[regexp {^Found \d+ partially} $name]} { set listing partial; continue }
    if {$name eq "" || $listing eq "none"} continue
    incr listed
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set kind [get_property [get_cells -of_objects $driver] ref_name]/[get_property $driver lib_pin_name]
    } elseif {[set driver [get_ports -quiet $name]] ne ""} {
        set kind port
    } else {
        error "report_parasitic_annotation lists $name, which is no pin or port"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$listing eq "partial"} {
        lappend unexplained [list $name $kind "parasitics in part"]
    } elseif {$net ne "" && [llength [get_fanout -from $net -pin_levels 1]]} {
        lappend unexplained [list $name $kind "net with loads"]
    } else {
        dict incr unloaded [list [region $driver] $kind]
    }
}
if {$listed != $unannotated + $partial} {
    error "report_parasitic_annotation counts [expr {$unannotated + $partial}] drivers without parasitics and lists $listed"
}

# Clocks propagate only where both levels have their trees. Before that
# every clock stays ideal, and the SDCs count port budgets from the bare
# clock as they do in the flow.
set propagated [expr {[view_value $top_view tree] && [view_value $partition_view tree]}]
if {$propagated} { set ::clock_tree_built 1 }

# Exceptions at the partitions' pins
# The top's constraints see each partition as one cell, so an exception
# may end or start at a partition's pin (the lane-offset bound ends at
# u_chan*/cfg_lane_offset). Flat, such a pin is hierarchical and no path
# ends or starts there, so it is moved from -to or -from to -through,
# which bounds every path that crosses the pin. constraints/ stay as
# written, and each exception so moved is recorded.
set mapped {}

proc partition_pin {object} {
    expr {[sta::is_object $object] && [sta::object_type $object] eq "Pin"
        && [get_property $object is_hierarchical]
        && [get_full_name [get_cells -of_objects $object]] in $::copies}
}

proc map_partition_pins {command args} {
    set original [dict get $::exception_commands $command]
    if {[llength [lsearch -all -regexp $args {^-(rise|fall)_(from|through|to)$}]]} {
        return [$original {*}$args]
    }
    set others {}
    set throughs {}
    set given {}
    set leaf {from {} to {}}
    set hier {from {} to {}}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word ni {-from -to -through}} {
            lappend others $word
            continue
        }
        set objects [lindex $args [incr i]]
        if {$word eq "-through"} {
            lappend throughs -through $objects
            continue
        }
        set side [string range $word 1 end]
        lappend given $side
        foreach object $objects {
            set pins [expr {[sta::is_object $object] ? [list $object] : [get_pins -quiet $object]}]
            if {![llength [lmap pin $pins { expr {[partition_pin $pin] ? $pin : [continue]} }]]} {
                dict lappend leaf $side $object
                continue
            }
            foreach pin $pins {
                dict lappend [expr {[partition_pin $pin] ? "hier" : "leaf"}] $side $pin
            }
        }
    }
    if {![llength [dict get $hier from]] && ![llength [dict get $hier to]]} {
        return [$original {*}$args]
    }

    # A list that mixes leaf and partition pins splits into one call for each.
    set starts [expr {"from" in $given ? {} : {{}}}]
    set finishes [expr {"to" in $given ? {} : {{}}}]
    if {[llength [dict get $leaf from]]} { lappend starts [list -from [dict get $leaf from]] }
    if {[llength [dict get $hier from]]} { lappend starts [list -through [dict get $hier from]] }
    if {[llength [dict get $leaf to]]} { lappend finishes [list -to [dict get $leaf to]] }
    if {[llength [dict get $hier to]]} { lappend finishes [list -through [dict get $hier to]] }
    foreach start $starts {
        foreach finish $finishes {
            $original {*}$others {*}$start {*}$throughs {*}$finish
        }
    }
    set pins [concat [dict get $hier from] [dict get $hier to]]
    lappend ::mapped [list $::sdc_mode $command $pins]
}

# The global commands are the timer's own or imports of them. An import
# is dropped and its origin called, and an own command is kept under
# another name.
namespace eval flat_sdc {}
set exception_commands {}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    set origin [namespace origin $command]
    if {$origin eq "::$command"} {
        set origin ::flat_sdc::$command
        rename ::$command $origin
    } else {
        rename ::$command {}
    }
    dict set exception_commands $command $origin
    proc ::$command {args} "map_partition_pins $command {*}\$args"
}

# Constraints
set sdc_notes {}
foreach mode $modes {
    set sdc_mode $mode
    tee -variable messages -quiet [list read_sdc -mode $mode $::env(SDC_DIR)/$top.$mode.sdc]
    foreach line [split $messages \n] {
        if {[regexp {^\[(WARNING|ERROR) } $line]} { lappend sdc_notes [list $mode [string trim $line]] }
    }
    # exceptions that only the flat design needs, such as a partition's
    # own crossings under the top's clock names
    set flat_sdc $::env(SDC_DIR)/$top.$mode.flat.sdc
    if {[file exists $flat_sdc]} {
        tee -variable messages -quiet [list read_sdc -mode $mode $flat_sdc]
        foreach line [split $messages \n] {
            if {[regexp {^\[(WARNING|ERROR) } $line]} { lappend sdc_notes [list $mode [string trim $line]] }
        }
    }
    set_mode $mode
    if {$propagated} { set_propagated_clock [all_clocks] }
}

# Endpoints that each moved exception reaches, by the late paths through
# its pins
set mapped [lmap entry $mapped {
    lassign $entry exception_mode command pins
    set ends [find_timing_paths -path_delay max -scenes ${exception_mode}_$corner -through $pins \
        -group_path_count 1000000 -endpoint_path_count 1]
    list $exception_mode $command $pins [llength $ends]
}]

proc clean {text} { string map {\t " " \n " "} $text }

# record header
proc write_header {file} {
    puts $file "corner\t$::corner"
    puts $file "propagated\t$::propagated"
    puts $file "unannotated\t$::unannotated"
    puts $file "partial\t$::partial"
    dict for {key count} $::unloaded {
        puts $file [join [list unloaded {*}$key $count] \t]
    }
    foreach driver $::unexplained {
        puts $file [join [list unexplained {*}$driver] \t]
    }
    puts $file "copies\t$::copies"
    foreach level [list $::top_view $::partition_view] {
        puts $file "view\t[view_value $level level]\t[view_value $level stage]\t[view_value $level parasitics]"
    }
    foreach note $::link_notes {
        puts $file "link_note\t[clean $note]"
    }
    foreach note $::sdc_notes {
        puts $file "sdc_note\t[lindex $note 0]\t[clean [lindex $note 1]]"
    }
    foreach entry $::mapped {
        lassign $entry mode command pins endpoints
        puts $file [join [list mapped_exception $mode $command [llength $pins] [get_full_name [lindex $pins 0]] $endpoints] \t]
    }
}
