# TRIM STAGE
# A session of the SS corner alone, as sign-off and make measure time the clock trees: the routed
# database with its extraction and the functional constraints. The insertion trim
# (flow/insertion_trim.tcl) chooses its threshold swaps here and writes them, one instance and master a
# line, to trim_swaps.tsv; the ECO stage applies them. The macros have a typical view only.
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/clock_trees.tcl
set results $::env(FLOW_RESULTS)
set_thread_count $thread_count

foreach vt {R L SL} {
    foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach master {fakeregfile_32x46 fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$master.lib
}
# The routed DEF is extracted afresh with the kit's layer resistances, as make measure extracts the
# final one.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_32x46 fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$master.lef
}
read_def $results/route.def
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/trim.spef
read_spef $results/trim.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/trim.spef

set trim_scene ""
set trim_swaps [dict create]
source [file dirname [info script]]/insertion_trim.tcl
set trim_originals [dict create]
insertion_trim

# A swap taken back leaves its instance on its own master, and is not written.
set stream [open $results/trim_swaps.tsv w]
set written 0
dict for {name master} $trim_swaps {
    if {[dict get $trim_originals $name] eq $master} continue
    puts $stream "$name\t$master"
    incr written
}
close $stream
puts "trim: $written swaps written"
