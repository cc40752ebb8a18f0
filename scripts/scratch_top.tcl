# A scratch top around the block's model: a register drives out_ready and another takes out_valid,
# both on core_clk. The clock stays ideal, which takes the model's own insertion delay off its arcs,
# so the top's registers and the block's are clocked together, as by a top tree balanced to the block.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(SCRATCH_CORNER)
set out $::env(SCRATCH_OUT)
set block_module $::env(SCRATCH_BLOCK)

# LIBRARIES AND VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SCRATCH_LEF)
read_corner_libraries $corner
read_liberty $::env(SCRATCH_LIB)

# NETLIST
set netlist $out/scratch_top_$corner.v
set stream [open $netlist w]
puts $stream "module ulrx_scratch_top (clk, ready_in, valid_out);
  input clk;
  input ready_in;
  output valid_out;
  wire ready;
  wire valid;
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(ready_in), .QN(ready));
  $block_module u_block (.core_clk(clk), .out_ready(ready), .out_valid(valid));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(valid), .QN(valid_out));
endmodule"
close $stream
read_verilog $netlist
link_design ulrx_scratch_top

# FLOORPLAN
# The block sits 10.8 um from the die's lower left corner, with rows around it for the registers,
# which start beside the block's east pins.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $block_module]
set block_width [expr {[$master getWidth] / double($units)}]
set block_height [expr {[$master getHeight] / double($units)}]
set margin 10.8
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$block_width + 4 * $margin}] [expr {$block_height + 2 * $margin}]] \
    -core_area [list 1.08 1.08 [expr {$block_width + 4 * $margin - 1.08}] [expr {$block_height + 2 * $margin - 1.08}]]
make_tracks
set block [ord::get_db_block]
set instance [$block findInst u_block]
$instance setOrigin [expr {round($margin * $units)}] [expr {round($margin * $units)}]
$instance setPlacementStatus FIRM
foreach {register pin} {u_launch out_ready u_capture out_valid} {
    lassign [[$instance findITerm $pin] getAvgXY] found x y
    set cell [$block findInst $register]
    $cell setOrigin [expr {$x + round(2 * $units)}] $y
    $cell setPlacementStatus PLACED
}
place_pins -hor_layers M4 -ver_layers M5
detailed_placement

# TIMING
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
estimate_parasitics -placement
create_clock -name core_clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set registers [get_cells {u_launch u_capture}]
set_timing_derate -early -cell_delay 0.95 $registers
set_timing_derate -late -cell_delay 1.05 $registers
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_load 5 [all_outputs]

with_output_to_variable text {
    foreach delay {max min} {
        report_checks -path_delay $delay -from [get_pins u_launch/CLK] -to [get_pins u_block/out_ready] -format full_clock_expanded
        report_checks -path_delay $delay -through [get_pins u_block/out_valid] -to [get_pins u_capture/D] -format full_clock_expanded
    }
}
set stream [open $out/scratch_paths_$corner.rpt w]
puts $stream $text
close $stream

set stream [open $::env(SCRATCH_TABLE) w]
foreach {path pin} {"register to out_ready" u_block/out_ready "out_valid to register" u_capture/D} {
    foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property [get_pins $pin] $property]
        if {$slack eq "" || abs($slack) > 1e20} { error "scratch top: no $check path at $pin" }
        puts $stream [join [list $path $check [format %.3f $slack]] \t]
    }
}
close $stream
