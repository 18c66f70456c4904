# Spare-cell clusters at fixed places, for metal-only changes

# Sites that fixed cells, macro halos and placement blockages take, per row
proc spare_obstacles {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set x0 [expr {$x0 - [$halo xMin]}]; set y0 [expr {$y0 - [$halo yMin]}]
            set x1 [expr {$x1 + [$halo xMax]}]; set y1 [expr {$y1 + [$halo yMax]}]
        }
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set taken {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$y1 <= [$rbox yMin] || $y0 >= [$rbox yMax] || $x1 <= [$rbox xMin] || $x0 >= [$rbox xMax]} continue
            lappend spans [list $x0 $x1]
        }
        dict set taken [$row getName] $spans
    }
    return $taken
}

# The free place nearest to (x, y) for a cell of the given width, as
# {row x distance}, or {} when no row within reach has one
proc spare_site {taken width x y reach} {
    set block [ord::get_db_block]
    set best {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set dy [expr {abs([$rbox yMin] - $y)}]
        if {$dy > $reach || ([llength $best] && $dy >= [lindex $best 2])} continue
        set site [[$row getSite] getWidth]
        set left [$rbox xMin]
        set last [expr {[$rbox xMax] - $width}]
        set start [expr {$left + round(double($x - $width / 2 - $left) / $site) * $site}]
        set spans [dict get $taken [$row getName]]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            set found 0
            foreach sign {1 -1} {
                set cx [expr {$start + $sign * $step * $site}]
                if {$cx < $left || $cx > $last} continue
                set clear 1
                foreach span $spans {
                    if {[lindex $span 0] < $cx + $width && [lindex $span 1] > $cx} { set clear 0; break }
                }
                if {!$clear} continue
                set distance [expr {abs($cx + $width / 2 - $x) + $dy}]
                if {![llength $best] || $distance < [lindex $best 2]} { set best [list $row $cx $distance] }
                set found 1
                break
            }
            if {$found} break
        }
    }
    return $best
}

# Places one cluster around (x, y) in microns. Each cell takes the free site
# nearest to the centre, largest cells first, and every input is tied to the
# TIELO of its tie group.
proc spare_cluster {taken_name index x y cells reach} {
    upvar $taken_name taken
    set db [ord::get_db]
    set block [ord::get_db_block]
    set cx [microns $x]
    set cy [microns $y]
    set ordered [lsort -decreasing -real -index 3 [lmap cell $cells {
        lassign $cell master count group
        set m [$db findMaster $master]
        if {$m eq "NULL"} { error "spares: no master $master" }
        list $master $count $group [$m getWidth]
    }]]
    set ties {}
    set placed {}
    set serial {}
    foreach cell $ordered {
        lassign $cell master count group width
        for {set k 0} {$k < $count} {incr k} {
            set base [regsub {_ASAP7.*$} $master {}]
            dict incr serial $base
            set name [format "spare_%02d_%s_%d" $index $base [expr {[dict get $serial $base] - 1}]]
            set site [spare_site $taken $width $cx $cy [microns $reach]]
            if {![llength $site]} { error "spares: no room for $name within $reach um of ($x, $y)" }
            lassign $site row left
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $left [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            set spans [dict get $taken [$row getName]]
            lappend spans [list $left [expr {$left + $width}]]
            dict set taken [$row getName] $spans
            if {[string match TIELO* $master]} {
                set net [odb::dbNet_create $block [format "spare_%02d_tie%s" $index $group]]
                [$inst findITerm L] connect $net
                dict set ties $group $net
            }
            lappend placed [list $inst $group]
        }
    }
    foreach item $placed {
        lassign $item inst group
        if {[string match TIE* [[$inst getMaster] getName]]} continue
        if {![dict exists $ties $group]} { error "spares: tie group $group of cluster $index has no TIELO" }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect [dict get $ties $group] }
        }
    }
    return [llength $placed]
}

# Cluster centres: the cells of each grid {x0 y0 x1 y1 columns rows}, and
# single points {x y}
proc spare_points {grids points} {
    set result {}
    foreach grid $grids {
        lassign $grid x0 y0 x1 y1 columns rows
        for {set j 0} {$j < $rows} {incr j} {
            for {set i 0} {$i < $columns} {incr i} {
                lappend result [list [expr {$x0 + ($x1 - $x0) * ($i + 0.5) / $columns}] \
                    [expr {$y0 + ($y1 - $y0) * ($j + 0.5) / $rows}]]
            }
        }
    }
    concat $result $points
}

proc insert_spares {grids points cells reach} {
    set taken [spare_obstacles]
    set index 0
    set count 0
    foreach point [spare_points $grids $points] {
        lassign $point x y
        incr count [spare_cluster taken $index $x $y $cells $reach]
        incr index
    }
    set spares [get_cells spare_*]
    set gates [lsearch -all -inline -not -glob [lmap cell $spares { get_full_name $cell }] spare_*_SDFH*]
    set_dont_touch [get_cells $gates]
    set_dont_touch [get_nets spare_*_tie*]
    list $index $count
}
