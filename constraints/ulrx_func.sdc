# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach lane {0 1 2 3} {
    create_clock -name lane_rclk$lane -period 8136 [get_ports lane_rclk$lane]
}
set_clock_uncertainty -setup 160 [get_clocks lane_rclk*]
set_clock_uncertainty -hold 8 [get_clocks lane_rclk*]

# MODE
# Functional mode holds the root muxes on the functional clocks and keeps scan shift off.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low in functional mode, so the scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# The tester's clock stands still in functional mode.
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% in place of 5%. Their setup and hold
# checks grow by the same 10% on both sides.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# WEST, LANES
# PHY clock-to-out, counted from the lane clock at the pin
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "lane_data$lane* lane_ctrl$lane*"]
    set_input_delay -clock lane_rclk$lane -min 400 $lane_inputs
    set_input_delay -clock lane_rclk$lane -max 3300 $lane_inputs
}

# Lock and reset are asynchronous to the lane clock and enter through reset synchronizers. They are
# bounded to one core period so that a lane is taken down within the synchronizer latency. The zero
# input delay only gives the paths a start; the bound replaces the clock relation.
foreach lane {0 1 2 3} {
    set_input_delay 0 -clock lane_rclk$lane [get_ports "lane_lock$lane lane_rst_n$lane"]
}
set lane_async [get_ports {lane_lock* lane_rst_n*}]
set_max_delay 941 -ignore_clock_latency -from $lane_async
set_false_path -hold -from $lane_async

# EAST, STREAM OUTPUT AND RETURN LINK
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set east_inputs [get_ports {out_ready ret_valid ret_data*}]
set east_outputs [get_ports {out_valid out_data* out_tag* ret_ready}]
set_input_delay {*}$core_outside -min 0 $east_inputs
set_input_delay {*}$core_outside -max 430 $east_inputs
set_output_delay {*}$core_outside -min 0 $east_outputs
set_output_delay {*}$core_outside -max 470 $east_outputs

# NORTH, REGISTER PORT
# Every register port signal is asynchronous to core_clk. The zero port delays only give the paths
# a start or an end; the bounds below replace the clock relation.
set_input_delay 0 -clock core_clk [get_ports {reg_req reg_addr* reg_wdata* reg_write}]
set_output_delay 0 -clock core_clk [get_ports {reg_ack reg_rdata*}]

# The request is asynchronous and enters through a synchronizer; one core period keeps its latency to the two stages.
set_max_delay 941 -ignore_clock_latency -from [get_ports reg_req]
set_false_path -hold -from [get_ports reg_req]

# Address, write data and the write bit are stable while reg_req is high and are sampled two core cycles
# after the synchronized request, so they need only arrive within two core periods.
set register_inputs [get_ports {reg_addr* reg_wdata* reg_write}]
set_max_delay 1882 -ignore_clock_latency -from $register_inputs
set_false_path -hold -from $register_inputs

# The requester synchronizes the acknowledge, so it has a bound of one core period and no hold check.
# Read data is written on the edge that raises the acknowledge and holds until the next access, so it
# takes the same bound and has settled before the requester's synchronizer passes the acknowledge.
set_max_delay 941 -ignore_clock_latency -to [get_ports {reg_ack reg_rdata*}]
set_false_path -hold -to [get_ports {reg_ack reg_rdata*}]

# SOUTH, CORE RESET AND SCAN
# The core reset is asynchronous and enters through the core reset synchronizer. The zero input
# delay only gives its paths a start.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# With scan_en held low nothing captures scan_in. It is still timed as an east input would be,
# because a false path would leave the first flop of every chain without a check. The first four
# chains are the lanes' own, so those inputs count from their lane clock.
foreach lane {0 1 2 3} {
    set lane_outside [at_mean_arrival lane_rclk$lane]
    set_input_delay {*}$lane_outside -min 0 [get_ports "scan_in\[$lane\]"]
    set_input_delay {*}$lane_outside -max 430 [get_ports "scan_in\[$lane\]"]
}
set core_scan_inputs [lsearch -all -inline -not -regexp [lmap port [get_ports scan_in*] { get_name $port }] {scan_in\[[0-3]\]}]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -max 430 [get_ports $core_scan_inputs]

# scan_out carries no functional data in this mode, so its paths are false. The zero output delay
# only gives them an end.
set_output_delay 0 -clock core_clk [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]

# CROSSINGS BETWEEN LANE AND CORE CLOCKS
# The clocks are asynchronous. Every path between them ends in a synchronizer's first stage, so it is
# bounded to one core period, which the synchronizer latency assumes, and has no hold check.
foreach lane {0 1 2 3} {
    set_max_delay 941 -ignore_clock_latency -from [get_clocks lane_rclk$lane] -to [get_clocks core_clk]
    set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_rclk$lane]
    set_false_path -hold -from [get_clocks lane_rclk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_rclk$lane]
}

# Each lane's Gray write pointer takes the specification's 600 ps into the core.
foreach lane {0 1 2 3} {
    set write_gray [get_cells "g_lane*$lane*.u_ingress.write_gray*"]
    set_max_delay 600 -ignore_clock_latency -from $write_gray -to [get_clocks core_clk]
}
