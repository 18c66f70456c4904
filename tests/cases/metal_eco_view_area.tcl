# A wire on M4 in the placed partition's pin margin, a via stack from M3 to
# M5 there with no wire on M4 or M5, and a wire in the middle: the
# view-area check must name the first two and pass the third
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

# the via stack
set tech [ord::get_db_tech]
foreach via [$tech getVias] {
    set pair [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    if {$pair eq {M3 M4} && ![info exists m3_via]} { set m3_via $via }
    if {$pair eq {M4 M5} && ![info exists m4_via]} { set m4_via $via }
}
set net [odb::dbNet_create $block case_stack]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [microns [expr {$middle_x + 6.0}]] [microns 1.0]
$encoder addPoint [microns [expr {$middle_x + 9.0}]] [microns 1.0]
$encoder addTechVia $m3_via
$encoder addTechVia $m4_via
$encoder end

set margin [view_area_shapes $block case_margin]
set stack [view_area_shapes $block case_stack]
set middle [view_area_shapes $block case_middle]
puts "case: margin wire [llength $margin] shapes ([join $margin {, }]), via stack [llength $stack] shapes\
    ([join $stack {, }]), middle [llength $middle] shapes"
if {[llength $margin] != 1 || [llength $stack] < 2 || [llength $middle] != 0} {
    error "case: the view-area check judged the shapes wrongly"
}
