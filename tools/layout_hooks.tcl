# The layout tool's own options, commands and messages for steps that the
# flow writes in OpenROAD's commands. The flow sources this file where
# LAYOUT_HOOKS names it.

# Tree builder: without a skew limit it spends skew on timing; the slew aim
# is at the register pins; where pins are held off the tree it must not copy
# clock gates, or the copies keep those pins open.
proc ::tree_options {max_skew max_slew pins_held_off} {
    set options [list -max_skew $max_skew -max_slew $max_slew]
    if {$pins_held_off} { lappend options -no_gate_clones }
    return $options
}

# Repair of slew and load: nets of ports under case analysis (scan_en,
# test_mode) are left out unless asked for, and their trees then break the
# slew limit once routed.
proc ::design_repair_options {} {
    return -case_ports
}

# Global placement: the placer's own seed, and where the settings ask for
# it, no buffers or sizes kept from the repair passes inside it
proc ::placement_options {seed keep_repair} {
    set options [list -random_seed $seed]
    if {!$keep_repair} { lappend options -keep_resize_below_overflow 0 }
    return $options
}

# Hold repair by default also pads ends that already meet the margin, and
# those cells land on setup paths. Where the settings ask for it, only the
# ends that miss the margin are repaired.
proc ::hold_repair_options {missed_only} {
    if {$missed_only} { return -hold_missed_only }
    return {}
}

# Trials: the commands that open a trial and then keep it or take it back,
# wiring included
proc ::trial_options {} {
    return {begin begin_trial keep {end_trial -keep} undo {end_trial -undo}}
}

# Phrases of the tool's own warnings for a constraint that matches nothing,
# besides OpenROAD's "not found"
proc ::unmatched_constraint_options {} {
    return {{does nothing} {is left out}}
}

# A second batch session of the same tool, for work that must see one corner
# alone; it inherits the environment and these hooks.
proc ::session_options {threads script} {
    return [list [info nameofexecutable] -no_init -no_splash -threads $threads -exit $script]
}

# The shapes of a routed wire through the layout tool's own shape iterator,
# each {rect LAYER X0 Y0 X1 Y1} or {via VIA DX DY}, in database units, a
# via's DX DY being where its own box's lower left corner is moved to.
proc ::wire_shapes {wire} {
    set items {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            lappend items [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
        } else {
            lappend items [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $items
}
