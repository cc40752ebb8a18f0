# scan_clk arrival at every register and macro clock pin in shift mode, midway between early and late,
# each sink under the root clock mux that feeds it. The root of a sink is found by walking its clock
# net back through buffers, inverters and clock gates to the first of the five root muxes. Rows are
# tab-separated: root, kind (register or macro), sink pin, arrival in ps.

set roots [dict create u_core_clock_mux.u_cell core_clk]
foreach lane {0 1 2 3} {
    dict set roots "g_lane\[$lane\].u_clock_mux.u_cell" lane_rclk$lane
}

# The instance that drives a net, or an empty string for a port or an undriven net.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The root mux above an instance's clock input, by the clock pin of each cell on the way up.
proc root_of {iterm} {
    global roots
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { error "scan_clock: [[$iterm getInst] getName] has an unconnected clock path" }
        set driver [net_driver $net]
        if {$driver eq ""} { error "scan_clock: the clock of [[$iterm getInst] getName] reaches a port before a root mux" }
        set name [string map {\\ {}} [$driver getName]]
        if {[dict exists $roots $name]} { return [dict get $roots $name] }
        set master [[$driver getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set next [$driver findITerm $input]
        if {$next eq "NULL"} { error "scan_clock: no input $input on $name ($master) above [[$iterm getInst] getName]" }
        set net [$next getNet]
    }
    error "scan_clock: no root mux within 64 cells above [[$iterm getInst] getName]"
}

proc scan_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(scan_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "scan_clock: no rising scan_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc write_scan_clock_rows {file} {
    set stream [open $file w]
    set count 0
    foreach instance [[ord::get_db_block] getInsts] {
        set master [$instance getMaster]
        if {![$master isSequential] && ![$master isBlock]} continue
        if {[string match ICG* [$master getName]]} continue
        set kind [expr {[$master isBlock] ? "macro" : "register"}]
        foreach iterm [$instance getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet [string map {\\ {}} [$instance getName]]/[[$iterm getMTerm] getName]]
            if {$pin eq "" || ![sta::is_clock $pin]} continue
            # A sink that scan_clk does not reach is written with no arrival, for the report to list.
            with_output_to_variable text { report_arrival -digits 3 $pin }
            set arrival [expr {[string match "*(scan_clk ^)*" $text] ? [scan_arrival $pin] : "none"}]
            puts $stream [join [list [root_of $iterm] $kind [get_full_name $pin] $arrival] \t]
            incr count
        }
    }
    close $stream
    if {$count == 0} { error "scan_clock: no clock pin of a register or macro was found" }
}

# The test enable of every clock gate, traced back from its SE pin through buffers and inverters to a
# port. Rows are tab-separated: "enable", gate instance, the port reached (or the cell that stopped the
# walk), and the number of inverters on the way.
proc write_scan_enable_rows {file} {
    set stream [open $file w]
    set count 0
    foreach instance [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$instance getMaster] getName]]} continue
        set net [[$instance findITerm SE] getNet]
        set inverters 0
        set reached "unconnected"
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} {
                set reached [[lindex $bterms 0] getName]
                break
            }
            set driver [net_driver $net]
            if {$driver eq ""} {
                set reached "undriven net [$net getName]"
                break
            }
            set master [[$driver getMaster] getName]
            if {![string match BUF* $master] && ![string match INV* $master]} {
                set reached "cell $master"
                break
            }
            if {[string match INV* $master]} { incr inverters }
            set net [[$driver findITerm A] getNet]
        }
        puts $stream [join [list enable [string map {\\ {}} [$instance getName]] $reached $inverters] \t]
        incr count
    }
    close $stream
    if {$count == 0} { error "scan_clock: no clock gate was found" }
}
