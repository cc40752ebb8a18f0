# INSERTION TRIM ON EXTRACTED WIRES
# The specification's insertion window holds the core clock's macro pins, multiplier registers and port
# registers at SS, each 15 ps inside its bounds. The tree stage aims at it on placement estimates, and
# the routed layouts of commit 85aee73 stood 7.5 ps early of the window's centre, with ulrx's multiplier
# registers spread over 31 ps of the 30 ps that the margins leave. The trim stage (flow/trim.tcl) reads
# the routed layout at SS as make measure does and trims the tree in two ways that keep every cell's
# footprint and pins, so that no wire changes:
#  - the leaf that drives the earliest or latest of these sinks takes a slower or faster threshold
#    voltage, one leaf at a time, while that narrows their span toward $insertion_trim_span;
#  - the core clock's mux and the buffers between it and the tree's first branch take the threshold
#    voltages that bring the middle of the span nearest the window's centre.
# Each swap is kept in trim_swaps (instance, master) for the ECO stage to apply; $trim_scene names the
# scene to time, empty in a session of one corner.

proc trim_variants {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} { return [list $master] }
    set variants {}
    foreach vt {R L SL} {
        if {[llength [get_lib_cells -quiet */${stem}$vt]]} { lappend variants ${stem}$vt }
    }
    return $variants
}

proc trim_swap {instance master} {
    set db_instance [sta::sta_to_db_inst $instance]
    if {![dict exists $::trim_originals [$db_instance getName]]} {
        dict set ::trim_originals [$db_instance getName] [[$db_instance getMaster] getName]
    }
    set kept [$db_instance isDoNotTouch]
    $db_instance setDoNotTouch false
    replace_cell $instance $master
    $db_instance setDoNotTouch $kept
    dict set ::trim_swaps [$db_instance getName] $master
}

proc trim_driver_of {pin} {
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} { return [get_cells -of_objects $other] }
    }
    error "insertion trim: no driver of [get_full_name $pin]"
}

# Window sinks by name, with their arrival and the instance that drives their clock pin.
proc trim_window_sinks {} {
    global trim_time trim_pin trim_driver trim_of_driver trim_cell
    array unset trim_time
    array unset trim_pin
    array unset trim_driver
    array unset trim_of_driver
    array unset trim_cell
    set groups [dict create]
    foreach row [clock_tree_rows $::trim_scene] {
        lassign $row tree group name time
        if {$tree eq "core_clk" && $group in {macro multiplier port}} { dict set groups $name $time }
    }
    # Registers' clock pins, and the macros' clock pins as clock_tree_rows finds them
    set macros {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] isBlock]} { lappend macros [sta::db_inst_to_sta $instance] }
    }
    set pins [concat [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] [clock_pins_of $macros]]
    foreach pin $pins {
        set name [get_full_name $pin]
        if {![dict exists $groups $name] || [info exists trim_time($name)]} continue
        set trim_time($name) [dict get $groups $name]
        set trim_pin($name) $pin
        set cell [trim_driver_of $pin]
        set driver [get_full_name $cell]
        set trim_cell($driver) $cell
        set trim_driver($name) $driver
        lappend trim_of_driver($driver) $name
    }
    if {[array size trim_time] != [dict size $groups]} {
        error "insertion trim: [array size trim_time] of [dict size $groups] window sinks found"
    }
}

