# A wire on M4 in the placed partition's pin margin and one in its middle:
# the view-area check must name the first and pass the second
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/view_area.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M4]
set die [$block getDieArea]

proc draw {net_name x y} {
    set net [odb::dbNet_create $::block $net_name]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $::layer ROUTED
    $encoder addPoint [microns $x] [microns $y]
    $encoder addPoint [microns [expr {$x + 3.0}]] [microns $y]
    $encoder end
}
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDefUnits]}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / [$block getDefUnits]}]
draw case_middle $middle_x $middle_y
draw case_margin $middle_x 1.0

set margin [view_area_shapes $block case_margin]
set middle [view_area_shapes $block case_middle]
puts "case: margin [llength $margin] shapes ([join $margin {, }]), middle [llength $middle] shapes"
if {[llength $margin] != 1 || [llength $middle] != 0} { error "case: the view-area check judged the wires wrongly" }
