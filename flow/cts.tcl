# Clock trees with the macros ahead, and repair at SS and FF
source [file join [file dirname [info script]] settings.tcl]

# The tree builder balances each macro clock pin against its view's clock
# tree path. This stage reads run-time copies of the macro views with such a
# path, so that the macro pins come out ahead of the register leaves. Timing
# is not changed by it, since the timer reads no clock tree path.
set tree_views $build/tree_views
file mkdir $tree_views
set tree_path [format "%.3f" [expr {$macro_tree_path / 1000.0}]]
set arcs ""
foreach type {max_clock_tree_path min_clock_tree_path} {
    append arcs "\n        timing() {\n            timing_type : $type;\n            timing_sense : positive_unate;"
    append arcs "\n            cell_rise(scalar) { values(\"$tree_path\"); }\n            cell_fall(scalar) { values(\"$tree_path\"); }\n        }"
}
foreach macro $macro_masters {
    set file [open $platform/lib/NLDM/$macro.lib]
    set text [read $file]
    close $file
    if {![regsub {(pin\(clk\)\s*\{[^\}]*?clock : true;)} $text "\\1$arcs" text]} {
        error "cts: no clock pin found in the view of $macro"
    }
    set file [open $tree_views/$macro.lib w]
    puts -nonewline $file $text
    close $file
}
proc tree_view {library} {
    set name [file rootname [file tail $library]]
    expr {$name in $::macro_masters ? "$::tree_views/$name.lib" : $library}
}
set slow_libraries [lmap library $slow_libraries {tree_view $library}]
set fast_libraries [lmap library $fast_libraries {tree_view $library}]

read_db $build/placed.odb
flow_corners
estimate_parasitics -placement

clock_tree_synthesis -buf_list $tree_buffers {*}[tool_args CTS_ARGS]
report_cts
estimate_parasitics -placement

foreach scene {slow fast} {
    lassign [register_arrivals clk $scene] mean earliest latest
    puts [format "cts: registers at %s from %.1f to %.1f ps, mean %.1f" $scene $earliest $latest $mean]
    foreach pin [get_pins */clk] {
        if {[get_property [$pin instance] ref_name] in $macro_masters} {
            puts [format "cts: %s is %.1f ps ahead at %s" [get_full_name $pin] [expr {$mean - [rise_arrival $pin $scene]}] $scene]
        }
    }
}

# budgets from the built tree
set clock_tree_built 1
flow_constraints
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Hold buffers can load a net past its slew limit, so the limits are
# repaired once more at the end.
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[tool_args SETUP_REPAIR_ARGS]
repair_timing -hold -hold_margin $hold_margin
repair_design
detailed_placement
check_placement -verbose

global_connect
check_supply_pins
estimate_parasitics -placement
stage_summary cts
write_db $build/cts.odb
