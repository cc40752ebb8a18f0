source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/port_timing.tcl
set results $::env(FLOW_RESULTS)
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : $thread_count}]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)
file mkdir $views $work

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

# PARASITICS
# The functional session extracts and writes the corner's SPEF; the shift session reads it back.
source $platform/setRC.tcl
set spef $views/${top_module}_$corner.spef
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# CONSTRAINTS
# The views take the mode's constraints without the ports' driving cell, which would otherwise
# count the clock port's driver into every arc of the model. They are read once the wires are
# known, so that the port budgets count from the routed clock arrival, and the SPEF is read again
# because a load set after it is timed wrongly until then.
set source_sdc [expr {$mode eq "func" ? $::env(FLOW_SDC) : $::env(SHIFT_SDC)}]
set stream [open $source_sdc]
set lines [split [read $stream] \n]
close $stream
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
set session_sdc $work/${top_module}_${mode}_session.sdc
set stream [open $session_sdc w]
puts $stream [join $kept \n]
close $stream

set ::clock_tree_built 1
read_sdc $session_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# HAND-OFF CONSTRAINTS
# The top has none of the machine's procedures and none of the block's registers to refer to, so
# each delay that counts from a register's clock pin is written as a number from the clock port.
write_sdc $work/${top_module}_${mode}_${corner}_written.sdc
write_standalone_sdc $work/${top_module}_${mode}_${corner}_written.sdc $views/${top_module}_${mode}_${corner}.sdc \
    "$top_module, mode $mode, corner $corner, from [file normalize $results/final.odb]"
write_port_slacks $work/ports_${mode}_${corner}.tsv

# TIMING MODEL, ABSTRACT AND NETLIST
if {$mode eq "func"} {
    write_timing_model -library_name ${top_module}_$corner $views/${top_module}_$corner.lib
    if {$corner eq "TT"} {
        write_abstract_lef $views/$top_module.lef
        write_verilog $views/$top_module.v
    }
}
