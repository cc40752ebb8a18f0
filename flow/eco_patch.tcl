source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scripts/clock_trees.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)/final.odb
read_constraints
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set extraction_rules $platform/rcx_patterns.rules
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $results/eco_changes.txt w]

proc worst_slacks {} {
    set worst {}
    foreach {side name} {max setup min hold} {
        with_output_to_variable text { report_worst_slack -$side -digits 3 }
        regexp {worst slack \w+ (\S+)} $text -> slack
        dict set worst $name $slack
    }
    return $worst
}

# FILLERS
# Every filler comes out and its place is kept. After the new cells are placed, each filler that they
# do not overlap goes back under its own name, so that only the fillers where new cells stand are lost.
set start_names [dict create]
foreach inst [$block getInsts] { dict set start_names [$inst getName] 1 }
set filler_cells {}
foreach vt {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $filler_cells} continue
    lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
}
puts "eco: [llength $fillers] fillers taken out"

# The database keeps the netlist's brackets inside a name escaped, as its Verilog reader does.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Nets whose pins change are collected, so that only their wires are routed again.
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

global_route -start_incremental

# NEW REGISTERS
# Scan twins of the netlist's flops, as everywhere in the block.
set new_registers {}
foreach entry $eco_registers {
    lassign $entry name master
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} { error "eco: register $name is a $master" }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
    lappend new_registers $flop
    puts $report "added register $name SDFHx${drive}_ASAP7_75t_$vt"
}

# CONE CELLS
# A reference names a net of the cones, or the pin or port that drives a boundary net in the database.
proc eco_net {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet [db_name $name]]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block [db_name $name]] }
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco: no port $name" }
            set net [$bterm getNet]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: no instance $name" }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_[$inst getId]_$pin"]
                $iterm connect $net
            }
        }
        default { error "eco: reference $reference" }
    }
    touch $net
    return $net
}

set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master connections
    set cell [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    if {$cell eq "NULL"} { error "eco: cannot create $name ($master)" }
    lappend new_cells $cell
    foreach {pin reference} $connections {
        [$cell findITerm $pin] connect [eco_net $reference]
    }
}
puts $report "added cone cells [llength $new_cells]"

# SINKS
# Each changed pin leaves its old net for the new cone. The old net's driver cone, now without load,
# is swept back to registers, ports and any gate that still drives something.
proc sweep {net} {
    global block report
    set queue [list [$net getName]]
    set removed 0
    while {[llength $queue]} {
        set net [$block findNet [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} continue
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
        }
        if {$loads} continue
        foreach driver $drivers {
            set master [$driver getMaster]
            if {[$master isSequential] || [$master getType] eq "BLOCK"} { set drivers {}; break }
        }
        foreach driver $drivers {
            foreach iterm [$driver getITerms] {
                set input [$iterm getNet]
                if {$input ne "NULL" && [$iterm isInputSignal]} { lappend queue [$input getName]; touch $input }
            }
            puts $report "removed cell [$driver getName] [[$driver getMaster] getName]"
            odb::dbInst_destroy $driver
            incr removed
        }
        if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    }
    return $removed
}

set swept 0
foreach entry $eco_sinks {
    lassign $entry name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no register $name" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        incr swept [sweep $old]
    }
    $iterm connect [eco_net $reference]
    puts $report "changed pin $name/$pin"
}
puts $report "swept cells $swept"

# Outputs of the new registers that no cone reads still get a net of their own.
foreach entry $eco_register_outputs {
    lassign $entry name pin
    eco_net [list pin $name $pin]
}

# STARTING PLACES
# A new cell starts at the mean place of the old pins on its nets; cells joined only to new cells
# take the mean of those, over a few passes.
set new_instances [concat $new_registers $new_cells]
foreach inst $new_instances { dict set place [$inst getName] {} }
proc pin_place {iterm} {
    global place
    set inst [$iterm getInst]
    if {[dict exists $place [$inst getName]]} {
        return [dict get $place [$inst getName]]
    }
    lassign [$inst getLocation] x y
    return [list $x $y]
}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_instances {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set xy [pin_place $other]
                if {![llength $xy]} continue
                lassign $xy x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set place [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $new_instances {
    set xy [dict get $place [$inst getName]]
    if {![llength $xy]} { error "eco: no starting place for [$inst getName]" }
    $inst setLocation {*}$xy
    $inst setPlacementStatus PLACED
}

# CLOCKS
# Each new register hangs on the nearest leaf net among those that clock its peers, the old registers
# on its clock net in the new netlist.
proc distance {inst_a inst_b} {
    lassign [$inst_a getLocation] xa ya
    lassign [$inst_b getLocation] xb yb
    expr {abs($xa - $xb) + abs($ya - $yb)}
}
foreach {name peers} $eco_clock_peers {
    set flop [$block findInst $name]
    set best ""
    foreach peer $peers {
        set peer_inst [$block findInst $peer]
        if {$peer_inst eq "NULL"} { error "eco: no clock peer $peer" }
        set net [[$peer_inst findITerm CLK] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set length [distance $flop [$iterm getInst]]
            if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $net [$iterm getInst]] }
        }
    }
    lassign $best length net leaf
    [$flop findITerm CLK] connect $net
    touch $net
    puts $report "clock of $name from [$leaf getName] ([[$leaf getMaster] getName]), [format %.1f [expr {$length / double($dbu)}]] um"
}

