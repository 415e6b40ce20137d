# Global route, and setup repair on its wires at SS and FF
source [file join [file dirname [info script]] settings.tcl]

read_db $build/cts.odb
set clock_tree_built 1
flow_corners
estimate_parasitics -placement
flow_constraints

set reports $build/reports
file mkdir $reports
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
stage_summary route_global_first

# Hold is repaired at the tree and judged again on extracted wires, but not
# repaired here. On global routes the clock nets read up to 40 ps later
# than once extracted, so hold repair here added 4,000 buffers, where the
# extracted wires meet hold without them.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[tool_args SETUP_REPAIR_ARGS]
detailed_placement
check_placement -verbose
global_route -end_incremental

global_connect
check_supply_pins
estimate_parasitics -global_routing
stage_summary route_global

# Detailed routing starts only from routes whose overflow is within the
# limit of the settings.
set overflow [count_violations $reports/route_congestion.rpt]
puts "route_global: $overflow gcell edges over capacity"
if {$overflow > $route_overflow_limit} {
    error "route_global: the global routes overflow on $overflow gcell edges, see $reports/route_congestion.rpt"
}
write_db $build/route_global.odb
