# A fresh layout session on a routed DEF at one corner (SS unless MEASURE_CORNER names TT or FF):
# parasitics extracted from the layout, then the functional constraints read as sign-off reads them.
# The SPEF is read again after the constraints, since a load set later is timed wrongly until then.
# The macros have a typical view only, which every corner takes.
set platform $::env(FLOW_HOME)/platforms/asap7
set measure_out $::env(MEASURE_OUT)
set corner [expr {[info exists ::env(MEASURE_CORNER)] ? $::env(MEASURE_CORNER) : "SS"}]
set spef $measure_out/[string tolower $corner].spef
file mkdir $measure_out

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeregfile_32x46 fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach vt {R L SL} {
    foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}

# LAYOUT AND PARASITICS
# The kit's layer and via resistances are set before extraction, as the flow and the hand-off views set
# them. Without them the layout tool guesses each layer's resistance from its size (a warning in the
# session's log), which put the core clock's sinks 5 to 7 ps later than the flow's extraction.
read_def $::env(MEASURE_DEF)
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