proc trim_span {} {
    global trim_time
    set times {}
    foreach name [array names trim_time] { lappend times $trim_time($name) }
    set times [lsort -real $times]
    return [list [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

proc trim_retime {names} {
    global trim_time trim_pin
    foreach name $names {
        set trim_time($name) [sink_arrival $trim_pin($name) core_clk $::trim_scene]
    }
}

proc insertion_trim {} {
    global trim_time trim_pin trim_driver trim_of_driver trim_cell insertion_window insertion_trim_span insertion_trim_passes
    trim_window_sinks
    lassign [trim_span] low high mean
    puts "insertion trim: [array size trim_time] window sinks, [format %.1f $low] to [format %.1f $high] ps"

    # LEAVES
    set tried [dict create]
    for {set pass 0} {$pass < $insertion_trim_passes} {incr pass} {
        lassign [trim_span] low high mean
        if {$high - $low <= $insertion_trim_span} break
        # The side farther from the mean goes first; a leaf already tried is passed over.
        set order [lsort -real -index 1 [lmap name [array names trim_time] { list $name $trim_time($name) }]]
        set early [expr {$mean - $low >= $high - $mean}]
        set chosen {}
        foreach side [expr {$early ? {early late} : {late early}}] {
            set list [expr {$side eq "early" ? $order : [lreverse $order]}]
            foreach entry [lrange $list 0 40] {
                set driver $trim_driver([lindex $entry 0])
                if {![dict exists $tried $driver]} { set chosen [list $side $driver]; break }
            }
            if {$chosen ne ""} break
        }
        if {$chosen eq ""} break
        lassign $chosen side driver
        dict set tried $driver 1
        set instance $trim_cell($driver)
        set current [get_property $instance ref_name]
        set best [list $current [expr {$high - $low}]]
        set names $trim_of_driver($driver)
        set saved [lmap name $names { set trim_time($name) }]
        foreach variant [trim_variants $current] {
            if {$variant eq $current} continue
            trim_swap $instance $variant
            trim_retime $names
            lassign [trim_span] new_low new_high
            if {$new_high - $new_low < [lindex $best 1] - 0.05} { set best [list $variant [expr {$new_high - $new_low}]] }
        }
        trim_swap $instance [lindex $best 0]
        if {[lindex $best 0] eq $current} {
            foreach name $names value $saved { set trim_time($name) $value }
        } else {
            trim_retime $names
            puts "insertion trim: $side leaf $driver ([llength $names] window sinks) $current to [lindex $best 0],\
                span [format %.1f [lindex $best 1]] ps"
        }
    }

    # ROOT
    # The mux and the single-load buffers below it move every sink alike; a probe sink gives the move.
    lassign [trim_span] low high mean
    lassign $insertion_window window_low window_high
    set centre [expr {($window_low + $window_high) / 2.0}]
    set block [ord::get_db_block]
    set root_cells [list u_core_clock_mux.u_cell]
    set net [[[$block findInst u_core_clock_mux.u_cell] findITerm Y] getNet]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1} break
        set load [lindex $loads 0]
        if {![string match BUF* [[$load getMaster] getName]]} break
        lappend root_cells [$load getName]
        set output [$load findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} break
        set net [$output getNet]
    }
    set probe [lindex [array names trim_time] 0]
    set probe_pin $trim_pin($probe)
    foreach round {1 2} {
        foreach name $root_cells {
            set instance [sta::db_inst_to_sta [$block findInst $name]]
            set current [get_property $instance ref_name]
            set base [sink_arrival $probe_pin core_clk $::trim_scene]
            set best [list $current [expr {abs(($low + $high) / 2.0 - $centre)}] 0.0]
            foreach variant [trim_variants $current] {
                if {$variant eq $current} continue
                trim_swap $instance $variant
                set move [expr {[sink_arrival $probe_pin core_clk $::trim_scene] - $base}]
                set miss [expr {abs(($low + $high) / 2.0 + $move - $centre)}]
                if {$miss < [lindex $best 1] - 0.05} { set best [list $variant $miss $move] }
            }
            trim_swap $instance [lindex $best 0]
            if {[lindex $best 0] ne $current} {
                set move [lindex $best 2]
                foreach sink [array names trim_time] { set trim_time($sink) [expr {$trim_time($sink) + $move}] }
                set low [expr {$low + $move}]
                set high [expr {$high + $move}]
                puts "insertion trim: root $name $current to [lindex $best 0], [format %+.1f $move] ps"
            }
        }
    }
    # The whole window is timed again, since a leaf's swap also loads its parent.
    trim_retime [array names trim_time]
    lassign [trim_span] low high mean
    puts "insertion trim: window sinks [format %.1f $low] to [format %.1f $high] ps, middle\
        [format %.1f [expr {($low + $high) / 2.0}]] ps against the window's centre of [format %.1f $centre] ps"
}
