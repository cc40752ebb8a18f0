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
    scan_end_off_crossing [lmap entry [concat $up $down] { lindex $entry 0 }]
}

# No chain ends on a register that another domain synchronizes, since the scan output port
# would become a second load on the crossing. The nearest other register moves to the end.
proc scan_end_off_crossing {order} {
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

# CHAINS BY CLOCK LEAF
# A QN to SI link between flops on different leaves of the tree carries their skew, and at FF about
# one such link in ten then needs a hold buffer, against one in a hundred inside a leaf. Once the
# tree is built, the chains are stitched again so that each leaf's flops follow one another. Every
# chain keeps its ports and its length, and each lane chain its own flops.
proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc scan_net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

# The chain from its scan_out port back to scan_in, through the buffers and inverters that
# placement and repair put on it: the net at the first flop's SI, the flops, and the load that
# leads from the last flop to the port. That load is taken where no other logic hangs on the way,
# so that moving it moves nothing else.
proc scan_trace_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set load ""
    set tail ""
    set head ""
    set flops {}
    while {[set driver [scan_net_driver $net]] ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$tail eq "" && [scan_net_loads $net] > 1} { set tail $load }
        if {[string match SDFH* $master]} {
            if {$tail eq ""} { set tail $load }
            set flops [linsert $flops 0 $inst]
            set load [$inst findITerm SI]
            set head [$load getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set load [$inst findITerm A]
        } else {
            error "scan: chain $index passes through $master [$inst getName]"
        }
        set net [$load getNet]
    }
    if {"scan_in\[$index\]" ni [lmap port [$net getBTerms] { $port getName }] || $tail eq ""} {
        error "scan: chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
    }
    list $head $flops $tail
}

proc scan_leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    set driver [scan_net_driver $net]
    expr {$driver eq "" ? [$net getName] : [[$driver getInst] getName]}
}

# Links between leaves, and the chain's length in microns from flop to flop
proc scan_chain_figures {flops} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set links 0
    set length 0
    foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
        if {[scan_leaf $previous] ne [scan_leaf $flop]} { incr links }
        lassign [$previous getLocation] x0 y0
        lassign [$flop getLocation] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    list $links [expr {$length / double($dbu)}]
}

# Flops as {flop x y} in microns, grouped by leaf
proc scan_leaf_groups {flops} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set groups [dict create]
    foreach flop $flops {
        lassign [$flop getLocation] x y
        dict lappend groups [scan_leaf $flop] [list $flop [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    return $groups
}

proc scan_centre {members} {
    set count [llength $members]
    list [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 1 }]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 2 }]] / $count}]
}

# Leaves in the order of scan_order, by their centres: up the west half, down the east half. Inside
# a leaf the chain goes on to the nearest flop not yet taken.
proc scan_leaf_order {flops} {
    set leaves {}
    dict for {leaf members} [scan_leaf_groups $flops] {
        lappend leaves [list $members {*}[scan_centre $members]]
    }
    set west {}
    set east {}
    set taken 0
    foreach leaf [lsort -real -index 1 $leaves] {
        if {2 * $taken < [llength $flops]} { lappend west $leaf } else { lappend east $leaf }
        incr taken [llength [lindex $leaf 0]]
    }
    set leaves [concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]]

    set order {}
    set here [list [lindex $leaves 0 1] 0.0]
    foreach leaf $leaves {
        set left [lindex $leaf 0]
        while {[llength $left]} {
            set best 0
            set best_distance Inf
            set index 0
            foreach entry $left {
                set distance [expr {abs([lindex $entry 1] - [lindex $here 0]) + abs([lindex $entry 2] - [lindex $here 1])}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set entry [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order [lindex $entry 0]
            set here [lrange $entry 1 2]
        }
    }
    scan_end_off_crossing $order
}

# Nets that lost their last load go, with the buffers that drove only them.
proc scan_remove_unloaded {names} {
    set block [ord::get_db_block]
    set removed 0
    while {[llength $names]} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [scan_net_loads $net]} continue
        set driver [scan_net_driver $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
            lappend names [[[$inst findITerm A] getNet] getName]
            odb::dbInst_destroy $inst
            incr removed
        }
        odb::dbNet_destroy $net
    }
    return $removed
}

proc restitch_chains_by_leaf {} {
    global scan_chains scan_lane_chains
    set before {0 0}
    set core {}
    set old_nets {}
    for {set index 0} {$index < $scan_chains} {incr index} {
        lassign [scan_trace_chain $index] head($index) flops tail($index)
        set length($index) [llength $flops]
        set before [lmap total $before figure [scan_chain_figures $flops] { expr {$total + $figure} }]
        foreach flop $flops {
            lappend old_nets [[[$flop findITerm SI] getNet] getName]
        }
        lappend old_nets [[$tail($index) getNet] getName]
        if {$index < $scan_lane_chains} {
            set order($index) [scan_leaf_order $flops]
        } else {
            lappend core {*}$flops
        }
    }

    # The core chains share the core flops out again: leaves by the x of their centres, each chain
    # taking whole leaves as far as its length allows.
    set leaves {}
    dict for {leaf members} [scan_leaf_groups $core] {
        set flops [lmap entry [lsort -real -index 1 $members] { lindex $entry 0 }]
        lappend leaves [list $flops [lindex [scan_centre $members] 0]]
    }
    set sequence [concat {*}[lmap leaf [lsort -real -index 1 $leaves] { lindex $leaf 0 }]]
    set first 0
    for {set index $scan_lane_chains} {$index < $scan_chains} {incr index} {
        set last [expr {$first + $length($index) - 1}]
        set order($index) [scan_leaf_order [lrange $sequence $first $last]]
        set first [expr {$last + 1}]
    }

    # Stitching
    set after {0 0}
    for {set index 0} {$index < $scan_chains} {incr index} {
        set net $head($index)
        foreach flop $order($index) {
            set input [$flop findITerm SI]
            $input disconnect
            $input connect $net
            set net [[$flop findITerm QN] getNet]
        }
        $tail($index) disconnect
        $tail($index) connect $net
        set after [lmap total $after figure [scan_chain_figures $order($index)] { expr {$total + $figure} }]
    }
    set removed [scan_remove_unloaded [lsort -unique $old_nets]]

    for {set index 0} {$index < $scan_chains} {incr index} {
        if {[lindex [scan_trace_chain $index] 1] ne $order($index)} {
            error "scan: chain $index does not trace as stitched"
        }
    }
    puts "scan: chains stitched by clock leaf, [lindex $before 0] links between leaves before and [lindex $after 0] after,\
        [format %.0f [lindex $before 1]] um from flop to flop before and [format %.0f [lindex $after 1]] um after,\
        $removed buffers without a load removed"
}
