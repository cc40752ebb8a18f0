# Every clock pin of every macro, found by its name, must see a rising edge of the core clock or of a
# lane clock. The rows of clock_trees.tcl take only the pins that a clock reaches, so a macro that no
# tree reaches would otherwise go unseen.
set macro_clock_pins {clk wclk rclk}

proc check_macro_clock_pins {scene} {
    global macro_clock_pins
    set count 0
    foreach instance [[ord::get_db_block] getInsts] {
        if {![[$instance getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$instance getName]]] {
            if {[get_property $pin lib_pin_name] ni $macro_clock_pins} continue
            if {![regexp {\((core_clk|lane_rclk[0-3]) \^\)} [arrival_text $pin $scene]]} {
                error "clock_trees: macro clock pin [get_full_name $pin] has no rising clock arrival"
            }
            incr count
        }
    }
    puts "clock_trees: $count macro clock pins, each reached by a clock"
}
