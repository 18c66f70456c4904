# Placement stage: global placement, scan chains, repair, detailed placement

source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl

load_stage 2_2_grid
array set pl [array get place_settings]
set_dont_use $pl(dont_use)
set_routing_layers -signal $pl(signal_layers) -clock $pl(clock_layers)

global_placement -timing_driven -density $pl(density) \
    {*}[tool_options placement $pl(seed) [expr {[info exists pl(keep_repair)] ? $pl(keep_repair) : 1}]]

if {[info exists scan_settings(partitions)]} {
    foreach chain [scan_stitch_top $scan_settings(partitions) $scan_settings(chains_each) \
            $scan_settings(lockup_master) [microns $scan_settings(band)] $scan_settings(last_tree)] {
        puts "scan: chain [lindex $chain 0] with [lindex $chain 1] top flops and [lindex $chain 2] lockup latches into [lindex $chain 3]"
    }
} else {
    foreach chain [scan_stitch $scan_settings(chains) scan_in scan_out $scan_settings(lockup_master) \
            $scan_settings(output_buffer) $scan_settings(end_exclude) [microns $scan_settings(band)] \
            $scan_settings(last_tree)] {
        puts "scan: chain [lindex $chain 0] with [lindex $chain 1] flops and [lindex $chain 2] lockup latches, [lindex $chain 3] to [lindex $chain 4]"
    }
}

# Spares go in after the chains, so that none joins one, and stay where they
# are put while detailed placement legalizes the rest around them.
array set spare [array get spare_settings]
lassign [insert_spares $spare(grids) $spare(points) $spare(cells) $spare(reach)] clusters spares
puts "spares: $spares cells in $clusters clusters"

# Ports under case analysis get their buffer by hand, since buffer_ports passes them by.
foreach port $pl(case_ports) {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell $pl(port_buffer) -net [$net getName] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
buffer_ports -buffer_cell $pl(port_buffer)

# Inputs that start the decode of the scheduler's packets and handshakes
# reach logic spread along the channel, so their buffers drive more wire
# than a BUFx2 can at speed.
if {[info exists pl(strong_input_buffers)]} {
    lassign $pl(strong_input_buffers) master_name patterns
    set master [[ord::get_db] findMaster $master_name]
    set swapped 0
    foreach pattern $patterns {
        if {![llength [get_ports -quiet $pattern]]} { error "place: no port matches $pattern" }
    }
    foreach port [get_ports $patterns] {
        foreach iterm [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} { $inst swapMaster $master; incr swapped }
        }
    }
    puts "place: $swapped input buffers made $master_name"
}

# Clock gates take the flavor that the settings give, where they give one.
if {[info exists pl(clock_gate_master)]} {
    set master [[ord::get_db] findMaster $pl(clock_gate_master)]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name] && $name ne $pl(clock_gate_master)} { $inst swapMaster $master; incr swapped }
    }
    if {!$swapped} { error "place: no clock gate to make $pl(clock_gate_master)" }
    puts "place: $swapped clock gates made $pl(clock_gate_master)"
}

# Later repairs may take out or rebuild a buffer that they see as slack,
# which leaves a port on logic (sign-off wants a buffer at each one), so the
# port buffers are fixed from here on.
set port_buffers {}
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { lappend port_buffers [$inst getName] }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers kept"

estimate_parasitics -placement
repair_design {*}[tool_options design_repair]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $pl(setup_margin)
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
set reports $results/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_worst_slack -max -digits 1 > $reports/3_place_slack.rpt
report_worst_slack -min -digits 1 >> $reports/3_place_slack.rpt
report_tns -digits 1 >> $reports/3_place_slack.rpt
report_design_area >> $reports/3_place_slack.rpt
puts "placed: wns [format %.1f [worst_slack -max]] tns [format %.1f [total_negative_slack -max]]"

save_stage 3_place
