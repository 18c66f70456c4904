# gatesyn script for one level; make passes the inputs in the environment

set design $::env(DESIGN)
set out $::env(OUT_DIR)
file mkdir $out/reports

# libraries, slow corner, macros last
foreach lib $::env(LIBERTY_SS) { read_liberty $lib }
foreach lib $::env(MACRO_LIBERTY_SS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }

# Flops must map to DFFHQN, whose scan twin SDFH the floorplan step swaps in.
# Clock gates come only from the clock_gate wrapper. A level may bar more
# cells (EXTRA_DONT_USE, from the Makefile).
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*} $::env(EXTRA_DONT_USE)]

# Sign-off pairs registers by name with the RTL, so none may be dropped,
# merged or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $::env(THREADS)

set options [list -top $design]
foreach box $::env(BLACK_BOXES) { lappend options -blackbox $box }
read_rtl {*}$options {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# an always-enabled gate would otherwise be dissolved
set gates [get_cells -hierarchical -quiet -filter "ref_name=~ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

file delete -force $out/stages
synthesize -stages $out/stages

write_netlist $out/synth.v
report_results > $out/reports/synth_results.txt
report_cell_usage -flat > $out/reports/synth_cells.txt
report_design_area > $out/reports/synth_area.txt
report_estimate -path_count 4 > $out/reports/synth_estimate.txt
report_checks -path_count 20 > $out/reports/synth_checks.txt
write_register_record -flat $out/reports/synth_registers.tsv
