# Output lookup of the functional ECO's flavor round on a patch (PATCH) that
# feeds two registers from one new full adder
source [file join $::env(FLOW_DIR) lib.tcl]

read_physical
source $::env(PATCH)

set found {}
foreach entry $eco_new_cells {
    lassign $entry name master register pins
    set nets [eco_output_nets $master $pins]
    puts "case: $name $master drives [join $nets {, }]"
    lappend found {*}$nets
}
if {[lsort $found] ne [lsort $eco_new_nets]} {
    error "case: the new cells drive [lsort $found], the patch adds [lsort $eco_new_nets]"
}
if {[llength $eco_new_cells] != 1} {
    error "case: the patch adds [llength $eco_new_cells] cells for the one adder of the patched netlist"
}

# an adder that drives neither output must stop the lookup
if {![catch {eco_output_nets FAx1_ASAP7_75t_R {A a B b CI c}} message]} {
    error "case: the lookup took an adder without outputs"
}
puts "case: an adder without outputs stops the lookup ($message)"
