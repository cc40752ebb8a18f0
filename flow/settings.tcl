# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set thread_count 8

# FLOORPLAN
set core_utilization 0.53
set core_release_outline {244.08 155.52}
set core_aspect 1.6
set core_margin 2.16
set floorplan_grid_x 0.432
set floorplan_grid_y 2.16
set macro_halo 1.08
set pin_channel 2.16
set west_channel 12.0
set canceller_channel 16.0
set east_channel 10.0
set middle_channel_min 24.0
# A canceller lane serves four streams, whose head holds stand in its group.
set streams_per_lane 4
set tap_distance 25

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
# The pin placer's two-track minimum distance and two tracks more, round every clock pin
set clock_pin_keepout_tracks 4

# Port sequence along each edge, south to north on the west and east edges and west to east on the
# north and south edges, as in release 2.0. A bus counts as one entry, and clock pins stand where
# they are fixed.
set pin_sequence_west {
    lane_ctrl0 lane_data0 lane_rclk0 lane_lock0 lane_rst_n0
    lane_data1 lane_ctrl1 lane_rclk1 lane_lock1 lane_rst_n1
    lane_data2 lane_ctrl2 lane_rclk2 lane_lock2 lane_rst_n2
    lane_rclk3 lane_ctrl3 lane_data3 lane_lock3 lane_rst_n3
}
set pin_sequence_east {out_valid out_tag out_ready out_data ret_data ret_valid ret_ready}
set pin_sequence_north {reg_addr reg_req reg_ack reg_write reg_wdata reg_rdata}
set pin_sequence_south {scan_mode core_rst_n scan_out scan_en scan_clk scan_in core_clk}

# ROUTING
set signal_layer_bottom M2
set signal_layer_top M7

# SCAN
set scan_chains 16
set scan_lane_chains 4

# PLACEMENT
set place_density 0.62
set place_seed 1

# CLOCK TREES
# The core root mux stands at the core's centre (core_centre), or in the macro-free channel nearest
# the centre of the macro area (macro_channel). From the centre, 3.0's ulrx tree came out at 329 ps on
# the registers, 40 ps late of its aim, and 300 ps from the channel.
set clock_root macro_channel
# LVT buffers put the core tree in the middle of its insertion window: RVT gave 340 to 355 ps and
# SLVT 244 to 259 ps on the same placement.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# Skew that the tree builder may leave, the reserve that it keeps for routing included. With 20 ps the
# builder kept 46 ps back for routing on ulrx's release layout of commit 14ba654 and built the core tree
# at 349 to 370 ps, too late for the branch balance (registers' mean 304.8 ps against an aim of 285 ps),
# as it had on ulrx10. It reported that about 56 ps leaves room.
set clock_tree_skew_limit 56
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_R
# Behind the clock gates the multiplier registers spread from 278.5 to 305.6 ps at SS around a mean of
# 290.6 ps, 14.4 ps short of the window's top bound, so the mean aims 2 ps below the window's centre.
# The macro pins, 9 ps ahead of the mean, need it at 288 ps or later after routing to stay 15 ps inside
# the window, and the routed mean lands within 2 ps of the aim, so the aim is 1 ps higher.
set core_insertion_target 289
# A macro gate that leaves its pin this far late of its aim moves one tree level up.
set macro_clock_gap 4

# Macro pins aim ahead of the registers' mean, which takes about 5.5 ps off each SRAM input's hold
# need at FF. A pin more than the early limit ahead of its aim takes a delay buffer.
set macro_clock_lead 9
set macro_clock_early_limit 3
set macro_clock_candidate_early 1

# Delay buffers at the macro clock pins and behind the core root, weakest first. The routed
# registers arrive about 4 ps after the placement estimate (280.0 ps estimated, 283.9 ps on
# extracted wires in the third whole sign-off run), so the root aims that much early.
set macro_clock_buffers {
    BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
}
set root_delay_buffers $macro_clock_buffers

# Clock gates of register banks by fan-out: up to 16, 32, 48 and more flops.
set bank_clock_gates {
    16 ICGx4DC_ASAP7_75t_L 32 ICGx5p33DC_ASAP7_75t_L 48 ICGx6p67DC_ASAP7_75t_L 100000 ICGx8DC_ASAP7_75t_L
}

# Clock gates of the macro pins, slowest first. In RVT the weakest adds about 167 ps at SS, the
# strongest 26 to 35 ps.
set macro_clock_gates {
    ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
    ICGx4DC_ASAP7_75t_R ICGx5p33DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R
    ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
    ICGx4DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
    ICGx4DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
}
set root_delay_tolerance 3

# Insertion trim on the routed layout (flow/insertion_trim.tcl): the specification's window at SS, the
# span of its sinks that the leaves' threshold swaps work down to, and how many leaves they may try.
set insertion_window {260 320}
set insertion_trim_span 22
set insertion_trim_passes 24

# Branch balance of the core tree (flow/clock_balance.tcl): the tree's sizes in three threshold
# voltages, the tolerance within which a branch's mean stands, and how many of its registers give the
# mean. The tree builder leaves the core branches up to 15 ps apart, and with the root in the macro
# channel 3.0's ulrx tree still stood 15 ps late of its aim without the balance.
set clock_balance 1
set clock_balance_buffers {
    BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL
}
set clock_balance_tolerance 2.0
set clock_balance_sample 32
set core_insertion_routing_shift 4
set shift_balance_tolerance 12
# Manhattan distance in um beyond which a scan delay buffer at the port would drive its root's mux
# alone: ulrx10's third 3.0 layout met the slew limit over 256 um and missed it over 310 um.
set scan_buffer_reach 200

# TIMING REPAIR
set setup_margin 10

# The hold margin covers the first percentile over all endpoints of the change of hold slack at FF
# from the tree stage's estimate to the extracted final layout in release 2.0 (-8.8 ps; SRAM inputs
# -3.8 ps, scan links -2.8 ps). The ECO stage repairs what is left on extracted wires.
set hold_margin 9

# An SLVT cell goes back to RVT or LVT where its paths keep more setup slack than the guard. The
# guard covers the first percentile of the change of setup slack at SS from the placement estimate
# to extracted wires at register inputs (-26.0 ps). On extracted wires the setup margin serves.
set threshold_recovery_guard 26

# BLOCK
# A block other than ulrx, named by FLOW_BLOCK, reads its own settings after these.
set top_module [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "ulrx"}]
if {$top_module ne "ulrx"} {
    source [file dirname [info script]]/settings_$top_module.tcl
}
