# The timing-model writer against the timer on one full adder before a
# register (tests/cases/measure_port_cones_adder/netlist.v) at TT, ideal
# clock, no wires: each input's hold figure from the timer, with the path
# it takes, and a model written in each of three states of the adder:
# as it is, with its CON to SN arcs disabled, and with 0.6 fF on CON.
# Writes OUTPUT_DIR/timer.tsv and OUTPUT_DIR/model_<state>.lib for
# scripts/adder_model_probe.py.

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] { read_lef $lef }
foreach lib $::env(LIBERTY_TT) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design adder_cone
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {a b ci}]
set_input_transition 0 [get_ports {a b ci}]

set out $::env(OUTPUT_DIR)
file mkdir $out
set timer [open $out/timer.tsv w]

# hold figure: the capture's required time less the data's delay
proc hold_figure {port edge} {
    set end [find_timing_paths -${edge}_from [get_ports $port] -to [get_pins u_reg/D] -path_delay min]
    set start [lindex [get_property $end points] 0]
    set through [lmap point [get_property $end points] { get_full_name [get_property $point pin] }]
    list [expr {[get_property $end required] - [get_property $end arrival] + [get_property $start arrival]}] \
        [expr {"u_add/CON" in $through ? "CON" : "direct"}]
}

proc probe {state} {
    global out timer
    foreach port {a b ci} {
        foreach edge {rise fall} {
            lassign [hold_figure $port $edge] figure path
            puts $timer [join [list $state $port $edge [format %.2f $figure] $path] \t]
        }
    }
    write_timing_model -library_name model_$state -cell_name adder_cone $out/model_$state.lib
}

probe as_is
set_disable_timing -from CON -to SN [get_cells u_add]
probe con_sn_disabled
unset_disable_timing -from CON -to SN [get_cells u_add]
set_load 0.6 [get_nets con_n]
probe con_loaded
close $timer