# SCAN
# Each new register goes into the core chain just ahead of the nearest old scan flop of its clock,
# and takes that flop's scan enable. Scan flops have only QN, so the chain gains one inversion.
foreach flop $new_registers {
    set best ""
    foreach {name peers} $eco_clock_peers {
        if {[db_name $name] ne [$flop getName]} continue
        foreach peer $peers {
            set peer_inst [$block findInst $peer]
            if {![string match SDFH* [[$peer_inst getMaster] getName]]} continue
            set length [distance $flop $peer_inst]
            if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $peer_inst] }
        }
    }
    set next [lindex $best 1]
    set scan_in [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$flop findITerm SI] connect $scan_in
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]
    foreach pin {SI SE} { touch [[$flop findITerm $pin] getNet] }
    puts $report "scan: [$flop getName] ahead of [$next getName]"
}
global_connect

# PLACEMENT
# Only the new cells move: every old cell is locked while they are legalized.
set new_names [dict create]
foreach inst $new_instances { dict set new_names [$inst getName] 1 }
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $new_instances {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# REPAIR BEFORE ROUTING
# Old cells and untouched nets are held as they are; only the touched nets' slews and loads are
# mended here, on placement estimates.
proc hold_old_cells {value} {
    global block start_names touched
    foreach inst [$block getInsts] {
        if {[dict exists $start_names [$inst getName]]} { $inst setDoNotTouch $value }
    }
    foreach net [$block getNets] {
        if {![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch $value }
    }
}
estimate_parasitics -placement
hold_old_cells 1
with_scan_nets_free { repair_design -slew_margin 10 }
hold_old_cells 0
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} {
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
}

# ROUTING
# Wires of every touched net are rebuilt; the rest keep theirs.
proc route_touched {} {
    global block touched results
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $results/eco_patch_drc.rpt
}
route_touched
puts $report "nets routed again [dict size $touched]"

# REPAIR ON EXTRACTED WIRES
# As in the routed design's own ECO stage: setup by sizing the new cells, up to the routing stage's
# margin since the cones come unsized from synthesis, hold by delay cells at the endpoints, and a
# second incremental route of what these touched.
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/eco_patch_route.spef
read_spef $results/eco_patch_route.spef
set routed [worst_slacks]
puts "eco: routed, setup [format %.1f [dict get $routed setup]] ps, hold [format %.1f [dict get $routed hold]] ps"
if {[dict get $routed setup] < $setup_margin || [dict get $routed hold] < 0} {
    global_route -start_incremental
    hold_old_cells 1
    if {[dict get $routed setup] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning
    }
    repair_timing -hold -hold_margin 0
    hold_old_cells 0
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_names [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst [$block getInsts] {
        if {![dict exists $start_names [$inst getName]]} {
            foreach iterm [$inst getITerms] { touch [$iterm getNet] }
        }
    }
    route_touched
}

# FILL
# The old fillers go back where nothing new stands, then new fillers close the remaining gaps.
set new_boxes [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set lost 0
foreach entry $fillers {
    lassign $entry name master x y orient
    set filler_master [$db findMaster $master]
    set x_max [expr {$x + [$filler_master getWidth]}]
    set y_max [expr {$y + [$filler_master getHeight]}]
    set overlap 0
    set row_boxes [expr {[dict exists $new_boxes $y] ? [dict get $new_boxes $y] : {}}]
    foreach box $row_boxes {
        lassign $box box_x box_y box_x_max box_y_max
        if {$x < $box_x_max && $box_x < $x_max && $y < $box_y_max && $box_y < $y_max} {
            set overlap 1
            break
        }
    }
    if {$overlap} {
        puts $report "removed filler $name $master"
        incr lost
        continue
    }
    set filler [odb::dbInst_create $block $filler_master $name]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
    incr restored
}
puts $report "fillers restored $restored, removed $lost"
filler_placement -prefix eco_filler_ $filler_cells
global_connect
check_placement -verbose

# OUTPUTS
save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $results/final.v
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} { puts $report "added cell [$inst getName] [[$inst getMaster] getName]" }
}
close $report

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
