# Shared procedures of the layout scripts

set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)

# A study may point SETTINGS at another copy of the level's settings.
if {[info exists ::env(SETTINGS)]} {
    source $::env(SETTINGS)
} else {
    source $flow_dir/$level/settings.tcl
}

# Options, commands and messages of the layout tool's own, which its hooks
# give where LAYOUT_HOOKS names them; without hooks a step runs with
# OpenROAD's defaults.
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
proc tool_options {step args} {
    if {[info commands ::${step}_options] eq ""} { return {} }
    ${step}_options {*}$args
}

# Lines of a read's messages that tell of a constraint matching nothing:
# OpenROAD's "not found" and any phrases of the tool's own from the hooks
proc unmatched_constraints {messages} {
    set phrases [concat {{not found}} [tool_options unmatched_constraint]]
    regexp -all -inline -line "^.*(?:[join $phrases |]).*\$" $messages
}

# The slow corner unless a session names another set of libraries.
proc read_libraries {} {
    set cells [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) : $::env(LIBERTY_SS)}]
    foreach lib [concat $cells $::env(MACRO_LIBERTY_SS)] { read_liberty $lib }
}

proc read_physical {} {
    read_lef -tech $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef -library $lef }
}

# Constraints and wire values go on after every load, since the database
# keeps neither. A query that finds nothing, or an exception left with
# nothing, stops the flow: the constraint would silently do nothing.
proc read_constraints {{sdc ""}} {
    global platform
    if {$sdc eq ""} { set sdc $::env(SDC_FILE) }
    tee -variable messages -quiet [list read_sdc $sdc]
    puts $messages
    set unmatched [unmatched_constraints $messages]
    if {[llength $unmatched]} {
        error "[llength $unmatched] constraints of [file tail $sdc] match nothing:\n[join $unmatched \n]"
    }
    source $platform/setRC.tcl
    if {[info exists ::grid_settings(extra_layer_rc)]} {
        foreach {layer resistance} $::grid_settings(extra_layer_rc) {
            set_layer_rc -layer $layer -resistance $resistance
        }
    }
}

# Cells added by any step need their supply pins joined again.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

proc load_stage {stage} {
    read_libraries
    read_db $::results/$stage.odb
    read_constraints
}

# Stages behind the clock tree time both modes at the slow, typical and
# fast corners at once, so that repairs see hold in shift and at FF. The
# slow libraries are read first, since pins and functions come from the
# first library that has a cell.
set flow_modes {func shift}
set flow_corners {ss tt ff}

proc corner_libraries {corner} {
    concat $::env(LIBERTY_[string toupper $corner]) [macro_liberty $corner]
}

# Macros' views of one corner: a partition has one per corner, and the
# SRAMs have only the typical view that the slow list names.
proc macro_liberty {corner} {
    set views {}
    foreach lib $::env(MACRO_LIBERTY_SS) {
        set other [string map [list _ss.lib _$corner.lib] $lib]
        lappend views [expr {[file exists $other] ? $other : $lib}]
    }
    return $views
}

