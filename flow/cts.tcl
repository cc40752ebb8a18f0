source [file dirname [info script]]/setup.tcl
read_stage place
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# CLOCK TREES
# Clock wires are priced on M5, where the trunks run; the platform's figure is far above M5's.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
save_stage cts

# REPORTS
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $results/cts_paths.rpt
