source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scripts/clock_trees.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/clock_balance.tcl
read_stage place
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# CORE CLOCK ROOT
# The root mux moves to its place (the core's centre, or a channel by the centre of the macros) above
# its port, so that the far macros and the multiplier arrays are reached through branches of equal length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [core_clock_root] centre_x centre_y
place_inst -name u_core_clock_mux.u_cell -location [list $centre_x $centre_y] -status PLACED
detailed_placement

# REGISTER CLOCK GATES
# Synthesis gives every bank the same gate. Each takes the LVT size for its fan-out, since the tree's
# buffers are LVT: an RVT gate clocks its bank about 29 ps earlier than the plain registers at FF
# while level with them at SS.
foreach instance [$block getInsts] {
    if {![string match ICG* [[$instance getMaster] getName]]} continue
    set output [[$instance findITerm GCLK] getNet]
    if {[lsearch -exact [lmap iterm [$output getITerms] { [[$iterm getInst] getMaster] isBlock }] 1] >= 0} continue
    set fanout [expr {[llength [$output getITerms]] - 1}]
    foreach {limit cell} $bank_clock_gates {
        if {$fanout <= $limit} break
    }
    replace_cell [get_cells [$instance getName]] $cell
}
detailed_placement

# CLOCK TREES
# The root muxes are kept whole, by the layout tool's own options. Clock wires are priced on M5,
# where the trunks run.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[tool_options clock_tree_synthesis]

# The tree builder puts a buffer of its own between each macro's clock gate and the macro pin. The
# gate drives the pin alone, and its size sets the pin's arrival below.
set gate_buffers {}
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
        set driver [[$net getFirstOutput] getInst]
        if {![string match clkbuf_* [$driver getName]]} continue
        set source [[[$driver findITerm A] getNet] getFirstOutput]
        if {$source ne "NULL" && [string match ICG* [[[$source getInst] getMaster] getName]]} {
            lappend gate_buffers [$driver getName]
        }
    }
}
if {[llength $gate_buffers]} {
    remove_buffers {*}$gate_buffers
}
puts "cts: [llength $gate_buffers] buffers taken out between macro clock gates and macro pins"

# SCAN CHAINS BY LEAF
restitch_chains_by_leaf
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival, which exists only now, so the constraints are
# read again; shift mode joins here with its own scenes.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
add_shift_mode
estimate_parasitics -placement

# The tree's own cells are kept as built, so that repair leaves the insertion delays set below.
set_dont_touch [get_cells clkbuf_*]

# INSERTION DELAYS
# Arrivals are taken at SS, midway between early and late, as the specification's window is.
proc tree_mean {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} continue
        lappend times [sink_arrival $pin $clock ss]
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc delay_cell {name} {
    set_dont_touch [get_cells $name]
    estimate_parasitics -placement
}

# Branches of the core tree are balanced where the block's settings ask for it (ulrx10), before the
# macro pins take their aims from the registers' mean. ulrx's tree stands as released.
if {$clock_balance} {
    set mux_output [[[$block findInst u_core_clock_mux.u_cell] findITerm Y] getNet]
    foreach iterm [$mux_output getITerms] {
        if {[$iterm isInputSignal]} { set tree_top [$iterm getInst] }
    }
    balance_core_tree core_clk $tree_top [expr {$core_insertion_target - $core_insertion_routing_shift}] \
        $clock_balance_buffers $clock_balance_tolerance $clock_balance_sample
}

# The tree builder hangs each macro's clock gate on a branch of its own. The gate's strength and
# threshold voltage set the macro pin's arrival: of the candidates, the one that leaves the pin
# nearest its aim, a few ps ahead of the registers' mean, which the launching registers' hold at the
# macro inputs needs. A pin that is still early of its aim takes a buffer behind the gate as well: of
# the candidates, weakest first, the one that leaves the pin nearest the aim.
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set clock_aim($clock) [expr {[tree_mean $clock] - $macro_clock_lead}]
}

