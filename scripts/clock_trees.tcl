# Clock arrival at every sink of the core and lane trees, midway between early and late, in the
# given scene (empty in a session of one corner). Rows are tab-separated: tree, group, sink pin,
# arrival in ps.

# GROUPS OF THE CORE TREE
# The multiplier arrays are the derotator engines' complex multipliers and the canceller lanes'
# MAC, from the operand registers to the accumulators. Port registers are those that the east
# ports and the scan inputs reach without another register between.
set multiplier_patterns {
    *u_engine.u_multiply.*
    *u_lane.tail_pick* *u_lane.tail_word* *u_lane.coefficient*
    *u_lane.part_high* *u_lane.part_low* *u_lane.product_real* *u_lane.product_imag*
    *u_lane.accumulator_real* *u_lane.accumulator_imag*
}
set port_inputs {out_ready ret_valid ret_data* scan_in*}
set port_outputs {out_valid out_data* out_tag* ret_ready}
set lane_clocks {lane_rclk0 lane_rclk1 lane_rclk2 lane_rclk3}

proc arrival_text {pin scene} {
    set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
    with_output_to_variable text { report_arrival {*}$options -digits 3 $pin }
    return $text
}

proc sink_arrival {pin clock scene} {
    set text [arrival_text $pin $scene]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "clock_trees: no rising $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc clock_pins_of {instances} {
    set pins {}
    foreach instance $instances {
        foreach pin [get_pins -of_objects $instance] {
            if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} { lappend pins $pin }
        }
    }
    return $pins
}

# Registers that a port reaches through logic alone, by a walk over the database's nets, forward
# from inputs and backward from outputs.
proc port_register_names {inputs outputs} {
    set block [ord::get_db_block]
    set found [dict create]
    set queue {}
    foreach port [concat $inputs $outputs] {
        foreach bterm [$block getBTerms] {
            if {[string match $port [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend queue [list [$bterm getNet] [expr {$port in $outputs ? "back" : "forward"}]]
            }
        }
    }
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net direction
        set queue [lrange $queue 1 end]
        set key "[$net getName] $direction"
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        foreach iterm [$net getITerms] {
            set instance [$iterm getInst]
            set master [$instance getMaster]
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            if {[$master isSequential] || [$master isBlock]} {
                dict set found [string map {\\ {}} [$instance getName]] 1
                continue
            }
            foreach other [$instance getITerms] {
                if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
                if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend queue [list [$other getNet] $direction]
                }
            }
        }
    }
    return $found
}

proc clock_tree_rows {scene} {
    global multiplier_patterns port_inputs port_outputs lane_clocks
    set rows {}

    set macros {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] isBlock]} { lappend macros [get_cells [$instance getName]] }
    }
    set port_registers [port_register_names $port_inputs $port_outputs]

    set macro_masters [lsort -unique [lmap instance $macros { get_property $instance ref_name }]]
    foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
        set instance [get_cells -of_objects $pin]
        if {[get_property $instance ref_name] in $macro_masters} continue
        set name [string map {\\ {}} [get_full_name $instance]]
        set time [sink_arrival $pin core_clk $scene]
        set group register
        foreach pattern $multiplier_patterns {
            if {[string match $pattern $name]} { set group multiplier }
        }
        if {[dict exists $port_registers $name]} { set group port }
        lappend rows [list core_clk $group [get_full_name $pin] $time]
    }
    foreach pin [clock_pins_of $macros] {
        set text [arrival_text $pin $scene]
        if {[string match "*(core_clk ^)*" $text]} {
            lappend rows [list core_clk macro [get_full_name $pin] [sink_arrival $pin core_clk $scene]]
        }
        foreach clock $lane_clocks {
            if {[string match "*($clock ^)*" $text]} {
                lappend rows [list $clock macro [get_full_name $pin] [sink_arrival $pin $clock $scene]]
            }
        }
    }
    foreach clock $lane_clocks {
        foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
            lappend rows [list $clock register [get_full_name $pin] [sink_arrival $pin $clock $scene]]
        }
    }
    return $rows
}

proc write_clock_tree_rows {scene file} {
    set stream [open $file w]
    foreach row [clock_tree_rows $scene] { puts $stream [join $row \t] }
    close $stream
}
