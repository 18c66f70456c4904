# Repair behind the clock tree: both modes at SS, TT and FF, with the port
# budgets counted from the built tree

source [file join [file dirname [info script]] lib.tcl]

load_scenes 4_1_tree
array set pl [array get place_settings]
array set ct [array get cts_settings]
set_dont_use $pl(dont_use)
set_routing_layers -signal $pl(signal_layers) -clock $pl(clock_layers)
set_wire_rc -clock -layer $ct(wire_layer)
estimate_parasitics -placement
report_scenes tree

repair_design {*}[tool_options design_repair]
repair_timing -setup -setup_margin $ct(setup_margin)
unset_dont_use $ct(hold_cells)
if {![info exists ct(hold_missed_only)]} { set ct(hold_missed_only) 0 }
if {![info exists ct(hold_setup_margin)]} { set ct(hold_setup_margin) $ct(setup_margin) }
repair_timing -hold -hold_margin $ct(hold_margin) -setup_margin $ct(hold_setup_margin) \
    {*}[tool_options hold_repair $ct(hold_missed_only)]
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_scenes repaired
set reports $results/reports
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/4_cts_hold.rpt

save_stage 4_cts
