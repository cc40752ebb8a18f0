set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Ports by sequence entry, a bus lowest bit first
set port_bits [dict create]
foreach port [get_ports *] {
    set name [get_name $port]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
        dict lappend port_bits $bus [list $index $name]
    } else {
        dict lappend port_bits $name [list 0 $name]
    }
}

proc macro_span {master axis} {
    set low 1e9
    set high -1e9
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        set low [expr {min($low, [$box ${axis}Min] / double($dbu))}]
        set high [expr {max($high, [$box ${axis}Max] / double($dbu))}]
    }
    list $low $high
}

proc pin_position {name} {
    set block [ord::get_db_block]
    set box [[$block findBTerm $name] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    if {[$box xMin] == [[$block getDieArea] xMin] || [$box xMax] == [[$block getDieArea] xMax]} {
        return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
}

# The pin placer lays an ordered group towards higher x or y on every edge, the order in which the
# sequences are written. Each run of entries between two fixed clock pins becomes one ordered group
# in the stretch between them, so the clock pins keep their places in the sequence.
proc constrain_sequence {edge low high entries} {
    global port_bits fixed_pins
    set bound $low
    set run {}
    foreach entry [concat $entries END] {
        if {$entry ne "END" && $entry ni $fixed_pins} {
            foreach bit [lsort -integer -index 0 [dict get $port_bits $entry]] {
                lappend run [lindex $bit 1]
            }
            lappend ::sequenced $entry
            continue
        }
        set limit [expr {$entry eq "END" ? $high : [pin_position $entry]}]
        if {$run ne {}} {
            set_io_pin_constraint -region $edge:$bound-$limit -group -order -pin_names $run
        }
        set run {}
        set bound $limit
    }
}

# CLOCK PINS
# Each lane clock enters on the first track north of its elastic buffer's closed stretch, next to
# the buffer's clock pins at its north end. The buffers stand flush with the west edge, so the
# stretches in front of them stay closed to pins.
set track [expr {[[[ord::get_db_tech] findLayer $pin_layer_horizontal] getPitch] / double($dbu)}]
set lane_band [expr {$die_height / 4}]
set closed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    set box [$inst getBBox]
    set low [expr {[$box yMin] / double($dbu) - $macro_halo}]
    set high [expr {[$box yMax] / double($dbu) + $macro_halo}]
    lappend closed -exclude left:$low-$high
    set lane [expr {int(($low + $high) / 2 / $lane_band)}]
    place_pin -pin_name lane_rclk$lane -layer $pin_layer_horizontal -location [list 0 [expr {$high + $track}]] \
        -force_to_die_boundary
}

# The core clock enters straight below its root mux, so that the way to the root is one short
# vertical wire. scan_clk enters 2 um west of it, which leaves room for scan_in between the two
# outside their keep-outs.
set centre_x [lindex [core_clock_root] 0]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $centre_x 0] -force_to_die_boundary
place_pin -pin_name scan_clk -layer $pin_layer_vertical -location [list [expr {$centre_x - 2.0}] 0] -force_to_die_boundary
set fixed_pins {core_clk scan_clk lane_rclk0 lane_rclk1 lane_rclk2 lane_rclk3}
set sequenced $fixed_pins

# WEST, LANES
# Lane 0 south to lane 3 north, each in its quarter of the edge beside its elastic buffer
foreach lane {0 1 2 3} {
    constrain_sequence left [expr {$lane * $lane_band}] [expr {($lane + 1) * $lane_band}] \
        [lsearch -all -inline -glob $pin_sequence_west lane_*$lane]
}

# EAST, STREAM OUTPUT SOUTH AND RETURN LINK NORTH
set half [expr {$die_height / 2}]
constrain_sequence right 0 $half [lsearch -all -inline -glob $pin_sequence_east out_*]
constrain_sequence right $half $die_height [lsearch -all -inline -glob $pin_sequence_east ret_*]

# NORTH, REGISTER PORT
# The middle third of the north edge, above the register block
constrain_sequence top [expr {$die_width / 3}] [expr {2 * $die_width / 3}] $pin_sequence_north

# SOUTH, CLOCKS, RESET AND SCAN
# The stretch between the rings and the head-hold columns, where no macro stands on the south edge
constrain_sequence bottom [lindex [macro_span fakeram_256x64 x] 1] [lindex [macro_span fakeram7_256x32 x] 0] \
    $pin_sequence_south

set missing {}
foreach entry [dict keys $port_bits] {
    if {$entry ni $sequenced} {
        lappend missing $entry
    }
}
if {$missing ne {}} {
    error "pins: no sequence holds $missing"
}

# CLOCK KEEP-OUTS
# The pin placer holds its minimum distance only among the pins that it places itself, so the
# stretch round every clock pin is closed up to half a track short of the keep-out.
foreach name $fixed_pins {
    set box [[$block findBTerm $name] getBBox]
    if {[$box xMin] == [$die xMin]} {
        set edge left
        set layer $pin_layer_horizontal
    } elseif {[$box yMin] == [$die yMin]} {
        set edge bottom
        set layer $pin_layer_vertical
    } else {
        error "pins: $name is on neither the west nor the south edge"
    }
    set position [pin_position $name]
    set track [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]
    set reach [expr {($clock_pin_keepout_tracks - 0.5) * $track}]
    lappend closed -exclude $edge:[expr {$position - $reach}]-[expr {$position + $reach}]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$closed
