lassign $argv out_dir sdc_file
# The top module (ulrx or ulrx10) comes from SYNTH_TOP.
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "ulrx"}]
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

# LIBRARIES
# Slow corner, LVT and RVT only; SLVT is kept for repair in layout.
foreach vt {R L} {
    foreach group {INVBUF AO OA SIMPLE} {
        lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set macros {fakeregfile_32x46 fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64}

# The first library sets the time unit (ps), so the macros, in ns, come last.
read_liberty {*}$cell_libs
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# CELLS
# The platform's barred cells, plus every flop without a scan twin of the same polarity, so that
# layout can swap each flop for a scan flop (DFFHQN to SDFH).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*}

# REGISTERS
# Registers keep their names and polarity so that the netlist can be compared with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATES
# Every enable of eight register bits or more becomes a clock gate in place of the recirculating
# multiplexer. Layout ties each gate's test enable to scan_en and sizes it for its fan-out. Banks that
# load in most cycles of the workload keep their multiplexer: the readers' request words and samples
# (72 to 83% of cycles) and the output register (every cycle).
set ungated_banks {g_stream*.u_reader.request_word* g_stream*.u_reader.sample_* u_output.out_data* u_output.out_tag*}
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 8 -except $ungated_banks

# DESIGN
read_rtl -top $top -include rtl {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_netlist $out_dir/synth.v
