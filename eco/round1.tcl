# B0 timing ECO, round 1, on A0's final database
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] eco.tcl]

set round round1
set out $b0_build/$round
file mkdir $out

read_db $build/final.odb
b0_timing $build/final/tilcara.spef

set summary [open $out/summary.txt w]
puts $summary "round $round"
puts $summary "from $build/final.odb"
puts $summary "period_ps $clk_period"
lassign [b0_figures $summary before] setup_failing hold_failing
set start [b0_cells]
puts $summary "placed_cells [dict size $start]"

# Nothing failing: A0's database goes through untouched.
if {![llength $setup_failing] && ![llength $hold_failing]} {
    puts "$round: no end fails at SS, FF or TT, nothing is changed"
    puts $summary "changed no"
    write_db $out/tilcara.odb
    write_def $out/tilcara.def
    write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $out/tilcara.v
    file copy -force $build/final/tilcara.spef $out/tilcara.spef
    b0_figures $summary after
    file mkdir $out/reports
    drt::check_drc -output_file $out/reports/drc.rpt
    set markers [count_violations $out/reports/drc.rpt]
    puts $summary "router_markers $markers"
    foreach figure {cells_resized cells_swapped cells_added cells_removed cells_moved nets_rerouted} {
        puts $summary "$figure 0"
    }
    close $summary
    if {$markers > 0} {
        error "$round: A0's database has $markers router markers, see $out/reports/drc.rpt"
    }
    return
}
puts $summary "changed yes"

# repair of the failing ends only
eco_read_vt_lef
set_dont_use $layout_dont_use
remove_fillers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental -allow_congestion

# Setup repair keeps the logic: no pin swaps, no copies of gates, no buffer
# taken out and no new cones (the layout tool's option, in ECO_SETUP_ARGS),
# so that every change is a size, a swap of Vt, a buffer or a move.
if {[llength $setup_failing]} {
    repair_timing -setup -setup_margin $b0_setup_margin -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -skip_last_gasp {*}[tool_args ECO_SETUP_ARGS]
}
if {[llength $hold_failing]} {
    repair_timing -hold -hold_margin $b0_hold_margin {*}[tool_args ECO_HOLD_ARGS]
}

eco_legalize $start

# changes against the start; nets on new, resized and moved cells are routed again
set changes [eco_changes $start [b0_cells]]
set rerouted [eco_unroute [dict get $changes rewire]]
dict with changes {
    puts "$round: $added added, $removed removed, $resized resized, $swapped swapped, $moved moved, $rerouted nets to route again"
}
global_connect
global_route -end_incremental

eco_route_and_check $round $out $summary
foreach figure {resized swapped added removed moved} {
    puts $summary "cells_$figure [dict get $changes $figure]"
}
puts $summary "nets_rerouted $rerouted"
flush $summary

eco_write $out
lassign [b0_figures $summary after] setup_failing hold_failing
close $summary
puts "$round: after repair, setup misses in \"$setup_failing\", hold misses in \"$hold_failing\""
