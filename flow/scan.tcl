# FLOP SWAP
# Every flop becomes its scan twin (DFFHQN to SDFH, same drive and Vt), with its enable on scan_en.
# Synchronizer first stages stay plain, so that no chain passes through or ends on one. Supply pins
# are joined later by the grid's global connections.
proc scan_replace_flops {} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
        if {[string match *stage_meta* $name]} continue
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
        [$flop findITerm SE] connect $scan_enable
        incr count
    }
    puts "scan: $count flops replaced by scan flops"

    # Clock gates that synthesis added have their test enable tied low; shift needs every gate open.
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SE]
        if {[$test_enable getNet] eq $scan_enable} continue
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
    }
    puts "scan: $gates clock gates take scan_en as test enable"
}

# CLOCK DOMAIN OF A FLOP
# Walks back from a clock net through buffers, inverters, clock gates and the root mux to the
# functional clock port; scan_clk is passed over, since every root mux selects it in shift.
proc scan_clock_port {net} {
    global scan_clock_ports
    set start [$net getName]
    if {[info exists scan_clock_ports($start)]} { return $scan_clock_ports($start) }
    set queue [list $net]
    set seen [dict create]
    set found ""
    while {[llength $queue] && $found eq ""} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {core_clk lane_rclk0 lane_rclk1 lane_rclk2 lane_rclk3}} { set found [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                lappend queue [[$driver findITerm CLK] getNet]
                continue
            }
            if {[[$driver getMaster] isSequential]} continue
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
            }
        }
    }
    set scan_clock_ports($start) $found
    return $found
}

# CHAINS
# Four lane chains, one per lane clock, on scan_in[0:3]; the core flops are cut by x into the other
# twelve chains. Each chain runs up the west half of its strip and down the east half, so that it
# starts and ends on the south edge, where the scan ports are.
proc scan_order {flops} {
    set sorted [lsort -real -index 1 $flops]
    set half [expr {[llength $sorted] / 2}]
    set up [lsort -real -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $sorted $half end]]
    set order [lmap entry [concat $up $down] { lindex $entry 0 }]

    # No chain ends on a register that another domain synchronizes, since the scan output port
    # would become a second load on the crossing. The nearest other register moves to the end.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [regexp {u_ingress\.(write_gray|ready)|u_deskew\.reset_request} [[lindex $order $last] getName]]} {
        incr last -1
    }
    concat [lreplace $order $last $last] [list [lindex $order $last]]
}

proc scan_connect_chain {index flops} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_[$flop getId]"]
            $output connect $net
        }
    }

    # The RTL ties scan_out low through a port buffer or a tie cell; the chain's end takes its place.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set tied [[$driver findITerm A] getNet]
            [$driver findITerm A] disconnect
            [$driver findITerm A] connect $net
        } else {
            set tied $port_net
            $iterm disconnect
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $port_net
        }
        scan_remove_dead_tie $tied
    }
}

proc scan_remove_dead_tie {net} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} return
    foreach tie $ties { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
}

proc scan_stitch_chains {} {
    global scan_chains scan_lane_chains
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set port [scan_clock_port [[$inst findITerm CLK] getNet]]
        if {$port eq ""} { error "scan: no functional clock reaches [$inst getName]" }
        lassign [$inst getLocation] x y
        dict lappend domains $port [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }

    for {set lane 0} {$lane < $scan_lane_chains} {incr lane} {
        set flops [dict get $domains lane_rclk$lane]
        scan_connect_chain $lane [scan_order $flops]
        puts "scan: chain $lane, lane $lane, [llength $flops] flops"
    }

    set core [lsort -real -index 1 [dict get $domains core_clk]]
    set core_chains [expr {$scan_chains - $scan_lane_chains}]
    set total [llength $core]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $total / $core_chains}]
        set last [expr {($chain + 1) * $total / $core_chains - 1}]
        set index [expr {$scan_lane_chains + $chain}]
        scan_connect_chain $index [scan_order [lrange $core $first $last]]
        puts "scan: chain $index, core, [expr {$last - $first + 1}] flops"
    }
    global_connect
}
