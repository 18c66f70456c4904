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

# Constraints
set sdc_notes {}
foreach mode $modes {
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
}
