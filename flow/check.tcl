# Checks of a placed level in one mode: constraints, macros and supplies.
# Every fault is listed, and the script fails if there is any.

source [file join [file dirname [info script]] lib.tcl]

set mode $::env(MODE)
set stage $::env(STAGE)
set faults {}
proc fault {text} { lappend ::faults $text }

read_libraries
read_db $results/$stage.odb
if {[catch {read_constraints $::env(SDC_DIR)/$level.$mode.sdc} message]} { fault $message }
estimate_parasitics -placement

# constraints
set reports $results/reports
file mkdir $reports
set setup_report $reports/check_setup_$mode.rpt
check_setup -verbose > $setup_report
set text [read [set file [open $setup_report]]]
close $file
# Unused spare flops have their clock on their cluster's tie, so they are the
# one kind of unclocked register allowed. Any other warning, or an unclocked
# pin of another cell, is a fault.
set warnings {}
foreach line [split $text \n] {
    if {[string match Warning:* $line]} {
        lappend warnings [list [string trim $line]]
    } elseif {[llength $warnings] && [string trim $line] ne ""} {
        lset warnings end end+1 [string trim $line]
    }
}
foreach warning $warnings {
    set pins [lrange $warning 1 end]
    set spares [lsearch -all -inline -glob $pins spare_*_SDFH*/CLK]
    if {[string match {*unclocked register/latch pin*} [lindex $warning 0]] && [llength $pins]
            && [llength $spares] == [llength $pins]} {
        puts "check: [llength $spares] unused spare flops are unclocked, their clocks tied low"
        continue
    }
    fault "$mode: [join $warning "\n    "]"
}
with_output_to_variable unconstrained { report_checks -unconstrained -format end -group_path_count 5 }
if {[regexp {\(unconstrained\)|unconstrained} $unconstrained]} {
    fault "$mode: unconstrained paths:\n$unconstrained"
}

# macros: upright, inside the die, apart, fixed
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "macro $name is not fixed ([$inst getPlacementStatus])" }
    set orient [$inst getOrient]
    if {$orient ni {R0 R180 MX MY}} { fault "macro $name is turned ($orient); only R0, R180, MX and MY keep its gates upright" }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fault "macro $name lies outside the die"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fault "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# supply pins
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr open
            if {$open <= 10} { fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on the grid" }
        }
    }
}
if {$open > 10} { fault "and [expr {$open - 10}] more supply pins off the grid" }

# placement
if {[catch {check_placement -verbose} message]} { fault "placement: $message" }

if {[llength $faults]} {
    puts "CHECK FAILED: $level $stage $mode"
    foreach item $faults { puts "  $item" }
    exit 1
}
puts "CHECK PASSED: $level $stage $mode, [llength $macros] macros"
