# Hand-off files of the final layout: netlist, extracted parasitics and the
# constraints of each mode as the timer reads them behind the tree

source [file join [file dirname [info script]] lib.tcl]

read_libraries
read_db $results/final.odb
set_wire_values
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
write_verilog -remove_cells [get_lib_cells {FILLER* TAPCELL*}] $results/final.v

set ::clock_tree_built 1
foreach mode $flow_modes {
    read_mode_constraints $mode
    set_mode $mode
    set_propagated_clock [all_clocks]
    write_sdc $results/final.$mode.sdc
}
