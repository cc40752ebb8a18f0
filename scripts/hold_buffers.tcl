# LAYOUT AND MODES
# Both modes at SS and FF, as the tree stage times them. Every wire is estimated from placement, also
# in a routed database, because the nets that the removal below joins have no extracted parasitics.
set out $::env(HOLD_OUT)
set margin $::env(HOLD_MARGIN)
file mkdir $out
read_db $::env(HOLD_LAYOUT)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
add_shift_mode
estimate_parasitics -placement
set block [ord::get_db_block]
set scenes {ss ff ss_shift ff_shift}

proc plain_name {name} {
    string map {\\ {}} $name
}

proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# HOLD BUFFERS
# Timing repair names every buffer that it inserts for hold hold<number>, at every stage.
set hold_buffers {}
foreach instance [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$instance getName]]} { lappend hold_buffers $instance }
}
if {![llength $hold_buffers]} {
    error "hold_buffers: no hold buffers (hold<number>) in $::env(HOLD_LAYOUT)"
}

# Worst hold as found
set stream [open $out/worst_hold.tsv w]
foreach scene $scenes {
    puts $stream "$scene\t[format %.2f [worst_slack -min -scene $scene]]"
}
close $stream

# ENDPOINTS OF EACH BUFFER
# Forward through combinational cells to the registers, clock gates, macro pins and ports that the
# buffer reaches. A cone is cut after 2,000 nets.
set stream [open $out/hold_cones.tsv w]
foreach buffer $hold_buffers {
    set queue {}
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
    set seen [dict create]
    set endpoints {}
    while {[llength $queue] && [dict size $seen] < 2000} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend endpoints "port:[plain_name [$bterm getName]]"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            set pin "[plain_name [$load getName]]/[[$iterm getMTerm] getName]"
            if {[$master isBlock]} {
                lappend endpoints "macro:$pin"
            } elseif {[string match ICG* [$master getName]]} {
                lappend endpoints "gate:$pin"
            } elseif {[$master isSequential]} {
                lappend endpoints "register:$pin"
            } else {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    set cut [expr {[llength $queue] > 0}]
    puts $stream [join [concat [list [$buffer getName] $cut] [lsort -unique $endpoints]] \t]
}
close $stream

# SCAN LINKS
# Each scan input traced back through buffers and inverters to the flop or port that drives it. A
# flop's leaf is the cell that drives its clock pin, and a gated flop's leaf is its clock gate, also
# where the tree put buffers below the gate. Leaves are written as gate:name or cell:name.
proc clock_leaf {instance} {
    set driver [driver_of [[$instance findITerm CLK] getNet]]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set leaf "cell:[plain_name [$cell getName]]"
    while 1 {
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} { return "gate:[plain_name [$cell getName]]" }
        if {![string match BUF* $master]} break
        set above [driver_of [[$cell findITerm A] getNet]]
        if {$above eq ""} break
        set cell [$above getInst]
    }
    return $leaf
}

set stream [open $out/scan_links.tsv w]
foreach capture [$block getInsts] {
    set scan_input [$capture findITerm SI]
    if {$scan_input eq "NULL"} continue
    set net [$scan_input getNet]
    set cells 0
    set holds 0
    set launch "?"
    set launch_cell ""
    set launch_leaf ""
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set launch "port:[plain_name [[lindex $bterms 0] getName]]"
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[$cell findITerm SI] ne "NULL"} {
            set launch [plain_name [$cell getName]]
            set launch_cell $master
            set launch_leaf [clock_leaf $cell]
            break
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            set launch "cell:$master"
            break
        }
        incr cells
        if {[regexp {^hold[0-9]+$} [$cell getName]]} { incr holds }
        set net [[$cell findITerm A] getNet]
    }
    puts $stream [join [list [plain_name [$capture getName]] [clock_leaf $capture] $launch $launch_cell $launch_leaf \
        $cells $holds] \t]
}
close $stream

# ENDPOINTS WITHOUT THE BUFFERS
# Every hold buffer is taken out and each endpoint below the margin is listed, in every scene.
remove_buffers {*}[lmap buffer $hold_buffers { $buffer getName }]
set left 0
foreach instance [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$instance getName]]} { incr left }
}
if {$left} {
    error "hold_buffers: $left of [llength $hold_buffers] hold buffers were not removed"
}
estimate_parasitics -placement
foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $margin -format end -digits 2 > $out/below_$scene.rpt
}
puts "hold_buffers: [llength $hold_buffers] hold buffers followed and removed"
