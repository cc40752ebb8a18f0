source [file dirname [info script]]/settings.tcl
set results $::env(FLOW_RESULTS)
set_thread_count 8

# LIBRARIES
foreach vt {R L SL} {
    foreach group {INVBUF AO OA SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set macro_masters {fakeregfile_32x46 fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# CELLS
# Synthesis maps to LVT and RVT; SLVT is loaded for repair only. The barred cells are the platform's.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN* ICG* SDFL*}

proc read_stage {name} {
    global results
    read_db $results/$name.odb
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}
