# Clock tree stage: the trees, with the clocks' wires priced on M5

source [file join [file dirname [info script]] lib.tcl]

load_stage 3_place
array set pl [array get place_settings]
array set ct [array get cts_settings]
set_dont_use $pl(dont_use)
set_routing_layers -signal $pl(signal_layers) -clock $pl(clock_layers)

# The platform prices clock wires like thin signal wires. The trees are
# routed on M4 and above, so M5's values are nearer the truth and the tree
# builder then spends fewer levels on long runs.
set_wire_rc -clock -layer $ct(wire_layer)
estimate_parasitics -placement

# Pins that the tree must leave alone are taken off their clock net here and
# put back on an early branch after the tree is built.
set early_pins {}
if {[info exists ct(early_pins)]} {
    foreach {pattern ahead reference} $ct(early_pins) {
        foreach pin [get_pins $pattern] {
            set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
            lappend early_pins [list $iterm [$iterm getNet] $ahead $reference]
            $iterm disconnect
        }
    }
    puts "cts: [llength $early_pins] pins held off the tree"
}

# The layout tool may add options of its own: a skew limit, the slew aim,
# and no copies of clock gates where pins are held off the tree.
clock_tree_synthesis -buf_list $ct(buffers) -root_buf $ct(root_buffer) -apply_ndr $ct(ndr) \
    {*}[tool_options tree $ct(max_skew) $ct(max_slew) [llength $early_pins]]


# A test clock that only the shift mode defines gets no tree here. Its way
# from the port to the clock mux is built from clock buffers at a fixed
# pitch, in place of the repair buffers that placement strung along it.
if {[info exists ct(root_ways)]} {
    source $flow_dir/root_way.tcl
    foreach port $ct(root_ways) {
        lassign [root_way $port $ct(root_buffer) $ct(root_way_pitch)] sink count length rule
        puts "cts: $count clock buffers from $port to $sink over $length um, rule $rule"
    }
}

if {[llength $early_pins]} {
    source $flow_dir/early_branch.tcl
    hang_early_pins $early_pins $ct(early_buffer) $ct(root_pitch)
}

if {[info exists ct(late_pins)]} {
    source $flow_dir/early_branch.tcl
    source $flow_dir/late_branch.tcl
    hang_late_pins $ct(late_pins) $floorplan_settings(channels) $ct(early_buffer) $ct(late_inner) $ct(late_lead) \
        $ct(late_most)
}

# The test clock muxes stay as they are: a repair that sizes one moves every
# register behind it.
set_dont_touch [get_cells $ct(fixed_cells)]

# Registers whose leaves are all low-threshold buffers run ahead of those
# behind the RVT clock gates at SS and behind them at FF. Where the settings
# name such registers, each of their leaf nets gets one RVT buffer in front of
# them, whose delay scales over the corners as the gates' does.
if {[info exists ct(same_kind_pins)]} {
    lassign $ct(same_kind_pins) pattern master
    set groups {}
    foreach pin [get_pins $pattern] {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
    foreach net [dict keys $groups] {
        set name [string map {/ _ . _ [ _ ] _} $net]_late
        insert_buffer -buffer_cell $master -load_pins [get_pins [dict get $groups $net]] \
            -buffer_name ${name}_buffer -net_name $name
    }
    puts "cts: [dict size $groups] leaves of $pattern behind $master"
}

# Registers that capture the scheduler's decode straight from the ports sit
# at the end of the top's longest port paths, and their own outputs have
# 90 ps or more to spare. Each of their leaf nets gets one buffer in front of
# them, so that they clock a little after the mean register.
if {[info exists ct(late_capture_pins)]} {
    lassign $ct(late_capture_pins) patterns master
    set groups {}
    foreach pin [get_pins $patterns] {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
    foreach net [dict keys $groups] {
        set name [string map {/ _ . _ [ _ ] _} $net]_capture
        insert_buffer -buffer_cell $master -load_pins [get_pins [dict get $groups $net]] \
            -buffer_name ${name}_buffer -net_name $name
    }
    puts "cts: [dict size $groups] leaves of the port capture registers behind $master"
}

# The spare flops stay free until the tree is built, since a dont_touch flop
# stops the tree builder.
set_dont_touch [get_cells spare_*_SDFH*]

detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
set reports $results/reports
file mkdir $reports
report_clock_skew -digits 1 > $reports/4_1_tree_skew.rpt
report_clock_latency -digits 1 >> $reports/4_1_tree_skew.rpt

save_stage 4_1_tree
