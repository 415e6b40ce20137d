# Hold repair on the extracted wires of the routed block, at SS and FF
source [file join [file dirname [info script]] settings.tcl]

read_db $build/route_detail.odb
set clock_tree_built 1
flow_corners

set reports $build/reports
file mkdir $reports

# The tree stage repairs hold on wires estimated from placement, where the
# clock pins at FF read about 5 ps later than once extracted. Here the
# routed wires are extracted and read at each corner, as sign-off reads
# them, and the few ends under the margin get a buffer.
extract_parasitics -ext_model_file $rc_rules
write_spef $build/route_hold.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/route_hold.spef
}
flow_constraints
report_worst_slack -min
set before [worst_slack -min -scene fast]

set block [ord::get_db_block]
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental -allow_congestion
repair_timing -hold -hold_margin $route_hold_margin

# Cells that the repair left alone are locked while the new ones are
# legalized, so that only buffers and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] in {PLACED SUGGESTED}} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

# Every net on a new, resized or moved cell is routed again.
set changed 0
set rerouted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $start $name] && [dict get $start $name] eq $state} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
puts "route_hold: $changed cells added or changed, $rerouted nets to route again"
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/route_hold_drc.rpt -verbose 1 {*}[tool_args DETAILED_ROUTE_ARGS]

global_connect
check_supply_pins
write_db $build/route_hold.odb

# figures on the new wires
extract_parasitics -ext_model_file $rc_rules
write_spef $build/route_hold.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/route_hold.spef
}
flow_constraints
set summary [open $reports/route_hold_summary.txt w]
puts $summary [format "hold_wns_fast_before_ps %.1f" $before]
puts $summary "cells_changed $changed"
foreach scene {slow fast} {
    puts $summary [format "setup_wns_%s_ps %.1f" $scene [worst_slack -max -scene $scene]]
    puts $summary [format "hold_wns_%s_ps %.1f" $scene [worst_slack -min -scene $scene]]
}
close $summary
