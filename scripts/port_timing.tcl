# Worst setup and hold slack at every port, in ps, as tab-separated rows: port, direction, setup, hold.
# A port with no path of that kind gets "none".
proc write_port_slacks {file} {
    set stream [open $file w]
    foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
        set object [get_ports $port]
        set row [list $port [get_property $object direction]]
        foreach property {slack_max slack_min} {
            set slack [get_property $object $property]
            lappend row [expr {$slack eq "" || abs($slack) > 1e20 ? "none" : [format %.3f $slack]}]
        }
        puts $stream [join $row \t]
    }
    close $stream
}

# Early and late arrival of the rising clock edge at a register's clock pin, in ps.
proc reference_latency {name} {
    set pin [get_pins $name]
    list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# A copy of write_sdc's output in which every port delay that counts from a reference pin counts
# from the clock's edge at the port instead. An input arrives that pin's latency later, an output is
# required that much later; early latency goes with the late check of an output and the early check
# of an input. The credit for the clock path that the reference pin shares with a port's register
# is lost, so outputs come out a few ps tighter than in the block's own constraints.
proc write_standalone_sdc {written file title} {
    set stream [open $written]
    set lines [split [read $stream] \n]
    close $stream
    set references {}
    set out {}
    set pattern {^(set_(input|output)_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
    foreach line $lines {
        if {![regexp $pattern $line -> command kind delay before pin after]} {
            lappend out $line
            continue
        }
        if {![dict exists $references $pin]} { dict set references $pin [reference_latency $pin] }
        lassign [dict get $references $pin] early late
        if {[regexp {(^|\s)-max(\s|$)} $before]} {
            set sides -max
        } elseif {[regexp {(^|\s)-min(\s|$)} $before]} {
            set sides -min
        } else {
            set sides {-min -max}
            set before "$before -min"
        }
        foreach side $sides {
            if {$kind eq "input"} {
                set shift [expr {$side eq "-max" ? $late : $early}]
                set value [expr {$delay + $shift}]
            } else {
                set shift [expr {$side eq "-max" ? $early : $late}]
                set value [expr {$delay - $shift}]
            }
            set options [regsub {\s-(min|max)(\s|$)} $before " $side\\2"]
            lappend out [format "%s %.4f %s %s" $command $value $options $after]
        }
    }

    set stream [open $file w]
    puts $stream "# Hand-off constraints of $title."
    puts $stream "# Port delays count from each clock's edge at its port. Where the block's own constraints count"
    puts $stream "# from a register's clock arrival, that arrival is added in (early, late, in ps):"
    dict for {pin times} $references {
        puts $stream [format "#   %s %.2f %.2f" $pin {*}$times]
    }
    puts $stream [join $out \n]
    close $stream
}

# The kit's cells at one corner and the macros' typical views, as the views were written with.
proc read_corner_libraries {corner} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    foreach vt {R L SL} {
        foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    foreach master {fakeregfile_32x46 fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64} {
        read_liberty $platform/lib/NLDM/$master.lib
    }
}

# Ports with a timed path to or from a macro, one a line: port, then the macros' names.
proc write_macro_ports {file} {
    set macros [dict create]
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] isBlock]} { dict set macros [string map {\\ {}} [$instance getName]] 1 }
    }
    set stream [open $file w]
    foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
        set object [get_ports $port]
        if {[get_property $object direction] eq "input"} {
            set ends [get_fanout -from $object -endpoints_only -flat]
        } else {
            set ends [get_fanin -to $object -startpoints_only -flat]
        }
        set reached {}
        foreach pin $ends {
            set cell [get_cells -of_objects $pin]
            if {$cell eq ""} continue
            set name [string map {\\ {}} [get_full_name $cell]]
            if {[dict exists $macros $name]} { lappend reached $name }
        }
        if {[llength $reached]} { puts $stream [join [concat $port [lsort -unique $reached]] \t] }
    }
    close $stream
}
