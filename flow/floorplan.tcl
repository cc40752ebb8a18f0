source [file dirname [info script]]/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $top_module

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
    expr {round(ceil($value / $grid - 1e-6)) * $grid}
}

# CORE SIZE
# Cells count at their scan twin's area, since every flop but a synchronizer's first stage becomes a scan flop.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]
            && ![string match *stage_meta* [$inst getName]]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
    set area_of($inst) $area
}

# CELL AREA BY REGION
# Each gate counts with the first register, clock gate or macro, in name order, whose inputs it
# drives, and each register by its name to the region where its unit is planned: the west (lanes,
# deskew, rings), the middle (stream readers, engines), a canceller lane's group (its lane logic and
# the head holds of its streams), the east (output, return link, tap copy) and the rest.
proc region_of {name} {
    global streams_per_lane
    set name [string map {\\ {}} $name]
    if {[regexp {^(g_stream\[\d+\]\.u_reader|g_engine\[\d+\]\.u_engine)\.} $name]} { return middle }
    if {[regexp {^u_canceller\.g_lane\[(\d+)\]\.} $name -> lane]} { return lane$lane }
    if {[regexp {^g_stream\[(\d+)\]\.u_head_hold\.} $name -> stream]} { return lane[expr {$stream / $streams_per_lane}] }
    if {[regexp {^(g_lane\[\d+\]|u_deskew|g_ring\[\d+\])\.} $name]} { return west }
    if {[regexp {^(u_output|u_return_rx|u_canceller)\.} $name]} { return east }
    return other
}

set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend registers [list [$inst getName] $inst]
    }
}
array set region_area {}
foreach entry [lsort -index 0 $registers] {
    lassign $entry name register
    set region [region_of $name]
    set queue [list $register]
    while {[llength $queue]} {
        set inst [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[info exists area_of($inst)]} {
            set region_area($region) [expr {[info exists region_area($region)] ? $region_area($region) + $area_of($inst) : $area_of($inst)}]
            unset area_of($inst)
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            if {[$net getSigType] in {POWER GROUND CLOCK}} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {[info exists area_of($source)] && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$source getMaster] getName]]} {
                lappend queue $source
            }
        }
    }
}
foreach inst [array names area_of] {
    set region_area(other) [expr {[info exists region_area(other)] ? $region_area(other) + $area_of($inst) : $area_of($inst)}]
}
array unset area_of
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [snap [expr {sqrt($core_area / $core_aspect)}] $floorplan_grid_y]
set core_width [snap [expr {$core_area / $core_height}] $floorplan_grid_x]

# The release outline stands while the cells fill it to within a point of the target, so that the
# pins, macros and grid keep their places; otherwise the outline is derived again.
set release_utilization 0.0
if {[llength $core_release_outline] == 2} {
    lassign $core_release_outline release_width release_height
    set release_utilization [expr {($cell_area + $macro_area) / ($release_width * $release_height)}]
    if {abs($release_utilization - $core_utilization) <= 0.01} {
        set core_width $release_width
        set core_height $release_height
    }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, %.1f%% of the release outline, core %.2f x %.2f um" \
    $cell_area $macro_area [expr {100 * $release_utilization}] $core_width $core_height]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# SCAN FLOPS
# The swap replaces instances, so the constraints are read after it.
source [file dirname [info script]]/scan.tcl
scan_replace_flops
read_constraints

# MACROS
# Macros are found by master and ordered by the first index in their instance name (lane, ring or stream).
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set index 0
        regexp {\[(\d+)\\?\]} [$inst getName] -> index
        lappend found [list $index $inst]
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc macro_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}

