source [file dirname [info script]]/settings.tcl
set results $::env(FLOW_RESULTS)
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views

# LIBRARIES OF ONE CORNER
# Each corner's timing view is written in a session of its own. With several corners loaded the fast
# view takes the slow clock-to-output, which would hide hold misses at the top.
foreach vt {R L SL} {
    foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
set macro_masters {fakeregfile_32x46 fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}

read_db $results/final.odb

# CONSTRAINTS
# The views take the functional constraints without the ports' driving cell, which would otherwise
# count the clock port's driver into every arc of the model.
set stream [open $::env(FLOW_SDC)]
set lines [split [read $stream] \n]
close $stream
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
set view_sdc $views/ulrx.sdc
set stream [open $view_sdc w]
puts $stream [join $kept \n]
close $stream

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PARASITICS AND TIMING MODEL
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/ulrx_$corner.spef
read_spef $views/ulrx_$corner.spef
write_timing_model -library_name ulrx_$corner $views/ulrx_$corner.lib

# ABSTRACT AND NETLIST
if {$corner eq "TT"} {
    write_abstract_lef $views/ulrx.lef
    write_verilog $views/ulrx.v
}
