# laypnr ends a run under --no-guess with its own checks. Before the clock tree they are held to what
# a stage can meet: after placement, legal places, a whole grid and every register clocked and timed;
# clock pulse widths and slews wait for the tree, and after it the limits wait for routing.
set stage [file rootname [file tail $::env(LAYOUT_STAGE_SCRIPT)]]
switch $stage {
    floorplan { check_run {power_grid} }
    place { check_run {placement power_grid clocked timed} }
    cts { check_run {placement power_grid clocked timed setup hold} }
}
source $::env(LAYOUT_STAGE_SCRIPT)
