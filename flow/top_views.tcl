# Views of the final top for the chip at one corner: parasitics, timing
# model of the functional mode, and in the slow corner's session the LEF
# abstract's pins and supply shapes

source [file join [file dirname [info script]] lib.tcl]

set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# The partitions have a view per corner, the SRAMs their typical one only.
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_db $results/final.odb
set_wire_values

# parasitics
# The kit has one rules file with a single model, so every corner gets the
# same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# timing model
# The chip's SDC gives the drivers, so the model is written without them.
# The derates stay on, as in the partition's views: the setup and hold arcs
# then carry the top's own clock and data paths derated, as the top's
# sign-off times them, while the delay and insertion arcs come out plain and
# the chip derates them itself.
set ::no_port_drivers 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# macros behind each port's figures
# A port whose worst setup or hold path passes a partition or an SRAM, and
# a clock that reaches one, rest on that block's own view.
set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { if {[$master isBlock]} { lappend macros [$master getName] } }
}
set basis [open $views/${level}_$corner.basis w]
foreach port [get_ports *] {
    set masters {}
    if {[llength [get_property $port clocks]]} {
        set clocks [lmap clock [get_property $port clocks] { get_name $clock }]
        foreach instance [get_cells *] {
            if {[get_property $instance ref_name] ni $macros} continue
            foreach pin [get_pins -of_objects $instance] {
                foreach clock [get_property $pin clocks] {
                    if {[get_name $clock] in $clocks} { lappend masters [get_property $instance ref_name] }
                }
            }
        }
    } else {
        if {[get_property $port direction] eq "input"} {
            set ends [find_timing_paths -from $port -path_delay min_max]
        } else {
            set ends [find_timing_paths -to $port -path_delay min_max]
        }
        foreach end $ends {
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set instance [get_property $pin instance]
                set master [get_property $instance ref_name]
                if {$master in $macros} { lappend masters $master }
            }
        }
    }
    puts $basis "[get_full_name $port] [join [lsort -unique $masters] ,]"
}
close $basis

# Inputs that the top bounds by a delay without the clock trees (raw
# resets, idle scan inputs) get a clocked setup check in the model that
# counts the capture tree, far looser than the bound, so
# scripts/top_liberty.py takes their arcs out.
set bounds [open $views/${level}_$corner.bounds w]
foreach port [all_inputs] {
    if {![llength [find_timing_paths -from $port -path_delay max -path_group [list {path delay}]]]} continue
    if {[llength [find_timing_paths -from $port -path_delay max]] != 1} {
        error "[get_full_name $port] has paths in more than the bound's group"
    }
    with_output_to_variable text { report_checks -from $port -path_delay max -digits 3 }
    if {![regexp -line {^\s*(\S+)\s+\S+\s+max_delay$} $text -> bound]} {
        error "no max_delay line in the path from [get_full_name $port]"
    }
    puts $bounds "[get_full_name $port] $bound"
}
close $bounds

if {$corner eq "ss"} {
    # pins of the abstract, whose obstructions scripts/top_abstract.py
    # replaces
    write_abstract_lef -bloat_occupied_layers $views/${level}_pins.lef

    set block [ord::get_db_block]
    set die [$block getDieArea]
    set closed [open $views/${level}.closed w]
    foreach layer $::env(CLOSED_LAYERS) {
        puts $closed [format "%s %.3f %.3f %.3f %.3f" $layer [dbu_to_microns [$die xMin]] [dbu_to_microns [$die yMin]] \
            [dbu_to_microns [$die xMax]] [dbu_to_microns [$die yMax]]]
    }
    close $closed

    # supply mesh, where the chip's grid joins the top's
    set supply [open $views/${level}.supply w]
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni $::env(SUPPLY_LAYERS)} continue
                puts $supply [format "%s %s %.3f %.3f %.3f %.3f" $net $layer [dbu_to_microns [$box xMin]] \
                    [dbu_to_microns [$box yMin]] [dbu_to_microns [$box xMax]] [dbu_to_microns [$box yMax]]]
            }
        }
    }
    close $supply
}
