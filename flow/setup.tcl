source [file dirname [info script]]/settings.tcl
set results $::env(FLOW_RESULTS)
set_thread_count $thread_count

# LIBRARIES
# Setup is timed at SS and hold at SS and FF, so every stage carries both corners. The macros have
# one typical view, which serves both; a library name can be read only once, so the FF corner reads
# a run-time copy of each under a name of its own.
set macro_masters {fakeregfile_32x46 fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64}
file mkdir $results/libraries
define_corners ss ff
foreach corner {ss ff} kit_corner {SS FF} {
    foreach vt {R L SL} {
        foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_$date.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
    }
    set macro_libraries($corner) {}
    foreach master $macro_masters {
        set stream [open $platform/lib/NLDM/$master.lib]
        set text [read $stream]
        close $stream
        regsub {^library\(\s*\w+\s*\)} $text "library(${master}_$corner)" text
        set copy $results/libraries/${master}_$corner.lib
        set stream [open $copy w]
        puts -nonewline $stream $text
        close $stream
        read_liberty -corner $corner $copy
        lappend macro_libraries($corner) ${master}_$corner
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# CELLS
# Synthesis maps to LVT and RVT; SLVT is loaded for repair only. The barred cells are the platform's,
# but for its clock gates, which the tree step sizes.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN* SDFL*}

# The bar also matches the kit's delay cells. Hold repair alone may use the two longest, so that an
# SRAM input takes one cell instead of a string of buffers.
set hold_delay_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

source [file dirname [info script]]/threshold_recovery.tcl

proc repair_hold {margin} {
    unset_dont_use $::hold_delay_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::hold_delay_cells
}

proc read_stage {name} {
    global results
    read_db $results/$name.odb
    read_constraints
}

# The functional constraints are the main mode and hold both corners. Wire values are the
# platform's, with the extraction rules in force so that estimates foretell extraction.
proc read_constraints {} {
    global platform
    set_mode func
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
    set_extraction_rules_file $platform/rcx_patterns.rules
}

# Shift mode gets scenes of its own at both corners once the trees stand, so that repair sees the
# scan paths' hold. Its constraints are read after the scenes, because port budgets follow the mean
# clock arrival of the mode's own scenes.
proc add_shift_mode {} {
    global macro_libraries
    set_mode shift
    foreach corner {ss ff} kit_corner {SS FF} {
        set libraries [lmap library [get_libs *_${kit_corner}_nldm_*] { get_name $library }]
        define_scene ${corner}_shift -mode shift -liberty [concat $libraries $macro_libraries($corner)]
    }
    read_sdc $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]

    # A clock gate whose test enable is held at 1 passes no edge in the layout's timer, which would
    # leave every gated flop untimed in shift. scan_en stays free here; sign-off holds it at 1.
    unset_case_analysis [get_ports scan_en]
    set_mode func
}

# Scan enable and scan mode are constant in both modes, so repair passes over the slew of their
# buffer trees, which sign-off still judges. This runs a script with their case analysis lifted.
proc with_scan_nets_free {script} {
    set ports [get_ports {scan_en scan_mode}]
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis $ports
    }
    set_mode func
    uplevel 1 $script
    set_mode func
    set_case_analysis 0 $ports
    set_mode shift
    set_case_analysis 1 [get_ports scan_mode]
    set_mode func
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}

# CORE CLOCK ROOT
# The place of the core root mux, {x y} in microns. In a macro channel it stands in the middle of the
# full-height strip, free of macros, halos and pin channels, that comes nearest the centre of the
# macro area, at the height of that centre.
proc core_clock_root {} {
    global clock_root macro_halo pin_channel
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    if {$clock_root eq "core_centre"} {
        return [list [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]
    }
    set clearance [expr {$macro_halo + $pin_channel}]
    set area 0.0
    set moment_x 0.0
    set moment_y 0.0
    set spans {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        set part [expr {($x1 - $x0) * ($y1 - $y0)}]
        set area [expr {$area + $part}]
        set moment_x [expr {$moment_x + $part * ($x0 + $x1) / 2}]
        set moment_y [expr {$moment_y + $part * ($y0 + $y1) / 2}]
        lappend spans [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
    }
    set centre_x [expr {$moment_x / $area}]
    set centre_y [expr {$moment_y / $area}]
    set best {}
    set reach [expr {[$core xMin] / double($dbu)}]
    foreach span [concat [lsort -real -index 0 $spans] [list [list [expr {[$core xMax] / double($dbu)}] Inf]]] {
        lassign $span low high
        if {$low > $reach} {
            set distance [expr {max($reach - $centre_x, $centre_x - $low, 0)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [expr {($reach + $low) / 2}]
                set best_distance $distance
            }
        }
        set reach [expr {max($reach, $high)}]
    }
    puts [format "clock root: macro centre at %.2f, %.2f um, root at %.2f, %.2f um" $centre_x $centre_y $best $centre_y]
    list $best $centre_y
}
