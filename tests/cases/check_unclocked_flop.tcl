# Takes one functional flop of a placed level off its clock, as a spare
# flop is, for the case in which the placed-level check must fail
source [file join $::env(FLOW_DIR) lib.tcl]

read_db $results/3_place.odb
set block [ord::get_db_block]
set open [odb::dbNet_create $block case_open_clock]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $open
    puts "case: [$inst getName]/CLK on [$open getName]"
    break
}
write_db $::env(OUTPUT_DIR)/3_place.odb
