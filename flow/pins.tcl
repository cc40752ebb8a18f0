set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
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

# WEST, LANES
# Lane 0 south to lane 3 north, each in its quarter of the edge beside its elastic buffer. The buffers
# stand flush with the west edge, so the stretches in front of them stay closed to pins.
set lane_band [expr {$die_height / 4}]
foreach lane {0 1 2 3} {
    set low [expr {$lane * $lane_band}]
    set high [expr {($lane + 1) * $lane_band}]
    set_io_pin_constraint -region left:$low-$high \
        -pin_names [port_names "lane_rclk$lane lane_data$lane* lane_ctrl$lane* lane_lock$lane lane_rst_n$lane"]
}
set closed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    set box [$inst getBBox]
    set low [expr {[$box yMin] / double($dbu) - $macro_halo}]
    set high [expr {[$box yMax] / double($dbu) + $macro_halo}]
    lappend closed -exclude left:$low-$high
}

# EAST, STREAM OUTPUT SOUTH AND RETURN LINK NORTH
set half [expr {$die_height / 2}]
set_io_pin_constraint -region right:0-$half -pin_names [port_names {out_valid out_ready out_data* out_tag*}]
set_io_pin_constraint -region right:$half-$die_height -pin_names [port_names {ret_valid ret_ready ret_data*}]

# NORTH, REGISTER PORT
# The middle third of the north edge, above the register block.
set low [expr {$die_width / 3}]
set high [expr {2 * $die_width / 3}]
set_io_pin_constraint -region top:$low-$high -pin_names [port_names {reg_*}]

# SOUTH, CLOCKS, RESET AND SCAN
# The core clock enters straight below the core's centre, where its root mux stands, so that the
# way to the root is one short vertical wire; scan_clk enters beside it. The other ports share the
# stretch between the rings and the head-hold columns, where no macro stands on the south edge.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $centre_x 0] -force_to_die_boundary
place_pin -pin_name scan_clk -layer $pin_layer_vertical -location [list [expr {$centre_x - 1.0}] 0] -force_to_die_boundary

set low [lindex [macro_span fakeram_256x64 x] 1]
set high [lindex [macro_span fakeram7_256x32 x] 0]
set_io_pin_constraint -region bottom:$low-$high \
    -pin_names [port_names {core_rst_n scan_mode scan_en scan_in* scan_out*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$closed
