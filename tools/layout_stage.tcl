# laypnr ends a run under --no-guess with its own checks. Before the clock tree they are held to what
# a stage can meet: after placement, legal places, a whole grid and every register clocked and timed;
# clock pulse widths and slews wait for the tree, and after it the limits wait for routing. Routing
# ends on a clean route; setup, hold and limits on the routed design are left to sign-off.
# STA-1122 is let pass: the kit's FF RVT library gives XOR and XNOR cells timing arcs that the
# SS library lacks, and the FF corner times them with the SS library's arcs. STA-1556 is let pass
# too: the end checks time a mode of two corners without naming one, which the flow's own reports do.
# DRT-9890 only says that the technology LEF's metal density rules are held by no routing step, and
# ANT-9700 that ASAP7's LEF has no antenna rules for the router's own antenna check.
# LPN-0006 is let pass for the hand-off views: the timing model leaves out the path exceptions, and
# the hand-off SDC carries them for the top to apply. Without them the model is tighter than the block
# at the register port's outputs and scan_out, and looser at the asynchronous inputs (Hand-off views of
# the third routed layout, section Where the views are approximate).
set stage [file rootname [file tail $::env(LAYOUT_STAGE_SCRIPT)]]
set allowed {STA-1122 STA-1556 DRT-9890 ANT-9700}

# Options of laypnr's own, which the flow's OpenROAD commands take through tool_options. The
# tree builder would copy the core root mux, which puts two buffer levels ahead of it. Unbounded, it
# spends skew on timing: the core tree's leaves then spread over 47 ps at the tree (24.7 ps over the
# multiplier registers once routed), and -max_skew 20 brought the tree to 10.5 ps. The limit is the
# flow's clock_tree_skew_limit, in ps.
proc tool_options {command} {
    dict get [list clock_tree_synthesis [list -no_gate_clones -max_skew $::clock_tree_skew_limit]] $command
}
switch $stage {
    floorplan { check_run -allow $allowed {power_grid} }
    place { check_run -allow $allowed {placement power_grid clocked timed} }
    cts { check_run -allow $allowed {placement power_grid clocked timed setup hold} }
    route - eco { check_run -allow $allowed {placement power_grid clocked timed routed route_violations} }
    views { check_run -allow [concat $allowed {LPN-0006}] {} }
    default { check_run -allow $allowed {} }
}
source $::env(LAYOUT_STAGE_SCRIPT)
