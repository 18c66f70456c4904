# Shapes of the nets given that lie where a partition's view shows the exact
# shapes to the top: outside its closed area, on the layers that the view
# closes there (the channel and the margins at the pins).
proc view_area_shapes {block net_names} {
    if {![info exists ::abstract_settings(channel_closed_layers)]} { return {} }
    if {[info commands ::wire_shapes] eq ""} { error "view area: the wires' shapes need the layout hooks (LAYOUT_HOOKS)" }
    set die [$block getDieArea]
    set margin [microns $::floorplan_settings(top_channel_margin)]
    set x0 [expr {[$die xMin] + $margin}]
    set y0 [expr {[$die yMin] + $margin}]
    set x1 [expr {[$die xMax] - [microns $::floorplan_settings(top_channel_width)]}]
    set y1 [expr {[$die yMax] - $margin}]
    set outside {}
    foreach net_name $net_names {
        set wire [[$block findNet $net_name] getWire]
        if {$wire eq "NULL"} continue
        foreach item [wire_shapes $wire] {
            if {[lindex $item 0] eq "via"} {
                # a via's metal on its bottom and top layers, over its own box
                lassign $item - via dx dy
                set box [$via getBBox]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                set xmin [expr {[$box xMin] + $dx}]
                set ymin [expr {[$box yMin] + $dy}]
                set xmax [expr {[$box xMax] + $dx}]
                set ymax [expr {[$box yMax] + $dy}]
            } else {
                lassign $item - tech_layer xmin ymin xmax ymax
                set layers [list [$tech_layer getName]]
            }
            foreach layer $layers {
                if {$layer ni $::abstract_settings(channel_closed_layers)} continue
                if {$xmin < $x0 || $ymin < $y0 || $xmax > $x1 || $ymax > $y1} {
                    lappend outside "$net_name on $layer at [dbu_to_microns $xmin] [dbu_to_microns $ymin]"
                }
            }
        }
    }
    return $outside
}
