# Options of the layout tool's own for steps that the flow writes in
# OpenROAD's commands. The flow sources this file where LAYOUT_HOOKS names it.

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

# Global placement: where the settings ask for it, the repair passes inside
# it keep no buffers or sizes
proc ::placement_options {keep_repair} {
    if {$keep_repair} { return {} }
    return [list -keep_resize_below_overflow 0]
}

# A second batch session of the same tool, for work that must see one corner
# alone; it inherits the environment and these hooks.
proc ::session_options {threads script} {
    return [list [info nameofexecutable] -no_init -no_splash -threads $threads -exit $script]
}
