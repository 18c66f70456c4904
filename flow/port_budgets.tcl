# One mode's constraints at one corner, with the port budgets resolved

source [file join [file dirname [info script]] lib.tcl]

set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_db $::env(BUDGET_DATABASE)
set_wire_values
estimate_wires $::env(BUDGET_PARASITICS)
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$level.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(BUDGET_SDC)