# Extracted wires bring a macro pin up to 3 ps further ahead of the registers than the estimate, so a
# candidate that leaves its pin more than a little early of its aim ranks after every other.
proc aim_rank {after} {
    expr {abs($after) + ($after < -$::macro_clock_candidate_early ? 1000.0 : 0.0)}
}
set macros {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} { lappend macros $instance }
}
foreach instance $macros {
    foreach pin [clock_pins_of [get_cells [$instance getName]]] {
        set text [arrival_text $pin ss]
        regexp {\((\w+) \^\)} $text -> clock
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {[string match ICG* [get_property $driver ref_name]]} {
            set gate [$block findInst [get_name $driver]]
            set gate_clock [$gate findITerm CLK]
            set levels {}
            set passed {}
            for {set level 0} {$level < 3} {incr level} {
                set best {}
                foreach cell $macro_clock_gates {
                    replace_cell $driver $cell
                    estimate_parasitics -placement
                    set after [expr {[sink_arrival $pin $clock ss] - $clock_aim($clock)}]
                    if {$best eq "" || [aim_rank $after] < [aim_rank [lindex $best 1]]} { set best [list $cell $after] }
                }
                lappend levels [list [$gate_clock getNet] {*}$best]

                # A pin that stays late behind the strongest gate takes its gate one tree level up.
                set tree_buffer [[[$gate_clock getNet] getFirstOutput] getInst]
                if {[lindex $best 1] < $macro_clock_gap || ![string match clkbuf_* [$tree_buffer getName]]} break
                puts "cts: [get_full_name $pin] [format %+.1f [lindex $best 1]] ps late, gate moved above [$tree_buffer getName]"
                $gate_clock disconnect
                $gate_clock connect [[$tree_buffer findITerm A] getNet]
                lappend passed $tree_buffer
            }

            # A level up can be later still, where the gate's wire from the upper net is long and its
            # input loads that net: the gate goes back to the level that came closest to the aim.
            set best [lindex $levels 0]
            foreach entry $levels {
                if {[aim_rank [lindex $entry 2]] < [aim_rank [lindex $best 2]]} { set best $entry }
            }
            if {[lindex $best 0] ne [$gate_clock getNet]} {
                $gate_clock disconnect
                $gate_clock connect [lindex $best 0]
                puts "cts: [get_full_name $pin] gate back on [[lindex $best 0] getName]"
            }
            set best [lrange $best 1 2]
            foreach tree_buffer $passed {
                set leaf [[$tree_buffer findITerm Y] getNet]
                if {[llength [$leaf getITerms]] == 1} {
                    $tree_buffer setDoNotTouch false
                    odb::dbInst_destroy $tree_buffer
                    odb::dbNet_destroy $leaf
                }
            }
            replace_cell $driver [lindex $best 0]
            delay_cell [get_name $driver]
            puts "cts: [get_full_name $pin] behind [lindex $best 0],\
                [format %+.1f [lindex $best 1]] ps from its aim"
        }
        set gap [expr {$clock_aim($clock) - [sink_arrival $pin $clock ss]}]
        if {$gap <= $macro_clock_early_limit} continue
        set buffer [get_name [insert_buffer -load_pins $pin -buffer_cell [lindex $macro_clock_buffers 0] \
            -buffer_name macro_clock_delay -net_name macro_clock_delay]]
        set best {}
        foreach cell $macro_clock_buffers {
            replace_cell [get_cells $buffer] $cell
            estimate_parasitics -placement
            set after [expr {[sink_arrival $pin $clock ss] - $clock_aim($clock)}]
            if {$best eq "" || [aim_rank $after] < [aim_rank [lindex $best 1]]} { set best [list $cell $after] }
        }
        replace_cell [get_cells $buffer] [lindex $best 0]
        delay_cell $buffer
        puts "cts: [get_full_name $pin] [format %.1f $gap] ps ahead of its aim,\
            [format %+.1f [lindex $best 1]] ps from it with [lindex $best 0]"
    }
}