# Every macro has its pins on its west edge in R0; MY turns them to the east. Places snap down to the
# grid of rows and M4 tracks, so that no macro leaves the core.
proc put_macro {inst x y orientation} {
    global floorplan_grid_x floorplan_grid_y
    set x [expr {floor($x / $floorplan_grid_x + 1e-6) * $floorplan_grid_x}]
    set y [expr {floor($y / $floorplan_grid_y + 1e-6) * $floorplan_grid_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

lassign [macro_size fakeregfile_32x46] buffer_width buffer_height
lassign [macro_size fakeram_256x64] ring_width ring_height
lassign [macro_size fakeram7_256x32] head_width head_height
lassign [macro_size fakeram_256x128] tail_width tail_height
lassign [macro_size fakeregfile_128x64] tap_width tap_height
set gap [expr {2 * $macro_halo}]
set clearance [expr {$macro_halo + $pin_channel}]

# West: each elastic buffer flush with the west edge in its lane's quarter, pins facing the core side.
set lane_band [expr {$core_height / 4}]
foreach inst [macros_of fakeregfile_32x46] lane {0 1 2 3} {
    set y [expr {$core_bottom + ($lane + 0.5) * $lane_band - $buffer_height / 2}]
    put_macro $inst $core_left $y MY
}

# Rings behind the buffers, two columns of two placed back to back: even rings face the deskew
# logic to the west, odd rings face the stream readers to the east. Rings 0 and 1 stand flush with
# the south edge, rings 2 and 3 with the north edge.
set ring_west [expr {$core_left + $buffer_width + 2 * $clearance + $west_channel}]
set ring_east [expr {$ring_west + $ring_width + $gap}]
set rings [macros_of fakeram_256x64]
put_macro [lindex $rings 0] $ring_west $core_bottom R0
put_macro [lindex $rings 2] $ring_west [expr {$core_top - $ring_height}] R0
put_macro [lindex $rings 1] $ring_east $core_bottom MY
put_macro [lindex $rings 3] $ring_east [expr {$core_top - $ring_height}] MY
set middle_left [expr {$ring_east + $ring_width + $clearance}]

# East, from the east edge inwards: output and return-link logic, the tap store facing it, then one
# group per canceller lane. A head hold joins the group of its stream's lane, by the stream index in its
# instance name. A group is the tail macro flush south with head holds above it, the canceller lane's
# logic west of it, and a column of the lane's other head holds facing that logic. Where all the lane's
# head holds fit above the tail within the core's height, the group is one column.
set tails [macros_of fakeram_256x128]
foreach inst [macros_of fakeram7_256x32] {
    regexp {^g_stream\\?\[(\d+)\\?\]} [$inst getName] -> stream
    lappend lane_heads([expr {$stream / $streams_per_lane}]) $inst
}
set tap_x [expr {$core_right - $east_channel - $clearance - $tap_width}]

# With place set to 0 the groups are only measured. The result is the east edge of the middle region.
proc place_lane_groups {channel place} {
    global tails lane_heads lane_east tap_x gap clearance macro_halo core_bottom core_height
    global tail_width tail_height head_width head_height
    set column_east [expr {$tap_x - $gap}]
    for {set lane [expr {[llength $tails] - 1}]} {$lane >= 0} {incr lane -1} {
        set tail_x [expr {$column_east - $tail_width}]
        set heads $lane_heads($lane)
        if {$tail_height + [llength $heads] * ($gap + $head_height) <= $core_height} {
            set stacked $heads
            set column {}
        } else {
            set stacked [lrange $heads end end]
            set column [lrange $heads 0 end-1]
        }
        set y [expr {$core_bottom + $tail_height + $gap}]
        foreach inst $stacked {
            if {$place} { put_macro $inst $tail_x $y R0 }
            set y [expr {$y + $head_height + $gap}]
        }
        if {$place} { put_macro [lindex $tails $lane] $tail_x $core_bottom R0 }

        set head_x [expr {$tail_x - 2 * $clearance - $channel - $head_width}]
        set y $core_bottom
        foreach inst $column {
            if {$place} { put_macro $inst $head_x $y MY }
            set y [expr {$y + $head_height + $gap}]
        }
        set column_east [expr {$column eq {} ? $head_x + $head_width : $head_x - $gap}]
        set lane_east($lane) [expr {$tail_x + $tail_width + $macro_halo}]
    }
    expr {$column_east + $gap - $clearance}
}

# The middle holds the stream readers and engines. With middle_fill set, its width is derived from
# their cell area at that fill, and the canceller lanes' channels take the rest of the core's width.
if {[info exists middle_fill]} {
    set middle_width [expr {$region_area(middle) / ($core_height * $middle_fill)}]
    set spare [expr {[place_lane_groups $canceller_channel 0] - $middle_left - $middle_width}]
    set canceller_channel [expr {floor(($canceller_channel + $spare / [llength $tails]) / $floorplan_grid_x) * $floorplan_grid_x}]
    puts [format "floorplan: middle planned %.2f um wide for %.1f um2 of readers and engines at %.0f%%, canceller channels %.2f um" \
        $middle_width $region_area(middle) [expr {100 * $middle_fill}] $canceller_channel]
    if {$canceller_channel < $canceller_channel_min} {
        error "floorplan: the canceller channels are $canceller_channel um wide, under $canceller_channel_min um"
    }
}
put_macro [lindex [macros_of fakeregfile_128x64] 0] $tap_x [expr {$core_top - $tap_height}] MY
set middle_right [place_lane_groups $canceller_channel 1]
set middle_width [expr {$middle_right - $middle_left}]
puts [format "floorplan: middle region %.2f um wide" $middle_width]
if {$middle_width < $middle_channel_min} {
    error "floorplan: the middle region is $middle_width um wide, under $middle_channel_min um"
}

# Region widths and their fill: planned cell area against the area that macros and their halos leave
set region_bounds [list west $core_left $middle_left middle $middle_left $middle_right]
set low $middle_right
for {set lane 0} {$lane < [llength $tails]} {incr lane} {
    lappend region_bounds lane$lane $low $lane_east($lane)
    set low $lane_east($lane)
}
lappend region_bounds east $low $core_right
puts "floorplan: region        from       to    width   free um2   cells um2   fill"
foreach {region low high} $region_bounds {
    set free [expr {($high - $low) * $core_height}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {max($low, [$box xMin] / double($dbu) - $macro_halo)}]
        set x1 [expr {min($high, [$box xMax] / double($dbu) + $macro_halo)}]
        if {$x1 > $x0} {
            set free [expr {$free - ($x1 - $x0) * (([$box yMax] - [$box yMin]) / double($dbu) + 2 * $macro_halo)}]
        }
    }
    set cells [expr {[info exists region_area($region)] ? $region_area($region) : 0.0}]
    puts [format "floorplan: %-8s %8.2f %8.2f %8.2f %10.1f %11.1f %5.0f%%" $region $low $high [expr {$high - $low}] \
        $free $cells [expr {100 * $cells / $free}]]
}
puts [format "floorplan: other cells %.1f um2 (register block, ports, clock muxes, inferred clock gates)" \
    [expr {[info exists region_area(other)] ? $region_area(other) : 0.0}]]

# ROWS AND TAPS
# Rows are cut around every macro by the halo.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS AND GRID
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/pdn.tcl

save_stage floorplan
