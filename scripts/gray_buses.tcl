# Each lane's Gray write pointer into its synchronizer's first stage, bit by bit: the launching
# register's clock pin and the first stage's data pin, with their late arrivals in ps. Rows are
# tab-separated: lane, bit, launch clock arrival, data arrival.

proc late_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r -?\[0-9.\]+:(-?\[0-9.\]+)" $text -> late]} {
        error "gray_buses: no rising $clock arrival at [get_full_name $pin]"
    }
    return $late
}

# Lane and bit are read from the names, since bracket patterns match differently from tool to tool.
proc gray_bus_rows {} {
    set launch_pins [dict create]
    foreach cell [get_cells -quiet g_lane*.u_ingress.write_gray*] {
        if {[regexp {^g_lane\\?\[(\d)\\?\]\.u_ingress\.write_gray\\?\[(\d)\\?\]} [get_full_name $cell] -> lane bit]} {
            dict lappend launch_pins $lane,$bit [get_pins -of_objects $cell -filter "direction == input && is_clock"]
        }
    }
    set rows {}
    set count 0
    foreach end [get_pins -quiet u_deskew.g_lane*.u_pointer_sync.stage_meta*/D] {
        if {![regexp {g_lane\\?\[(\d)\\?\]\.u_pointer_sync\.stage_meta\\?\[(\d)\\?\]} [get_full_name $end] -> lane bit]} continue
        if {![dict exists $launch_pins $lane,$bit] || [llength [dict get $launch_pins $lane,$bit]] != 1} {
            error "gray_buses: lane $lane bit $bit has no single launching register"
        }
        set launch [late_arrival [dict get $launch_pins $lane,$bit] lane_rclk$lane]
        set arrival [late_arrival $end lane_rclk$lane]
        lappend rows [list $lane $bit $launch $arrival]
        incr count
    }
    if {$count != 24} { error "gray_buses: $count first stages found, not 24" }
    return $rows
}

proc write_gray_bus_rows {file} {
    set stream [open $file w]
    foreach row [gray_bus_rows] { puts $stream [join $row \t] }
    close $stream
}