# The core root gets buffers behind its mux until its registers' mean arrival reaches the middle of
# the specification's window, less the shift that extracted wires add to the placement estimate.
# A buffer moves the mean by 10 to 25 ps, so after each one every root buffer in turn takes the
# strength that lands nearest.
set root_target [expr {$core_insertion_target - $core_insertion_routing_shift}]
set location [[$block findInst u_core_clock_mux.u_cell] getLocation]
set root_place [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
set root_buffers {}
set core_mean [tree_mean core_clk]
while {$core_mean < $root_target - $root_delay_tolerance} {
    if {[llength $root_buffers] == 12} { error "cts: core_clk stays at [format %.1f $core_mean] ps" }
    set previous_mean $core_mean
    lappend root_buffers [get_name [insert_buffer -net [get_nets -of_objects [get_pins u_core_clock_mux.u_cell/Y]] \
        -buffer_cell [lindex $root_delay_buffers 0] -location $root_place \
        -buffer_name core_clk_root_delay -net_name core_clk_root_delay]]
    foreach pass {1 2} {
        foreach buffer [lreverse $root_buffers] {
            set best {}
            foreach cell $root_delay_buffers {
                replace_cell [get_cells $buffer] $cell
                estimate_parasitics -placement
                set mean [tree_mean core_clk]
                if {$best eq "" || abs($mean - $root_target) < abs([lindex $best 1] - $root_target)} {
                    set best [list $cell $mean]
                }
            }
            replace_cell [get_cells $buffer] [lindex $best 0]
        }
    }
    estimate_parasitics -placement
    set core_mean [tree_mean core_clk]
    puts "cts: [llength $root_buffers] root delay buffers\
        ([lmap buffer $root_buffers { get_property [get_cells $buffer] ref_name }]),\
        core_clk mean arrival [format %.1f $core_mean] ps"

    # The quickest buffer still adds about 13 ps, so a tree just short of the tolerance can end
    # further from the aim with it than without it. Such a buffer is taken out again, by hand,
    # since the resizer keeps a buffer on the clock root's net.
    if {abs($core_mean - $root_target) > abs($previous_mean - $root_target)} {
        set buffer [lindex $root_buffers end]
        set root_buffers [lrange $root_buffers 0 end-1]
        set instance [$block findInst $buffer]
        set input [[$instance findITerm A] getNet]
        set output [[$instance findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            set load [$iterm getInst]
            if {$load eq $instance} continue
            set kept [$load isDoNotTouch]
            $load setDoNotTouch false
            $iterm disconnect
            $iterm connect $input
            $load setDoNotTouch $kept
        }
        odb::dbInst_destroy $instance
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        set core_mean [tree_mean core_clk]
        puts "cts: $buffer taken out, core_clk mean arrival [format %.1f $core_mean] ps"
        break
    }
}

# Where the root delay buffers leave the mean further from the aim than the tolerance, the tree's
# own root buffer, below them, takes the strength that lands the mean nearest the aim.
if {abs($core_mean - $root_target) > $root_delay_tolerance} {
    set net [[[$block findInst u_core_clock_mux.u_cell] findITerm Y] getNet]
    while 1 {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set load [$iterm getInst] }
        }
        if {[$load getName] ni $root_buffers} break
        set net [[$load findITerm Y] getNet]
    }
    set tree_root [get_cells [$load getName]]
    unset_dont_touch $tree_root
    set best {}
    foreach cell [lsort -unique [concat [list [get_property $tree_root ref_name]] $root_delay_buffers]] {
        replace_cell $tree_root $cell
        estimate_parasitics -placement
        set mean [tree_mean core_clk]
        if {$best eq "" || abs($mean - $root_target) < abs([lindex $best 1] - $root_target)} {
            set best [list $cell $mean]
        }
    }
    replace_cell $tree_root [lindex $best 0]
    delay_cell [get_name $tree_root]
    set core_mean [tree_mean core_clk]
    puts "cts: tree root [get_name $tree_root] resized to [lindex $best 0], core_clk mean arrival [format %.1f $core_mean] ps"
}
foreach buffer $root_buffers {
    delay_cell $buffer
}
puts "cts: core_clk mean arrival [format %.1f $core_mean] ps after [llength $root_buffers] root delay buffers,\
    aiming at [format %.1f $root_target] ps"

# SHIFT MODE BALANCE
# In shift mode scan_clk passes all five roots, and chains and scan ports need the trees level. The
# lane trees are left short in functional mode; each root's scan_clk input gets its own buffers
# instead, the first at the port, until every tree's mean arrival in shift reaches the latest.
# Further buffers go at the root's mux, except that a root whose mux lies more than
# $scan_buffer_reach from the port gets at least two, the second halfway, so that no delay buffer
# drives the whole way across the die (a lone BUFx4 at the port slewed 0.33 ns at a mux 310 um away).
set scan_port [[$block findBTerm scan_clk] getBBox]
set port_place [list [expr {([$scan_port xMin] + [$scan_port xMax]) / 2.0 / $dbu}] [expr {[$scan_port yMax] / double($dbu) + 2.0}]]
set roots {core_clk u_core_clock_mux.u_cell}
foreach lane {0 1 2 3} {
    lappend roots lane_rclk$lane g_lane\[$lane\].u_clock_mux.u_cell
}
foreach {clock mux} $roots {
    set tree_pins($clock) {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} { lappend tree_pins($clock) $pin }
    }
}