# Takes off the case analysis that each mode's SDC sets on ports, in every
# mode of the session, and returns what it took off for case_analysis_on
proc case_analysis_off {} {
    set held {}
    set each_corner [expr {[info exists ::scene_settings(budgets_each_corner)] && $::scene_settings(budgets_each_corner)}]
    foreach mode $::flow_modes {
        set handle [open $::env(SDC_DIR)/$::level.$mode.sdc]
        set text [read $handle]
        close $handle
        set values [regexp -all -inline -line {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $text]
        set session_modes [expr {$each_corner ? [lmap corner $::flow_corners { string cat ${mode}_$corner }] : [list $mode]}]
        foreach session_mode $session_modes {
            set_mode $session_mode
            foreach {- value ports} $values {
                unset_case_analysis [get_ports $ports]
                lappend held [list $session_mode $value $ports]
            }
        }
    }
    if {![llength $held]} { error "case_analysis_off: no SDC of $::level sets a case on a port" }
    return $held
}

proc case_analysis_on {held} {
    foreach item $held {
        lassign $item mode value ports
        set_mode $mode
        set_case_analysis $value [get_ports $ports]
    }
}

proc read_mode_constraints {mode} {
    global platform
    set sdc $::env(SDC_DIR)/$::level.$mode.sdc
    tee -variable messages -quiet [list read_sdc -mode $mode $sdc]
    set unmatched [unmatched_constraints $messages]
    if {[llength $unmatched]} {
        error "[llength $unmatched] constraints of [file tail $sdc] match nothing:\n[join $unmatched \n]"
    }
}

proc set_wire_values {} {
    global platform
    source $platform/setRC.tcl
    if {[info exists ::grid_settings(extra_layer_rc)]} {
        foreach {layer resistance} $::grid_settings(extra_layer_rc) {
            set_layer_rc -layer $layer -resistance $resistance
        }
    }
}

# Every corner's libraries, each file once
proc read_corner_libraries {} {
    set read {}
    foreach corner $::flow_corners {
        foreach lib [corner_libraries $corner] {
            if {$lib ni $read} { read_liberty $lib; lappend read $lib }
        }
    }
}

# The SDCs count port budgets from the tree's mean arrival, which they
# measure while they are read, so wires are estimated first and again after.
# The scenes are defined once in a session, and a later call only
# estimates the wires again.
set scenes_defined 0
proc time_scenes {parasitics} {
    set_wire_values
    estimate_wires $parasitics
    set ::clock_tree_built 1
    if {$::scenes_defined} return
    set ::scenes_defined 1
    if {[info exists ::scene_settings(budgets_each_corner)] && $::scene_settings(budgets_each_corner)} {
        corner_budgets $parasitics
        estimate_wires $parasitics
        return
    }
    foreach mode $::flow_modes {
        set_mode $mode
        foreach corner $::flow_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
    }
    foreach mode $::flow_modes {
        read_mode_constraints $mode
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    estimate_wires $parasitics
}

# A port budget counts from the register nearest the tree's mean arrival,
# and with several corners in one session the SDC picks one register for
# all of them. Sign-off reads each corner alone and picks one at each, up
# to 15 ps apart in hold at FF. Here each mode's SDC is read at each corner
# in a session of its own, written back with its reference registers, and
# each scene gets a mode of its own that reads that copy. Those sessions
# estimate global-routing wires as placed ones, since they don't route.
proc corner_budgets {parasitics} {
    set folder $::results/budgets/[pid]
    file mkdir $folder
    set database $folder/database.odb
    write_db $database
    set ::env(BUDGET_DATABASE) $database
    set ::env(BUDGET_PARASITICS) [expr {$parasitics eq "global_routing" ? "placement" : $parasitics}]
    set sessions {}
    foreach mode $::flow_modes {
        foreach corner $::flow_corners {
            set ::env(BUDGET_MODE) $mode
            set ::env(BUDGET_CORNER) $corner
            set ::env(BUDGET_SDC) $folder/${mode}_$corner.sdc
            set command [tool_options session 2 $::flow_dir/port_budgets.tcl]
            if {![llength $command]} { error "port budgets: the layout hooks give no way to start a session" }
            lappend sessions ${mode}_$corner [open "|$command 2>@1" r]
        }
    }
    set failed {}
    foreach {scene channel} $sessions {
        set log [read $channel]
        set handle [open $folder/$scene.log w]
        puts -nonewline $handle $log
        close $handle
        if {[catch {close $channel}] || ![file exists $folder/$scene.sdc]} { lappend failed $scene }
    }
    if {[llength $failed]} { error "port budgets: no constraints for [join $failed {, }] (logs in $folder)" }
    file delete $database

    foreach mode $::flow_modes {
        foreach corner $::flow_corners {
            set_mode ${mode}_$corner
            define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [corner_libraries $corner]
        }
    }
    foreach mode $::flow_modes {
        foreach corner $::flow_corners {
            tee -variable messages -quiet [list read_sdc -mode ${mode}_$corner $folder/${mode}_$corner.sdc]
            set unmatched [unmatched_constraints $messages]
            if {[llength $unmatched]} {
                error "[llength $unmatched] resolved constraints of ${mode}_$corner match nothing:\n[join $unmatched \n]"
            }
            set_mode ${mode}_$corner
            set_propagated_clock [all_clocks]
        }
    }
}

proc load_scenes {stage {parasitics placement}} {
    read_corner_libraries
    read_db $::results/$stage.odb
    time_scenes $parasitics
}

proc estimate_wires {parasitics} {
    switch $parasitics {
        placement { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        extracted {
            # Cut layers take their resistance in ohms, as in sign-off's
            # extraction. setRC.tcl sets it in the session's unit, which is
            # 1000 times too small before any Liberty is read, and leaves V9
            # at zero.
            set tech [ord::get_db_tech]
            foreach {layer ohms} $::route_settings(cut_resistance) { [$tech findLayer $layer] setResistance $ohms }
            define_process_corner -ext_model_index 0 rules
            extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
            file mkdir $::results/parasitics
            set spef $::results/parasitics/[pid].spef
            write_spef $spef
            read_spef $spef
            file delete $spef
        }
    }
}

# Worst setup and hold slack of each scene, in one line each
proc report_scenes {tag} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts [format "%s: %-9s setup %7.1f tns %8.1f hold %7.1f" $tag $name \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
}

proc save_stage {stage} {
    write_db $::results/$stage.odb
    write_def $::results/$stage.def
}

proc microns {value} {
    expr {round($value * [[ord::get_db_block] getDefUnits])}
}

proc dbu_to_microns {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc snap {value pitch {offset 0.0}} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Both modes at every corner on extracted wires, for the ECO stages, which
# extract again at each call
proc load_eco_timing {tag} {
    time_scenes extracted
    report_scenes $tag
}

# The nets that a new cell of a functional ECO patch drives, on every output
# pin of its master that the patch connects. An adder drives CON and SN, a
# flop QN, so the pin names come from the library and not from the patch.
proc eco_output_nets {master pins} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "functional eco: no master $master in the libraries" }
    set nets {}
    foreach mterm [$cell getMTerms] {
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "OUTPUT" && [dict exists $pins $pin]} { lappend nets [dict get $pins $pin] }
    }
    if {![llength $nets]} { error "functional eco: the patch connects no output of $master" }
    return $nets
}
