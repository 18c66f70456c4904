# Cells with a timing arc from one output to another (ASAP7's full adder,
# CON to SN) in any port's cone of one level: from each input forward to
# its first registers, and from each output back to its last ones. The
# timing-model writer gives no credit to a path through such an arc, so a
# view of a level with one in a port's cone can ask too little hold.
# With NETLIST_TOP set, a Verilog netlist is read instead of the layout.
# Writes OUTPUT (cell, master, ports) and fails on any such cell.

if {[info exists ::env(NETLIST_TOP)]} {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] { read_lef $lef }
    foreach lib $::env(LIBERTY_TT) { read_liberty $lib }
    read_verilog $::env(NETLIST)
    link_design $::env(NETLIST_TOP)
    set level $::env(NETLIST_TOP)
} else {
    source [file join [file dirname [info script]] .. flow lib.tcl]
    foreach lib [corner_libraries tt] { read_liberty $lib }
    read_db $results/final.odb
}

# masters with an arc from an output pin, found on one instance of each
set masters {}
set seen {}
foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {[dict exists $seen $master]} continue
    dict set seen $master 1
    foreach edge [get_timing_edges -of_objects $instance] {
        if {[get_property [get_property $edge from_pin] direction] eq "output"} {
            dict set masters $master 1
            break
        }
    }
}

set found {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -only_cells]
    } else {
        set cells [get_fanin -to $port -only_cells]
    }
    foreach cell $cells {
        set cell_name [get_full_name $cell]
        if {$cell_name eq ""} continue
        if {![dict exists $masters [get_property $cell ref_name]]} continue
        dict lappend found $cell_name $name
    }
}

set output [open $::env(OUTPUT) w]
puts $output "# $level: cells with an output-to-output arc in a port's cone"
puts $output "# masters with such an arc in the design: [lsort [dict keys $masters]]"
dict for {cell ports} $found {
    puts $output "$cell [get_property [get_cells $cell] ref_name] [join [lsort -unique $ports] ,]"
}
close $output
set count [dict size $found]
puts "port_cones: $level: [expr {$count ? "FAIL" : "PASS"}], $count cells with an output-to-output arc in port cones,\
[dict size $masters] such masters in the design, [llength [get_ports *]] ports"
if {$count} { exit 1 }