proc shift_mean {clock} {
    set times [lmap pin $::tree_pins($clock) { sink_arrival $pin scan_clk ss_shift }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set latest [tcl::mathfunc::max {*}[lmap {clock mux} $roots { shift_mean $clock }]]
foreach {clock mux} $roots {
    set location [[$block findInst $mux] getLocation]
    set mux_place [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    set far [expr {abs([lindex $mux_place 0] - [lindex $port_place 0]) + abs([lindex $mux_place 1] - [lindex $port_place 1]) > $scan_buffer_reach}]
    set place $port_place
    set step 0
    set mean [shift_mean $clock]
    for {set count 0} {$latest - $mean > max($shift_balance_tolerance, $step / 2) || ($far && $count == 1)} {incr count} {
        if {$count == 12} { error "cts: $clock stays at [format %.1f $mean] ps in shift" }
        set buffer [insert_buffer -load_pins [get_pins $mux/B1] -buffer_cell $clock_delay_buffer -location $place \
            -buffer_name ${clock}_scan_delay -net_name ${clock}_scan_delay]
        delay_cell [get_name $buffer]
        if {$far && $count == 0} {
            set place [list [expr {([lindex $port_place 0] + [lindex $mux_place 0]) / 2.0}] \
                [expr {([lindex $port_place 1] + [lindex $mux_place 1]) / 2.0}]]
        } else {
            set place $mux_place
        }
        set step [expr {[shift_mean $clock] - $mean}]
        set mean [expr {$mean + $step}]
    }
    puts "cts: $clock mean arrival in shift [format %.1f $mean] ps after $count scan delay buffers"
}
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup at SS, hold at SS and FF in both modes, with a margin for routing and extraction, then SLVT
# cells back to RVT or LVT where their paths keep the guard.
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
recover_threshold_voltage
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: core_clk mean arrival [format %.1f [tree_mean core_clk]] ps after repair"

# BRANCH BALANCE AFTER REPAIR
# Repair and its legalization move the tree again: on ulrx10 a level-2 branch of 4,088 registers
# came 9.7 ps after the registers' mean that the balance had left it at, and the multiplier
# registers spread over 30.2 ps once more. Where the balance is on, every branch and leaf buffer is
# balanced again, the macro pins take their aims anew from their gate or delay buffer, and setup and
# hold are repaired once more for what the tree's new arrivals moved.
if {$clock_balance} {
    balance_core_tree core_clk $tree_top [expr {$core_insertion_target - $core_insertion_routing_shift}] \
        $clock_balance_buffers $clock_balance_tolerance $clock_balance_sample 1
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
        set clock_aim($clock) [expr {[tree_mean $clock] - $macro_clock_lead}]
    }
    foreach instance $macros {
        foreach pin [clock_pins_of [get_cells [$instance getName]]] {
            regexp {\((\w+) \^\)} [arrival_text $pin ss] -> clock
            set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
            set built [get_property $driver ref_name]
            if {[string match ICG* $built]} {
                set candidates $macro_clock_gates
            } elseif {[string match macro_clock_delay* [get_name $driver]]} {
                set candidates $macro_clock_buffers
            } else {
                continue
            }
            unset_dont_touch $driver
            set best {}
            foreach cell $candidates {
                replace_cell $driver $cell
                estimate_parasitics -placement
                set after [expr {[sink_arrival $pin $clock ss] - $clock_aim($clock)}]
                if {$best eq "" || [aim_rank $after] < [aim_rank [lindex $best 1]]} { set best [list $cell $after] }
            }
            replace_cell $driver [lindex $best 0]
            delay_cell [get_name $driver]
            puts "cts: [get_full_name $pin] behind [lindex $best 0] after the balance,\
                [format %+.1f [lindex $best 1]] ps from its aim"
        }
    }
    repair_timing -setup -setup_margin $setup_margin
    repair_hold $hold_margin
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    puts "cts: core_clk mean arrival [format %.1f [tree_mean core_clk]] ps after the balance and repair"
}
save_stage cts

# REPORTS
estimate_parasitics -placement
write_clock_tree_rows ss $results/cts_clock_sinks.tsv
foreach scene {ss ff ss_shift ff_shift} {
    report_checks -scenes $scene -path_delay min_max -format end -group_path_count 1 -digits 1
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $results/cts_paths.rpt
report_checks -path_delay min -scenes {ss ff ss_shift ff_shift} -group_path_count 5 -digits 1 > $results/cts_hold.rpt
