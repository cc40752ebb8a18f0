source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
read_stage floorplan
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# FIRST GLOBAL PLACEMENT
# Wire length only; it gives the places by which the scan chains are ordered.
global_placement -density $place_density -random_seed $place_seed
scan_stitch_chains

# PORT BUFFERS
# Every port meets a buffer before any logic. The inputs that a mode holds by case analysis are
# passed over by buffer_ports, so they get theirs one by one.
buffer_ports
foreach port {scan_clk scan_en scan_mode} {
    insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# TIMING-DRIVEN GLOBAL PLACEMENT
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# DESIGN REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose
save_stage place
write_def $results/placed.def
write_verilog -remove_cells [list $tap_cell] $results/placed.v

# CHECKS
# The run fails on an endpoint without a constraint or on a supply net with a break.
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "place: endpoints without a constraint"
}

# REPORTS
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $results/place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/place_hold.rpt
