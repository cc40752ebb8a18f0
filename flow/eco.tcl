source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scripts/clock_trees.tcl
set ::clock_tree_built 1
read_stage route
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set extraction_rules $platform/rcx_patterns.rules

# The routed stage's extraction is read back rather than made again here, since extraction drops
# the router's patches from a database that is still to be written.
read_spef $results/route.spef

# INSERTION TRIM
# The trim stage's threshold swaps, chosen at SS alone, are applied before the repair sees them. Each
# keeps its cell's footprint and pins, so the routes stand.
set stream [open $results/trim_swaps.tsv]
set swaps 0
foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name master
    set instance [[ord::get_db_block] findInst $name]
    if {$instance eq "NULL"} { error "eco: trim swap names no instance $name" }
    set kept [$instance isDoNotTouch]
    $instance setDoNotTouch false
    replace_cell [sta::db_inst_to_sta $instance] $master
    $instance setDoNotTouch $kept
    incr swaps
}
close $stream
puts "eco: $swaps threshold swaps of the insertion trim applied"

# Worst slacks over every scene of both modes
proc worst_slacks {} {
    set worst {}
    foreach {side name} {max setup min hold} {
        with_output_to_variable text { report_worst_slack -$side -digits 3 }
        regexp {worst slack \w+ (\S+)} $text -> slack
        dict set worst $name $slack
    }
    return $worst
}

# REPAIR ON EXTRACTED WIRES
# Setup misses are mended by sizing alone and hold misses by delay cells at their endpoints; only
# the nets that these touch are routed again.
set before [worst_slacks]
with_scan_nets_free {
    with_output_to_variable slews { report_check_types -max_slew -max_capacitance -violators }
}
set limits_broken [regexp {VIOLATED} $slews]
puts "eco: before, setup [format %.1f [dict get $before setup]] ps, hold [format %.1f [dict get $before hold]] ps,\
    limits [expr {$limits_broken ? "broken" : "met"}]"
if {[dict get $before setup] < 0 || [dict get $before hold] < 0 || $limits_broken} {
    global_route -start_incremental
    with_scan_nets_free { repair_design }
    if {[dict get $before setup] < 0} {
        repair_timing -setup -skip_buffering -skip_pin_swap -skip_gate_cloning
    }
    repair_hold 0
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/eco_drc.rpt
}

# THRESHOLD VOLTAGE RECOVERY
# Swaps keep each cell's footprint and pins, so the routes stand.
recover_threshold_voltage $setup_margin

# FILL
# Every row gap takes a filler, as the deck asks; fillers carry no signal, so the wires stay. Each
# threshold voltage has its own, since a filler must match the implant of its neighbours.
set filler_cells {}
foreach vt {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# OUTPUTS
save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $results/final.v

# REPORTS
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/final.spef
read_spef $results/final.spef
set after [worst_slacks]
puts "eco: after, setup [format %.1f [dict get $after setup]] ps, hold [format %.1f [dict get $after hold]] ps"
report_design_area
write_clock_tree_rows ss $results/final_clock_sinks.tsv
foreach scene {ss ff ss_shift ff_shift} {
    report_checks -scenes $scene -path_delay min_max -format end -group_path_count 1 -digits 1
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $results/final_paths.rpt
report_checks -path_delay min -scenes {ss ff ss_shift ff_shift} -group_path_count 10 -digits 1 > $results/final_hold.rpt
