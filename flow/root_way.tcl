# Clock buffers along the way from a port to the one clock pin it feeds

proc root_way {port buffer_master pitch} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]

    # Buffers that earlier steps strung on the way go, back to the port's
    # own net, and the pin at the end is the way's sink.
    set doomed {}
    set net $port_net
    while 1 {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} {
            error "root way: $port reaches [llength $loads] pins through [llength $doomed] buffers, and a way serves one"
        }
        set sink [lindex $loads 0]
        set inst [$sink getInst]
        set master [$inst getMaster]
        if {![$master isCore] || ![string match BUF* [$master getName]]} break
        lappend doomed [$inst getName]
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$output getNet]
    }
    if {[llength $doomed]} { remove_buffers {*}$doomed }
    set sink_name [[$sink getInst] getName]/[[$sink getMTerm] getName]

    # New buffers along the straight line, placed from the sink back, each
    # taking the port net's loads. The first stands at the port, since the
    # port's own driver is far weaker than a clock buffer.
    set box [[$block findBTerm $port] getBBox]
    set x0 [dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y0 [dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set box [$sink getBBox]
    set x1 [dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y1 [dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, round($length / $pitch))}]
    for {set k $count} {$k >= 1} {incr k -1} {
        set share [expr {($k - 1.0) / $count}]
        insert_buffer -buffer_cell $buffer_master -net [$port_net getName] \
            -location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]] \
            -buffer_name ${port}_root_$k -net_name ${port}_root_$k
    }

    # The way's nets are clock nets with the rule of the trunk behind the
    # sink, and no later repair may size or buffer them.
    set trunk_net [[lindex [lmap iterm [[$sink getInst] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    set rule [$trunk_net getNonDefaultRule]
    set nets {}
    set buffers {}
    set net $port_net
    while 1 {
        $net setSigType CLOCK
        if {$rule ne "NULL"} { $net setNonDefaultRule $rule }
        lappend nets [$net getName]
        set load [lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set inst [$load getInst]
        if {[$inst getName] eq [[$sink getInst] getName]} break
        lappend buffers [$inst getName]
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
    set_dont_touch [get_cells $buffers]
    set_dont_touch [get_nets $nets]
    return [list $sink_name $count [format %.1f $length] [expr {$rule eq "NULL" ? "none" : [$rule getName]}]]
}
