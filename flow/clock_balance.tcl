# BRANCH BALANCE OF THE CORE TREE
# The tree builder balances the core tree in its own delay model. On ulrx10's layout of the 3.0 RTL
# the timer's estimate then put its branches up to 15 ps apart (one level-3 branch's registers at a
# mean of 301.5 ps, its siblings' at 287.4 to 289.7 ps), while the registers under one leaf buffer
# spread over 2 to 5 ps only. Routed, the multiplier and port registers spread over 31.5 ps, more
# than the 30 ps that the 15 ps margin leaves of the specification's 260 to 320 ps, and the whole
# tree came 10 ps after the root's aim even with the strongest root buffer. Both lie in the branches,
# so each branch buffer above the leaves takes, of the tree's sizes in three threshold voltages, the
# one that brings the mean arrival of the registers below it nearest the root's aim. Branches are
# visited from the root down, level by level, so that a level only trims what the levels above it
# left. A buffer is never made weaker than the tree builder made it, so slews stay as built: a late
# branch is sped up by a lower threshold voltage or a larger size, an early one slowed by a higher
# threshold voltage. Macro pins take their own aims after this, from their gates.

# Register clock pins of the core tree by name, and the tree's buffers by level from the root.
proc balance_register_pins {clock} {
    set pins [dict create]
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} continue
        dict set pins [string map {\\ {}} [get_full_name $pin]] $pin
    }
    return $pins
}

# The loads of a tree cell's output: tree buffers and clock gates, whose subtrees count, and
# register clock pins by name.
proc balance_loads {instance} {
    set output [expr {[string match ICG* [[$instance getMaster] getName]] ? "GCLK" : "Y"}]
    set net [[$instance findITerm $output] getNet]
    set cells {}
    set pins {}
    if {$net eq "NULL"} { return [list $cells $pins] }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock]} continue
        set pin_name [[$iterm getMTerm] getName]
        set name [$master getName]
        if {[string match clkbuf_* [$load getName]] || ([string match ICG* $name] && $pin_name eq "CLK")} {
            lappend cells $load
        } else {
            lappend pins "[string map {\\ {}} [$load getName]]/$pin_name"
        }
    }
    return [list $cells $pins]
}

# Register clock pins below a tree cell, every one; a sample of them evenly spread for the mean.
proc balance_subtree_pins {instance} {
    set pins {}
    set stack [list $instance]
    while {[llength $stack]} {
        set cell [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        lassign [balance_loads $cell] cells sinks
        lappend pins {*}$sinks
        lappend stack {*}$cells
    }
    return $pins
}

proc balance_sample {pins count} {
    set total [llength $pins]
    if {$total <= $count} { return $pins }
    set sample {}
    for {set i 0} {$i < $count} {incr i} {
        lappend sample [lindex $pins [expr {int(($i + 0.5) * $total / $count)}]]
    }
    return $sample
}

proc balance_mean {objects clock} {
    set times [lmap pin $objects { sink_arrival $pin $clock ss }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc balance_size {cell} {
    regexp {^BUFx([0-9]+)} $cell -> drive
    return $drive
}

proc balance_core_tree {clock root_cell target candidates tolerance sample_size {leaves 0}} {
    set register_pins [balance_register_pins $clock]
    set mean [balance_mean [dict values $register_pins] $clock]
    puts "cts: branch balance of $clock from the registers' mean of [format %.1f $mean] ps, aiming at [format %.1f $target] ps"
    set level [list $root_cell]
    set depth 0
    set changed 0
    set visited 0
    while {[llength $level]} {
        incr depth
        set next {}
        foreach instance $level {
            lassign [balance_loads $instance] cells sinks
            foreach cell $cells {
                if {[string match clkbuf_* [$cell getName]]} { lappend next $cell }
            }
        }
        set level $next
        foreach instance $level {
            if {!$leaves && [string match clkbuf_leaf_* [$instance getName]]} continue
            set pins [lmap name [balance_sample [balance_subtree_pins $instance] $sample_size] {
                if {![dict exists $register_pins $name]} continue
                dict get $register_pins $name
            }]
            if {![llength $pins]} continue
            incr visited
            set sta_cell [get_cells [$instance getName]]
            set built [get_property $sta_cell ref_name]
            set built_mean [balance_mean $pins $clock]
            if {abs($built_mean - $target) <= $tolerance} continue
            set best [list $built $built_mean]
            foreach cell $candidates {
                if {$cell eq $built || [balance_size $cell] < [balance_size $built]} continue
                unset_dont_touch $sta_cell
                replace_cell $sta_cell $cell
                set_dont_touch $sta_cell
                set mean [balance_mean $pins $clock]
                if {abs($mean - $target) < abs([lindex $best 1] - $target)} { set best [list $cell $mean] }
            }
            unset_dont_touch $sta_cell
            replace_cell $sta_cell [lindex $best 0]
            set_dont_touch $sta_cell
            if {[lindex $best 0] ne $built} {
                incr changed
                puts "cts: [$instance getName] level $depth, [llength [balance_subtree_pins $instance]] registers:\
                    $built to [lindex $best 0], mean [format %.1f $built_mean] to [format %.1f [lindex $best 1]] ps"
            }
        }
        estimate_parasitics -placement
    }
    set mean [balance_mean [dict values $register_pins] $clock]
    puts "cts: branch balance resized $changed of $visited tree buffers, $clock registers' mean [format %.1f $mean] ps"
}
