# The top's functional constraints with the SRAM inputs' hold check cut
source [file join [file dirname [info script]] .. .. .. constraints lanecodec.func.sdc]
set_false_path -hold -to [get_pins -filter "direction == input" -of_objects [get_cells -filter "ref_name =~ fakeram7*" *]]
